# delay cells in series on scan links, under names in the synthesized
# netlist's style, spread evenly over the scan flops in a copy of the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CASE_LAYOUT)
set block [ord::get_db_block]

# scan inputs fed from inside the block
set scan_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend scan_pins $pin
}
if {![llength $scan_pins]} {
    error "no scan input to plant on"
}

set masters {}
foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {L SL} {
        lappend masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
    }
}

proc free_name {kind number} {
    while {[$::block find$kind [format _%06d_ $number]] ne "NULL"} {
        incr number
    }
    return $number
}

set count $::env(CASE_COUNT)
set step [expr {max(1, [llength $scan_pins] / $count)}]
set names [open $::env(CASE_NAMES) w]
set number 900000
for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $scan_pins [expr {($index * $step) % [llength $scan_pins]}]]
    set flop [$pin getInst]
    set number [free_name Inst $number]
    set name [format _%06d_ $number]
    set cell [odb::dbInst_create $block [lindex $masters [expr {$index % [llength $masters]}]] $name]
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    set net [$pin getNet]
    $pin disconnect
    [$cell findITerm A] connect $net
    set number [free_name Net $number]
    set net [odb::dbNet_create $block [format _%06d_ $number]]
    [$cell findITerm Y] connect $net
    $pin connect $net
    puts $names $name
    incr number
}
close $names
puts "case: $count delay cells planted on scan links"

write_def $::env(CASE_OUTPUT)

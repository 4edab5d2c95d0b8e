source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)

# revision pairs
# the open tie of each revision bit is moved beside the one that drives, so
# that a change in metal swaps them over a short wire
set block [ord::get_db_block]
set pairs [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $flow(revision_pattern) $name] || ![string match TIE* [[$inst getMaster] getName]]} continue
    if {![regexp {g_revision\\?\[(\d+)\\?\]} $name -> bit]} {
        error "place_detail: no bit in $name"
    }
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set role [expr {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1 ? "driver" : "open"}]
    dict set pairs $bit $role $inst
}
dict for {bit pair} $pairs {
    if {![dict exists $pair driver] || ![dict exists $pair open]} {
        error "place_detail: revision bit $bit has no pair of one driving and one open tie"
    }
    set driver [dict get $pair driver]
    lassign [$driver getLocation] x y
    [dict get $pair open] setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    [dict get $pair open] setPlacementStatus PLACED
}

detailed_placement
optimize_mirroring
check_placement -verbose

# timing at ss on estimated wires
estimate_parasitics -placement
set reports $::env(FLOW_OUTPUT)
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -corner ss > $reports.setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner ss > $reports.setup_paths.rpt
report_design_area

# cells by threshold voltage, taps aside
set mix [dict create LVT 0 SLVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isPhysicalOnly] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr mix SLVT
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr mix LVT
    } else {
        dict incr mix other
    }
}
set cells [expr [join [dict values $mix] +]]
dict for {flavour count} $mix {
    puts [format "place: %-5s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "place: total %6d cells" $cells]

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

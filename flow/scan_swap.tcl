source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# every flop takes its scan twin of the same drive and threshold voltage; the
# twin has two more pins, so it is made beside the flop, takes over its
# connections and then its name, which keeps register names for equivalence
set twins [dict create {*}$flow(scan_twins)]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $flow(spare_pattern) [$inst getName]]} continue
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} continue
    if {![dict exists $twins $base]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $base]} {
            error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no master [dict get $twins $base]_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} {
            error "scan_swap: $name has pin $pin, which [$twin getName] lacks"
        }
        $target connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr swapped [$twin getName]
}
dict for {name count} $swapped {
    puts [format "scan_swap: %6d %s" $count $name]
}
global_connect

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

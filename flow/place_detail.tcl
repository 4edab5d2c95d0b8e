source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)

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

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set output $::env(FLOW_OUTPUT)
set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)
# capacity kept back for the detailed router, most on the layers of the pin
# access; M6 keeps all of its own, since over the memories it is the only
# horizontal signal layer and was the only one to overflow
foreach {layers share} $flow(route_adjustment) {
    set_global_routing_layer_adjustment $layers $share
}

# routes
# the router accepts edges over their adjusted capacity where tracks are
# free, and writes its report only then, so the stage fails on any report
proc overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set edges [regexp -all {violation type} [read $file]]
    close $file
    return $edges
}

file delete $output.congestion.rpt
global_route -congestion_report_file $output.congestion.rpt -verbose
if {[overflow $output.congestion.rpt]} {
    error "route: [overflow $output.congestion.rpt] gcell edges overflow, see $output.congestion.rpt"
}

# repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use $flow(hold_cells)
repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_missed_only -hold_margin $flow(hold_margin) -max_buffer_percent $flow(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $output.congestion.rpt
if {[overflow $output.congestion.rpt]} {
    error "route: [overflow $output.congestion.rpt] gcell edges overflow after repair, see $output.congestion.rpt"
}
puts "route: no overflow"

# antennas
# the kit has no antenna diode, so violations are mended with jumpers alone
set violations [check_antennas -report_file $output.antenna.rpt]
if {$violations} {
    repair_antennas -jumper_only
    check_antennas -report_file $output.antenna.rpt
}

estimate_parasitics -global_routing
report_stage route

write_db $output.odb
write_def $output.def
write_verilog $output.v

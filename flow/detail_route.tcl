set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# the router's result depends on its thread count, so the count is fixed
set_thread_count $flow(route_threads)
set output $::env(FLOW_OUTPUT)
set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)

detailed_route -output_drc $output.drc.rpt -bottom_routing_layer $flow(min_signal_layer) \
    -top_routing_layer $flow(max_signal_layer) -or_seed $flow(route_seed) -verbose 1
set file [open $output.drc.rpt]
puts "route: [regexp -all {violation type} [read $file]] violations left"
close $file
check_antennas -report_file $output.antenna.rpt

write_db $output.odb
write_def $output.def
write_verilog $output.v

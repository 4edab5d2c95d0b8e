source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)

global_placement -timing_driven -routability_driven -density $flow(place_density)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

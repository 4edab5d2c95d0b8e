source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)
estimate_parasitics -placement

# port buffers
# every port that switches gets a buffer of its own; scan_en already has the
# root of its tree
buffer_ports

# electrical limits, then setup on ideal clocks
repair_design
repair_timing -setup

report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

source [file join [file dirname [info script]] setup.tcl]

# fill
# decaps first and fillers in the gaps, in both flavours so that each gap
# takes its neighbours' implant; the taps stay where they are
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

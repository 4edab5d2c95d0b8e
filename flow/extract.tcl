source [file join [file dirname [info script]] setup.tcl]

# parasitics of the routed layout for the next stage's timing; the
# extraction runs in a session of its own, since it drops the router's
# patches from the database that it reads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef

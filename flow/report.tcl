set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# timing of the final layout on its extracted parasitics
read_spef $::env(FLOW_PARASITICS)
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators

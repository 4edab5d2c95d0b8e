source [file join [file dirname [info script]] setup.tcl]

# parasitics ahead of the constraints
# the port budgets then count from the mean clock arrival of the extracted
# layout, as sign-off reads them, and with both corners loaded the reference
# register is the one nearest the mean at both
read_spef $::env(VIEWS_SPEF)
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUTPUT)

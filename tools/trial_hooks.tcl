# laypnr's own commands for the trial's layout, sourced by trial/layout.tcl

# the tree builder takes each register clock pin's set_clock_latency as the
# skew to build against the clock's other sinks, and builds no tree through
# the block's insertion delay
proc trial_clock_tree {args} {
    clock_tree_synthesis {*}$args -no_insertion_delay -latency_as_skew
}

# opens, dead ends, rings and joints of the routed wires, by metal alone
proc trial_wiring_faults {} {
    return [check_wiring -verbose]
}

# each input of a gate is timed alone, as the sign-off's timer and the
# block's timing models take it, also where two inputs carry one signal
proc trial_timing_rules {} {
    set_joint_inputs 0
}

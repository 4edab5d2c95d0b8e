source flow/report.tcl

# the new paths: from the applied enable through the clear terms to the hold
# counters, and from the enable restart to the compares and their events
foreach scene [concat ss ff $::scenes(shift)] {
    foreach {term nets} {
        alarm_clear {alarm_clear_n_* alarm_clear_?}
        compare_clear {compare_clear_n_* count_start_*}
        event_mask {over_masked_n_* under_masked_n_*}
    } {
        set matched [get_nets -quiet $nets]
        if {[llength $matched] == 0} {
            error "eco: no net matches $nets"
        }
        foreach check {max min} {
            set path [find_timing_paths -through $matched -path_delay $check -scene $scene]
            if {[llength $path] == 0} {
                error "eco: no $check path through $nets at $scene"
            }
            puts [format "eco: %-8s %-14s %s slack %6.1f ps, to %s" $scene $term \
                      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                      [get_full_name [get_property $path endpoint]]]
        }
    }
}

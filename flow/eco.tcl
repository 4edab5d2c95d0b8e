set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set output $::env(FLOW_OUTPUT)
set block [ord::get_db_block]
set_thread_count $flow(route_threads)
set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)
foreach {layers share} $flow(route_adjustment) {
    set_global_routing_layer_adjustment $layers $share
}

# timing on the extracted layout
read_spef $::env(FLOW_PARASITICS)
report_stage eco

# hold ends are taken up to the eco margin, because the repairs before
# routing give no padding beyond their own margin, and the extraction of the
# sign-off reads a few picoseconds less than the estimates did
proc failing {} {
    foreach {mode sdc} $::env(FLOW_MODES) {
        set_mode $mode
        if {[worst_slack -max] < 0 || [worst_slack -min] < $::flow(eco_hold_margin)} {
            return 1
        }
    }
    set_mode [lindex $::env(FLOW_MODES) 0]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp {VIOLATED} $limits]
}

if {[failing]} {
    # cells and nets before the round
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }

    # repair
    remove_fillers
    global_route -start_incremental
    unset_dont_use $flow(hold_cells)
    repair_design
    repair_timing -setup -setup_margin $flow(eco_setup_margin)
    repair_timing -hold -hold_missed_only -hold_margin $flow(eco_hold_margin) -max_buffer_percent $flow(hold_buffer_percent)

    # only new, resized and moved cells are legalized
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # wires of every net on a new, resized or moved cell, and of every net
    # that gained or lost pins, are routed again
    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins_before $name]
            || [dict get $pins_before $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $output.congestion.rpt
    detailed_route -output_drc $output.drc.rpt -bottom_routing_layer $flow(min_signal_layer) \
        -top_routing_layer $flow(max_signal_layer) -or_seed $flow(route_seed) -verbose 1

    filler_placement $flow(fill_cells)
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

write_db $output.odb
write_def $output.def
write_verilog $output.v

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set output $::env(FLOW_OUTPUT)
global_connect

# budget reference pins
# the hand-off constraints count every port budget from one clock pin of
# each clock, where the block's own constraints take the register nearest
# the mean arrival, whose name synthesis makes up; the buffer whose early and
# late arrival lie nearest that register's at both corners, by the open
# timer's reading that the sign-off shares, is given a fixed name instead.
# A timer may pass no rising edge through a clock gate whose test enable is
# held at 1, as shift holds it, so where that buffer stands behind a gate,
# shift counts from the nearest buffer ahead of every gate instead.
set gaps [dict create]
foreach file $::env(FLOW_REFERENCES) {
    set means [dict create]
    set channel [open $file]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $rows end] ne "done"} {
        error "final: $file ends early"
    }
    foreach row $rows {
        set fields [split $row \t]
        switch [lindex $fields 0] {
            mean {
                dict set means [lindex $fields 1] [lrange $fields 2 3]
            }
            buffer - trim {
                lassign $fields kind clock name side early late master slew
                lassign [dict get $means $clock] mean_early mean_late
                if {$kind eq "trim"} {
                    lassign [lrange $fields 8 9] mean_early mean_late
                }
                set gap [expr {max(abs($early - $mean_early), abs($late - $mean_late))}]
                if {$kind eq "buffer"} {
                    set master ""
                    set slew 0
                }
                set corners 1
                if {[dict exists $gaps $clock $name $master]} {
                    lassign [dict get $gaps $clock $name $master] - before before_slew corners
                    set gap [expr {max($gap, $before)}]
                    set slew [expr {max($slew, $before_slew)}]
                    incr corners
                }
                dict set gaps $clock $name $master [list $side $gap $slew $corners]
            }
        }
    }
}

# buffers as they stand, and the weaker sizes within the slew aim, each as
# read at every corner
proc ranked {gaps clock sides trims} {
    set rows {}
    dict for {name entries} [dict get $gaps $clock] {
        dict for {master entry} $entries {
            lassign $entry side gap slew corners
            if {$corners != [llength $::env(FLOW_REFERENCES)] || $side ni $sides} continue
            if {$master ne "" && (!$trims || $slew > $::flow(clock_resize_slew))} continue
            lappend rows [list $name $side $gap $master]
        }
    }
    return [lsort -real -index 2 $rows]
}

# where no buffer lies within the tolerance, the nearest weaker size is put
# in place of the buffer; it is narrower, so it keeps its origin, and only
# its two nets are routed again
set db [ord::get_db]
set block [ord::get_db_block]
set resized {}
foreach clock {clk pclk} {
    set chosen {}
    set sides {ungated gated}
    foreach fixed [list ${clock}_reference ${clock}_shift_reference] {
        set entry [lindex [ranked $gaps $clock $sides 0] 0]
        if {[lindex $entry 2] > $flow(reference_tolerance)} {
            set trimmed [lindex [ranked $gaps $clock $sides 1] 0]
            if {[llength $trimmed] && [lindex $trimmed 2] < [lindex $entry 2]} {
                set entry $trimmed
            }
        }
        if {$fixed eq "${clock}_reference" || [lindex $chosen 1 1] ne "ungated"} {
            lappend chosen $fixed $entry
        }
        set sides ungated
    }
    foreach {fixed entry} $chosen {
        lassign $entry name side gap master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "final: no buffer $name"
        }
        set size ""
        if {$master ne ""} {
            set size ", [[$inst getMaster] getName] resized to $master"
            set trim [$db findMaster $master]
            if {[$trim getWidth] > [[$inst getMaster] getWidth]} {
                error "final: $master is wider than the buffer $name"
            }
            lappend resized $inst $trim
        }
        $inst rename $fixed
        puts [format "final: %s is %s (%s%s), %.2f ps from the register at the mean arrival" $fixed $name $side $size $gap]
    }
}

if {[llength $resized]} {
    set_thread_count $flow(route_threads)
    set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)
    foreach {layers share} $flow(route_adjustment) {
        set_global_routing_layer_adjustment $layers $share
    }
    global_route -start_incremental
    foreach {inst master} $resized {
        $inst swapMaster $master
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    filler_placement $flow(fill_cells)
    global_connect
    global_route -end_incremental -congestion_report_file $output.congestion.rpt
    detailed_route -output_drc $output.route.drc.rpt -bottom_routing_layer $flow(min_signal_layer) \
        -top_routing_layer $flow(max_signal_layer) -or_seed $flow(route_seed) -verbose 1
}

check_placement -verbose
write_db $output.odb
write_def $output.def
write_verilog $output.v

# routing check of the final layout
set_thread_count $flow(route_threads)
detailed_route -check_only -output_drc $output.drc.rpt

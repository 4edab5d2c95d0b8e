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
# timer's reading that the sign-off shares, is given a fixed name instead. A timer may pass no rising edge through a clock gate
# whose test enable is held at 1, as shift holds it, so where that buffer
# stands behind a gate, shift counts from the nearest buffer ahead of every
# gate instead.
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
            buffer {
                lassign $fields kind clock name side early late
                lassign [dict get $means $clock] mean_early mean_late
                set gap [expr {max(abs($early - $mean_early), abs($late - $mean_late))}]
                if {[dict exists $gaps $clock $name]} {
                    set gap [expr {max($gap, [lindex [dict get $gaps $clock $name] 1])}]
                }
                dict set gaps $clock $name [list $side $gap]
            }
        }
    }
}
set block [ord::get_db_block]
foreach clock {clk pclk} {
    set ranked [lsort -real -index 2 [lmap {name entry} [dict get $gaps $clock] {list $name {*}$entry}]]
    set nearest [lindex $ranked 0]
    set ungated [lindex [lsearch -all -inline -index 1 $ranked ungated] 0]
    set chosen [list ${clock}_reference $nearest]
    if {[lindex $nearest 1] ne "ungated"} {
        lappend chosen ${clock}_shift_reference $ungated
    }
    foreach {fixed entry} $chosen {
        lassign $entry name side gap
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "final: no buffer $name"
        }
        $inst rename $fixed
        puts [format "final: %s is %s (%s), %.2f ps from the register at the mean arrival" $fixed $name $side $gap]
    }
}

check_placement -verbose
write_db $output.odb
write_def $output.def
write_verilog $output.v

# routing check of the final layout
set_thread_count $flow(route_threads)
detailed_route -check_only -output_drc $output.drc.rpt

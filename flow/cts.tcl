source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)
set_wire_rc -clock -layer $flow(clock_wire_layer)

# memory clock pins off the tree
# the builder would put the memories on a tree of their own, clocked well
# before the flops around them, so their pins wait until the register tree
# stands and are then hung on it
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $flow(macro_clock_pins) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] memory clock pins held off the tree"

# modes
# the tree is built with both modes loaded, clocks still ideal
read_modes

# clock gates sized before the tree
# behind an ICGx1 a register's late arrival at ss comes well after its early
# one, more than any buffer ahead of the gates spreads, which put the register
# at the mean clk arrival 3.7 ps after them; every gate is sized up first, so
# that the builder balances the tree against the gates as they stay
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $flow(clock_gate_master)} {
        replace_cell [$inst getName] $flow(clock_gate_master)
        incr gates
    }
}
puts "cts: $gates clock gates set to $flow(clock_gate_master) ahead of the tree"

# tree
# the trunk rule is given below, net by net, so the builder applies none
estimate_parasitics -placement
clock_tree_synthesis -root_buf $flow(clock_root_buffer) -buf_list $flow(clock_buffers) \
    -sink_clustering_buffer $flow(clock_leaf_buffer) \
    -sink_clustering_size $flow(clock_cluster_size) -sink_clustering_max_diameter $flow(clock_cluster_diameter) \
    -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew) -no_inverters -apply_ndr none

# clock network
# walks the tree from a net through buffers, and through clock gates too if
# asked, and gives each net with the register clock pins that it drives
proc tree_below {net {through_gates 0}} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {$through_gates} {
                    lappend todo [[$inst findITerm GCLK] getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        lappend found [list $net $sinks]
    }
    return $found
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# memory clock pins on the tree
# a memory clock pin loads 25 fF, as much as a whole leaf of flops, so each
# memory gets a buffer of its own beside its pins, fed from the net that
# feeds the nearest leaf below the net that it was on; it is then clocked
# with the flops that it talks to
set memories [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm name
    dict lappend memories [list [$iterm getInst] $name] $iterm
}
set count 0
set memory_buffers {}
dict for {key iterms} $memories {
    lassign $key inst name
    lassign [center_of [[lindex $iterms 0] getBBox]] x y
    set best {}
    foreach leaf [tree_below [$block findNet $name]] {
        lassign $leaf net sinks
        if {![llength $sinks]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            lassign [center_of [$driver getBBox]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [[$driver findITerm A] getNet]]
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf below $name for [$inst getName]"
    }
    set parent [lindex $best 1]
    set pins {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $flow(macro_clock_buffer) -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_memory_$count -net_name clock_memory_$count

    # the memory's buffer loads the net above it as much as two leaf
    # buffers, which the builder did not count, so that net's driver is
    # given the memory buffer's size
    foreach iterm [$parent getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne $flow(macro_clock_buffer)} {
            replace_cell [$driver getName] $flow(macro_clock_buffer)
        }
    }
    puts [format "cts: %s fed from %s, driven by %s" [$inst getName] [$parent getName] [$driver getName]]
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend memory_buffers $inst [$iterm getInst]
        }
    }
    incr count
}

# constraints with the tree
set clock_tree_built 1
read_modes
estimate_parasitics -placement

# pclk against clk
# in shift both clocks come from the tester in phase, and the crossings
# between them are timed as one clock; the pclk tree is shorter, so it is
# delayed at its root until its registers see the mean arrival of clk
set root_net [[$block findBTerm pclk] getNet]
for {set stage 0} {$stage < $flow(clock_delay_stages)} {incr stage} {
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival pclk ss]}]
    puts [format "cts: pclk arrives %.1f ps before clk" $gap]
    if {$gap < $flow(clock_delay_step) / 2.0} break
    insert_buffer -buffer_cell $flow(clock_delay_buffer) -net $root_net \
        -buffer_name clock_pclk_delay_$stage -net_name clock_pclk_delay_$stage
    estimate_parasitics -placement
}

# trunk rule
# every clock net that reaches no register pin is trunk, and gets double
# spacing against crosstalk; the kit's width tables admit no wider wire on
# the cut stacks of M2 to M7, so the width stays
create_ndr -name clock_trunk {*}$flow(clock_trunk_rule)
set trunks 0
foreach port {clk pclk} {
    foreach leaf [tree_below [[$block findBTerm $port] getNet] 1] {
        lassign $leaf net sinks
        if {![llength $sinks]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "cts: $trunks trunk nets on clock_trunk"

# scan enable tree held
# scan_en is constant in both modes, so timing repair sees no path on its
# tree and strips it down to a chain of leaf buffers; its nets and buffers
# stay as the scan stitch built them
set held 0
set todo [list [[$block findBTerm scan_en] getNet]]
while {[llength $todo]} {
    set todo [lassign $todo net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            lappend todo [[$inst findITerm Y] getNet]
            incr held
        }
    }
}
puts "cts: scan_en tree of $held buffers held"

# memory clock offset
# each memory needs about 50 ps of hold at its inputs at every corner, so it
# is clocked earlier than the flops that write it, from a net higher in its
# own branch; the move costs the same inputs setup at ss, about 1.6 times
# what it gives at ff, so it stops where the input setup slack at ss would
# fall below the repair's setup margin, or where the input hold at ff
# reaches its target
proc memory_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name in $::flow(macro_clock_pins)} continue
        lappend pins [get_pins [$inst getName]/$name]
    }
    return $pins
}

proc worst_pin_slack {pins side} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc memory_timing {inst} {
    set clock_pin [get_pins [$inst getName]/[lindex [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getName] in $::flow(macro_clock_pins) && [$iterm getNet] ne "NULL"
              ? [[$iterm getMTerm] getName] : [continue]}}] 0]]
    set inputs [memory_inputs $inst]
    return [list [clock_arrival $clock_pin ss clk] [clock_arrival $clock_pin ff clk] \
        [worst_pin_slack $inputs min] [worst_pin_slack $inputs max]]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set buffer_rank [list {*}[lreverse $flow(clock_buffers)] $flow(clock_root_buffer)]
foreach {inst buffer} $memory_buffers {
    set input [$buffer findITerm A]
    lassign [memory_timing $inst] base_ss base_ff base_hold base_setup
    set cap [expr {$base_setup - $flow(setup_margin)}]
    set kept [$input getNet]
    set result [list $base_ss $base_ff $base_hold $base_setup]

    # nets above the feed, up to the gate or the root of the branch
    # a clock gate's output is never taken, since its one weak driver would
    # then carry a memory buffer beside its branch
    set net $kept
    while {[lindex $result 2] < $flow(memory_hold_target)} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set above [driver_inst $net]
        if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} break
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set trial [memory_timing $inst]
        if {[lindex $trial 3] < $flow(setup_margin) || [lindex $trial 0] > [lindex $result 0]} {
            $input disconnect
            $input connect $kept
            estimate_parasitics -placement
            break
        }
        set kept $net
        set result $trial
    }
    lassign $result arrival_ss arrival_ff hold setup
    puts [format "cts: %s clocked %.1f ps earlier at ss and %.1f ps at ff from %s;\
        input hold at ff %+.1f to %+.1f ps, input setup at ss %+.1f to %+.1f ps, cap %.1f ps" \
        [$inst getName] [expr {$base_ss - $arrival_ss}] [expr {$base_ff - $arrival_ff}] [$kept getName] \
        $base_hold $hold $base_setup $setup $cap]
}

# clock drivers
# the builder's estimate let a few buffers drive far more than the slew aim,
# so every clock buffer whose loads see more than the sizing bound at ss is
# sized up, a step at a time; the bound sits above the builder's aim because
# each step also moves the branch's arrival, which the builder balanced
set resized 0
for {set round 0} {$round < [llength $buffer_rank]} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set rank [lsearch -exact $buffer_rank $master]
        if {$rank < 0 || $rank == [llength $buffer_rank] - 1} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
        }
        if {$worst > $flow(clock_resize_slew)} {
            replace_cell [$inst getName] [lindex $buffer_rank [expr {$rank + 1}]]
            incr changed
        }
    }
    if {!$changed} break
    incr resized $changed
    estimate_parasitics -placement
}
puts "cts: $resized steps of clock buffer sizing for slews over $flow(clock_resize_slew) ps at ss"

# input delay at the ports
# an input's hold need, mostly the 150 ps hold uncertainty of pclk, is met
# once behind its port buffer, ahead of the fan-out, instead of again on
# every branch; delay cells are added there while the worst hold slack at
# the buffer's output is short and its setup slack stays above the margin
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# ports whose buffer feeds one pin are left to the repair, which can give
# that pin a smaller cell
proc port_trunks {} {
    set trunks {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name in {scan_en rst_n presetn}} continue
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [llength [loads_through_buffers [[$inst findITerm Y] getNet]]] > 1} {
                lappend trunks $name [$inst getName]
            }
        }
    }
    return $trunks
}

proc trunk_slack {inst side} {
    set worst 1e9
    foreach mode {func shift} {
        set_mode $mode
        set slack [get_property [get_pins $inst/Y] slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    set_mode func
    return $worst
}

set open [dict create {*}[port_trunks]]
set added [dict create]
for {set round 0} {$round < $flow(port_delay_limit) && [dict size $open]} {incr round} {
    dict for {port inst} $open {
        set hold [trunk_slack $inst min]
        set setup [trunk_slack $inst max]
        if {$hold >= $flow(hold_margin) || $setup - $flow(port_delay_setup_cost) < $flow(setup_margin)} {
            dict unset open $port
            continue
        }
        set buffer [$block findInst $inst]
        lassign [center_of [$buffer getBBox]] x y
        insert_buffer -buffer_cell $flow(port_delay_cell) -net [get_nets [[[$buffer findITerm Y] getNet] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_delay -net_name port_delay
        dict incr added $port
    }
    estimate_parasitics -placement
}
set cells [tcl::mathop::+ 0 {*}[dict values $added]]
puts "cts: $cells delay cells behind [dict size $added] input ports"
dict for {port count} $added {
    puts [format "cts: %-20s %d delay cells, hold %+.1f ps, setup %+.1f ps" $port $count \
        [trunk_slack [dict get [port_trunks] $port] min] [trunk_slack [dict get [port_trunks] $port] max]]
}

# scan order by clock arrival
# within each run of one clock-gate domain, the flops of a chain are taken
# leaf by leaf, from the latest clock arrival at ff to the earliest, so that
# a link captures no later than it launches, give or take a window that lets
# the nearest leaf go first; a run's last flop stays where it is when it
# ends a chain or feeds a lockup latch

# the nearest clock gate ahead of a register, or its clock port, and the
# clock port itself
proc clock_source {inst through_gates} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_inst $net]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {!$through_gates} {
                return [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    error "cts: [$inst getName] has a clock that reaches no port"
}

proc scan_hold_misses {} {
    set misses 0
    foreach mode {func shift} {
        set_mode $mode
        foreach pin [get_pins -hierarchical */SI] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $::flow(hold_margin)} {
                incr misses
            }
        }
    }
    set_mode func
    return $misses
}

# chains as the stitch made them: each entry is a flop or a lockup latch
set chains {}
set heads {}
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set entries {}
    while {1} {
        set next {}
        foreach iterm [loads_through_buffers $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {![llength $entries] && ($pin eq "SI" || $pin eq "D")} {
                lappend heads [$iterm getNet]
            }
            if {$pin eq "SI"} {
                lappend entries [list flop $inst]
                set next [[$inst findITerm QN] getNet]
            } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
                lappend entries [list lockup $inst]
                set next [[$inst findITerm Q] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    lappend chains $entries
}
set misses_before [scan_hold_misses]

# runs of one domain between the chain's ends and its lockup latches
set arrival [dict create]
set new_chains {}
foreach entries $chains {
    set order {}
    set run {}
    set run_domain ""
    foreach entry [concat $entries {{end {}}}] {
        lassign $entry kind inst
        set domain [expr {$kind eq "flop" ? [clock_source $inst 0] : ""}]
        if {$kind ne "flop" || $domain ne $run_domain} {
            if {[llength $run]} {
                set fixed {}
                if {$kind ne "flop"} {
                    set fixed [lindex $run end]
                    set run [lrange $run 0 end-1]
                }
                set leaves [dict create]
                foreach flop $run {
                    set clock_pin [get_pins [$flop getName]/CLK]
                    set leaf [[[$flop findITerm CLK] getNet] getName]
                    dict lappend leaves $leaf $flop
                    dict set arrival $flop [clock_arrival $clock_pin ff [clock_source $flop 1]]
                }
                set ranked {}
                dict for {leaf members} $leaves {
                    set latest [tcl::mathfunc::max {*}[lmap flop $members {dict get $arrival $flop}]]
                    lappend ranked [list $latest $members]
                }

                # the next leaf is the nearest of those within the arrival
                # window below the latest one left, so that no link captures
                # more than the window after it launches
                set ranked [lsort -real -decreasing -index 0 $ranked]
                while {[llength $ranked]} {
                    set floor [expr {[lindex $ranked 0 0] - $flow(scan_arrival_window)}]
                    set last [expr {[llength $order] ? [lindex $order end] : [lindex $ranked 0 1 0]}]
                    lassign [center_of [$last getBBox]] x y
                    set best 0
                    set best_distance {}
                    for {set index 0} {$index < [llength $ranked] && [lindex $ranked $index 0] >= $floor} {incr index} {
                        foreach flop [lindex $ranked $index 1] {
                            lassign [center_of [$flop getBBox]] fx fy
                            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                            if {$best_distance eq "" || $distance < $best_distance} {
                                set best $index
                                set best_distance $distance
                            }
                        }
                    }
                    set members [lindex $ranked $best 1]
                    set ranked [lreplace $ranked $best $best]
                    while {[llength $members]} {
                        lassign [center_of [$last getBBox]] x y
                        set best 0
                        set best_distance {}
                        set index 0
                        foreach flop $members {
                            lassign [center_of [$flop getBBox]] fx fy
                            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                            if {$best_distance eq "" || $distance < $best_distance} {
                                set best $index
                                set best_distance $distance
                            }
                            incr index
                        }
                        set last [lindex $members $best]
                        lappend order $last
                        set members [lreplace $members $best $best]
                    }
                }
                lappend order {*}$fixed
            }
            set run {}
            set run_domain $domain
        }
        if {$kind eq "flop"} {
            lappend run $inst
        } elseif {$kind eq "lockup"} {
            lappend order $inst
        }
    }
    lappend new_chains $order
}

# links made anew
# a buffer that fed a scan input alone is left without loads and goes
set spare {}
set moved 0
foreach order $new_chains head $heads {
    set previous $head
    foreach inst $order {
        set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne $previous} {
            set driver [driver_inst $net]
            if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
                lappend spare $driver
            }
            $iterm disconnect
            $iterm connect $previous
            incr moved
        }
        set previous [[$inst findITerm [expr {$pin eq "D" ? "Q" : "QN"}]] getNet]
    }
}
set removed 0
while {[llength $spare]} {
    set spare [lassign $spare buffer]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    set driver [driver_inst $input]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend spare $driver
    }
}
estimate_parasitics -placement
puts "cts: scan inputs short of hold [expr {$misses_before}] before the new order, [scan_hold_misses] after;\
    $moved links made anew, $removed buffers left without loads removed"

# chain record of the final order
set record [open $::env(FLOW_OUTPUT).chains w]
set chain 0
foreach order $new_chains {
    set clock ""
    foreach inst $order {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            puts $record "$chain lockup [$inst getName] $clock"
        } else {
            set clock [clock_source $inst 1]
            puts $record "$chain flop [$inst getName] $clock"
        }
    }
    incr chain
}
close $record

# repair
# the delay cells are freed before setup repair, which ends with a hold
# pass of its own and would otherwise pad with plain buffers; the apb clock
# has 150 ps of hold uncertainty, and a register bit that holds its own
# value through a short loop needs about 120 ps at ff, several cells' worth;
# ends that meet the margin get no padding, which at global routing took
# 848 buffers for three ends short of it
unset_dont_use $flow(hold_cells)
repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_missed_only -hold_margin $flow(hold_margin) -max_buffer_percent $flow(hold_buffer_percent)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage cts

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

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

# repair
repair_design
repair_timing -setup -setup_margin $flow(setup_margin)

# the delay cells are freed for hold repair: the apb clock has 150 ps of
# hold uncertainty, and a register bit that holds its own value through a
# short loop needs about 120 ps at FF, several plain buffers' worth
unset_dont_use $flow(hold_cells)
repair_timing -hold -hold_margin $flow(hold_margin) -max_buffer_percent $flow(hold_buffer_percent)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage cts

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

set clock_tree_built 1
source flow/setup.tcl

set output $::env(FLOW_OUTPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $flow(route_threads)
set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) -clock $flow(clock_layers)
foreach {layers share} $flow(route_adjustment) {
    set_global_routing_layer_adjustment $layers $share
}

# netlist queries
proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] cells"
    }
    return [lindex $found 0]
}

# names keep the netlist's escaped brackets, so a pattern quotes its text
proc literal {text} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $text]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# combinational cells that drive the data inputs of the registers
proc fanin_cone {registers} {
    set cone [dict create]
    set nets {}
    foreach register $registers {
        lappend nets [[pin $register D] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set inst [driver $net]
        if {$inst eq "NULL" || [is_register $inst] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $cone
}

# registers whose data input a cell reaches, and whether it reaches anything
# else (a port, a macro, a clock or scan pin)
proc fanout_registers {inst} {
    set reached [dict create]
    set other 0
    set todo [list $inst]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo cell]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        set net [[output_pin $cell] getNet]
        if {[llength [$net getBTerms]]} {
            set other 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_register $load]} {
                if {[[$iterm getMTerm] getName] eq "D" && ![[$load getMaster] isBlock]} {
                    dict set reached [$load getName] 1
                } else {
                    set other 1
                }
            } else {
                lappend todo $load
            }
        }
    }
    return [list [dict keys $reached] $other]
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc distance {inst point} {
    set box [$inst getBBox]
    lassign $point x y
    return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
}

# the nearest net of a set to a point, by its driver
proc nearest_net {nets point} {
    set best NULL
    foreach net $nets {
        set gap [distance [driver $net] $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

# changes, with the nets whose connections they change
set changes {}
set changed_nets [dict create]

proc note_net {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::changed_nets [$net getName] $net
    }
}

# spares and their tie nets are dont_touch, which guards them against the
# repairs; the mark is lifted for the edit alone
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set held [list $inst [$inst isDoNotTouch]]
    foreach other [list $old $net] {
        if {$other ne "NULL"} {
            lappend held $other [$other isDoNotTouch]
        }
    }
    foreach {object mark} $held {
        $object setDoNotTouch false
    }
    note_net $old
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    foreach {object mark} $held {
        $object setDoNotTouch $mark
    }
    return [expr {$old eq "NULL" ? "-" : [$old getName]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# spares: the nearest free cell of a kind to the pins that it will serve
array set spare_master {}
foreach {kind master} $flow(spare_kinds) {
    set spare_master($kind) $master
}
set spares_used [dict create]

proc take_spare {kind point purpose} {
    set best NULL
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match $::flow(spare_pattern) $name]
            || [[$inst getMaster] getName] ne $::spare_master($kind)
            || [dict exists $::spares_used $name]
            || [[output_pin $inst] getNet] ne "NULL"} continue
        set gap [distance $inst $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free $kind spare left"
    }
    dict set ::spares_used [$best getName] [list $kind $purpose [expr {double($best_gap) / $::dbu}]]
    return $best
}

# a spare's inputs leave the bank's tie and join the given nets, and its
# output drives a new net
proc use_spare {kind point purpose output inputs} {
    set inst [take_spare $kind $point $purpose]
    set net [odb::dbNet_create $::block $output]
    set cut {}
    set joined {}
    foreach {name input} $inputs {
        set iterm [pin $inst $name]
        lappend cut "$name:[move_pin $iterm $input]"
        lappend joined "$name:[$input getName]"
    }
    move_pin [output_pin $inst] $net
    lassign [dict get $::spares_used [$inst getName]] kind purpose gap
    lappend ::changes [list $purpose [$inst getName] $kind [format %.1f $gap] [join $cut " "] "[join $joined " "] [[[output_pin $inst] getMTerm] getName]:$output"]
    return $net
}

# reset tree
# every net from the synchronized core reset through buffers and inverters,
# with its polarity (1 where the net is high in reset)
set reset_register [find_one u_core_reset.reset_q*]
set reset_polarity [dict create]
set net [[output_pin $reset_register] getNet]
set high [expr {[[[output_pin $reset_register] getMTerm] getName] eq "QN" ? 0 : 1}]
set todo [list $net $high]
while {[llength $todo]} {
    set todo [lassign $todo net high]
    dict set reset_polarity [$net getName] $high
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $load]} {
            set inverting [string match INV* [[$load getMaster] getName]]
            lappend todo [[output_pin $load] getNet] [expr {$high ^ $inverting}]
        }
    }
}
puts "eco: the core reset has [dict size $reset_polarity] nets"

proc reset_nets {high} {
    set nets {}
    dict for {name polarity} $::reset_polarity {
        if {$polarity == $high} {
            lappend nets [$::block findNet $name]
        }
    }
    return $nets
}

# a register's output net of either polarity, and the inverter that already
# follows it where there is one
proc register_net {inst want_high} {
    set iterm [output_pin $inst]
    set net [$iterm getNet]
    set high [expr {[[$iterm getMTerm] getName] ne "QN"}]
    if {$high == $want_high} {
        return $net
    }
    foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
            return [[output_pin $cell] getNet]
        }
    }
    return NULL
}

# reset inputs of a set of registers' cones
# the reset enters each cone through gates that only these registers use;
# taking those pins to a new clear term clears the registers on that term
# too, while gates that other logic shares keep the core reset
proc reset_entries {registers} {
    set names [lmap register $registers {$register getName}]
    set entries {}
    dict for {name inst} [fanin_cone $registers] {
        if {[is_repeater $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $::reset_polarity [$net getName]]} continue
            lassign [fanout_registers $inst] reached other
            set foreign {}
            foreach register $reached {
                if {[lsearch -exact $names $register] < 0} {
                    lappend foreign $register
                }
            }
            if {$other || [llength $foreign]} {
                puts "eco: [pin_name $iterm] is shared with [llength $foreign] other registers, and keeps the core reset"
                continue
            }
            lappend entries $iterm [dict get $::reset_polarity [$net getName]]
        }
    }
    return $entries
}

# a clear term of both polarities: the low one from a nor2 of the core reset
# and the other condition, the high one through an inverter where a cone
# takes it so
proc clear_term {lane name condition entries} {
    set point [centre [lmap {iterm high} $entries {set iterm}]]
    set reset [nearest_net [reset_nets 1] $point]
    set low [use_spare nor2 $point "lane $lane $name" ${name}_n_$lane [list A $reset B $condition]]
    set terms [dict create 0 $low]
    set high_pins {}
    foreach {iterm high} $entries {
        if {$high} {
            lappend high_pins $iterm
        }
    }
    if {[llength $high_pins]} {
        dict set terms 1 [use_spare inv [centre $high_pins] "lane $lane $name" ${name}_$lane [list A $low]]
    }
    foreach {iterm high} $entries {
        set old [move_pin $iterm [dict get $terms $high]]
        lappend ::changes [list "lane $lane $name" [[$iterm getInst] getName] cone - "[[$iterm getMTerm] getName]:$old" "[[$iterm getMTerm] getName]:[[dict get $terms $high] getName]"]
    }
}

# the change, lane by lane
global_route -start_incremental

for {set lane 0} {$lane < $flow(lanes)} {incr lane} {
    set prefix [literal [format {g_lane\[%d\].u_lane} $lane]]
    set enable [find_one "$prefix.enable\$*"]
    set pending [find_one "$prefix.enable_pending\$*"]
    set alarm_registers {}
    foreach pattern [list [literal {op_count\[}]* [literal {gain_count\[}]* alarm_overpower\$* alarm_gain\$*] {
        foreach inst [$block getInsts] {
            if {[string match "$prefix.u_alarm.$pattern" [$inst getName]]} {
                lappend alarm_registers $inst
            }
        }
    }
    set over [find_one "$prefix.u_alarm.over\$*"]
    set under [find_one "$prefix.u_alarm.under\$*"]
    set count_registers {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend count_registers [find_one "$prefix.u_alarm.[literal [format {steps_done\[%d\]} $bit]]*"]
    }
    puts "eco: lane $lane has [llength $alarm_registers] hold registers"
    if {[llength $alarm_registers] != 34} {
        error "eco: lane $lane has [llength $alarm_registers] hold registers, not 34"
    }

    set enable_low [register_net $enable 0]
    set pending_high [register_net $pending 1]
    set pending_low [register_net $pending 0]
    if {$pending_high eq "NULL" || $enable_low eq "NULL"} {
        error "eco: lane $lane has no net of the enable or restart of the needed polarity"
    }

    # hold counters and alarms clear while the lane is disabled
    clear_term $lane alarm_clear $enable_low [reset_entries $alarm_registers]

    # compares clear at the step that takes an enable's restart sample
    set compare_entries [reset_entries [list $over $under {*}$count_registers]]
    clear_term $lane compare_clear $pending_high $compare_entries

    # that step counts as the first, so bit 0 of the count is set there
    set first [lindex $count_registers 0]
    set data [pin $first D]
    set point [centre [list $data [lindex $compare_entries 0]]]
    set reset_low [nearest_net [reset_nets 0] $point]
    set old_data [$data getNet]
    set count_net [use_spare ao21 $point "lane $lane count start" count_start_$lane \
                       [list A1 $pending_high A2 $reset_low B $old_data]]
    set old [move_pin $data $count_net]
    lappend changes [list "lane $lane count start" [$first getName] register - "D:$old" "D:[$count_net getName]"]

    # events presented in that step are stale, so each compare's functional
    # loads take it through an or with the restart
    foreach compare [list $over $under] {
        set compare_pin [output_pin $compare]
        set compare_net [$compare_pin getNet]
        set loads {}
        foreach iterm [$compare_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
        if {[[$compare_pin getMTerm] getName] ne "QN" || [llength $loads] == 0} {
            error "eco: [$compare getName] has no inverted output with functional loads"
        }
        set name [regsub {\$.*} [lindex [split [$compare getName] .] end] {}]
        set masked [use_spare ao21 [centre $loads] "lane $lane $name event" ${name}_masked_n_$lane \
                        [list A1 $compare_net A2 $compare_net B $pending_high]]
        foreach iterm $loads {
            set old [move_pin $iterm $masked]
            lappend changes [list "lane $lane $name event" [[$iterm getInst] getName] load - "[[$iterm getMTerm] getName]:$old" "[[$iterm getMTerm] getName]:[$masked getName]"]
        }
    }
}

# revision 2
# bits 0 and 1 change from revision 1; each pair's two tie cells exchange
# their nets, so the register reads the other cell
foreach bit {0 1} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match [literal [format {u_report.u_apb.g_revision\[%d\].u_revision.} $bit]]* [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] != 2} {
        error "eco: revision bit $bit has [llength $cells] tie cells"
    }
    lassign $cells from to
    if {[[[output_pin $from] getNet] getITermCount] < 2} {
        lassign $cells to from
    }
    set used [[output_pin $from] getNet]
    set open [[output_pin $to] getNet]
    set cut "[[[output_pin $from] getMTerm] getName]:[$used getName]"
    move_pin [output_pin $to] $used
    move_pin [output_pin $from] $open
    lappend changes [list "revision bit $bit" [$to getName] [[$to getMaster] getName] - $cut \
                         "[[[output_pin $to] getMTerm] getName]:[$used getName]"]
}

# change table
puts "eco: change table"
puts [format "eco: %-26s | %-58s | %-6s | %5s | %-40s | %s" change cell kind um cut joined]
foreach row $changes {
    lassign $row purpose cell kind gap cut joined
    puts [format "eco: %-26s | %-58s | %-6s | %5s | %-40s | %s" $purpose $cell $kind $gap $cut $joined]
}
puts "eco: [dict size $spares_used] spares used"
puts "eco: [dict size $changed_nets] nets change their connections"

# routing
# only the changed nets lose their wires; the router keeps the rest
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $output.congestion.rpt
detailed_route -output_drc $output.drc.rpt -bottom_routing_layer $flow(min_signal_layer) \
    -top_routing_layer $flow(max_signal_layer) -or_seed $flow(route_seed) -verbose 1
set file [open $output.drc.rpt]
puts "eco: [regexp -all {violation type} [read $file]] violations left"
close $file

write_db $output.odb
write_def $output.def
write_verilog $output.v

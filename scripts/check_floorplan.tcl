# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF naming a placed
# DEF, CHECK_STAGE floorplan (the default) or final, and CHECK_EDIT, if set, a
# script that changes the design before the checks

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
source flow/settings.tcl

set stage floorplan
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {floorplan final}} {
    puts "check_floorplan: FAIL  unknown stage $stage, expected floorplan or final"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist tracing
# the edit scripts of the failing cases use these procs too
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc source_of {net {through_gates 1}} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {none {}}
}

set clock_ports [dict create]
proc clock_port {inst} {
    set name [$inst getName]
    if {![dict exists $::clock_ports $name]} {
        set port none
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lassign [source_of [$pin getNet]] kind from
            if {$kind eq "port"} {
                set port $from
            }
        }
        dict set ::clock_ports $name $port
    }
    return [dict get $::clock_ports $name]
}

# a synchronizer's first stage takes its D from a flop of the other clock or
# from an asynchronous reset port; the proc names that source
proc first_stage_source {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    lassign [source_of $net 0] kind from
    if {$kind eq "port" && $from in {rst_n presetn}} {
        return "port $from"
    }
    if {$kind eq "inst" && [$from findITerm SI] ne "NULL" && [clock_port $from] ne [clock_port $inst]} {
        return "[$from getName] on [clock_port $from]"
    }
    return ""
}

# scan path loads
# repair after placement puts buffers, hold buffers and inverter pairs on
# scan paths, and the trace passes through all three
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_of $next]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}

# a chain as a list of {flop inst} and {latch inst} from scan_in to scan_out,
# with a fault if the trace forks or ends early
proc trace_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        set next {}
        foreach entry [loads_of $net] {
            lassign $entry kind load
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    return [list $elements ""]
                }
                continue
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SI"} {
                lappend next [list flop $inst QN]
            } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
                lappend next [list latch $inst Q]
            }
        }
        if {[llength $next] > 1} {
            set from [expr {[llength $elements] ? [[lindex $elements end 1] getName] : "scan_in\[$chain\]"}]
            return [list $elements "chain $chain forks after $from"]
        }
        if {![llength $next]} break
        lassign [lindex $next 0] kind inst pin
        lappend elements [list $kind $inst]
        set net [[$inst findITerm $pin] getNet]
    }
    return [list $elements "chain $chain does not reach scan_out\[$chain\]"]
}

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
    set clock_ports [dict create]
}

puts "check_floorplan: stage $stage, [file tail $::env(CHECK_DEF)]"
set failures 0
proc check {passed text} {
    if {$passed} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr ::failures
    }
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# flow settings
check [expr {$flow(utilization) == 0.56}] "utilization setting is $flow(utilization)"
check [expr {$flow(die_aspect) == 1.5}] "die aspect setting is $flow(die_aspect)"
check [expr {$flow(max_signal_layer) eq "M7" && [regexp {^M[1-7]$} $flow(min_signal_layer)]
             && [regexp {^M[1-7]-M7$} $flow(clock_layers)]}] \
    "signals route on $flow(min_signal_layer) to $flow(max_signal_layer), clocks on $flow(clock_layers)"
check [expr {$flow(supply_layers) eq {M8 M9}}] "supply mesh on $flow(supply_layers)"
check [expr {$flow(scan_chains) == 8}] "$flow(scan_chains) scan chains set"

# outline and utilization
set aspect [expr {$die_width / $die_height}]
check [expr {abs($aspect - 1.5) < 0.005}] [format "die %.2f x %.2f um, aspect %.4f, long edges north and south" \
    $die_width $die_height $aspect]
# the 56% bar is the netlist's, fixed at RTL freeze; the spare banks come on
# top of it by design and are counted apart
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[string match $flow(spare_pattern) [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![$inst isPhysicalOnly]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "utilization %.1f%% without the spare cells, %.1f%% with them\
    (cells %.0f um2, spare cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}] \
    $cell_area $spare_area $macro_area $core_area]
if {$stage eq "floorplan"} {
    check [expr {abs($utilization - 56.0) <= 1.0}] $figures
} else {
    puts "check_floorplan: skip  $figures, since the bar is the floorplan's 56%\
        and the tree, repair and hold buffers add cells after it"
}

# pin sides
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list [list west $x] [list east [expr {[$::die xMax] - $x}]] \
                   [list south $y] [list north [expr {[$::die yMax] - $y}]]]
    return [list [lindex [lsort -real -index 1 $gaps] 0 0] [microns $x] [microns $y]]
}
set sides {
    s_axis_* west  m_axis_* east
    apb_* north  pclk north  presetn north  alarm_* north  clk north  rst_n north
    scan_* south
}
set wrong {}
set where [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend wrong "$name unplaced"
        continue
    }
    set place [edge_of $bterm]
    dict set where $name $place
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq "" || [lindex $place 0] ne $expected} {
        lappend wrong "$name on [lindex $place 0], expected [expr {$expected eq "" ? "no port" : $expected}]"
    }
}
check [expr {![llength $wrong]}] "every port on its edge [join $wrong {; }]"

# stream lanes in their bands, valid at the middle
set core_ly [microns [$core yMin]]
set band [expr {[microns [$core dy]] / $flow(lanes)}]
set misplaced {}
dict for {name place} $where {
    if {[regexp {^[sm]_axis_tdata\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 32}]
        set y [lindex $place 2]
        if {$y < $core_ly + $lane * $band || $y > $core_ly + ($lane + 1) * $band} {
            lappend misplaced "$name outside lane $lane's band"
        }
    } elseif {[regexp {^[sm]_axis_tvalid$} $name]} {
        if {abs([lindex $place 2] - ($core_ly + 2 * $band)) > $band / 4.0} {
            lappend misplaced "$name away from the middle"
        }
    }
}
check [expr {![llength $misplaced]}] "stream pins by lane, lane 0 at the south [join $misplaced {; }]"

# north edge order
set middle [expr {$die_width / 2.0}]
set apb_east 0.0
set alarm_west $die_width
dict for {name place} $where {
    set x [lindex $place 1]
    if {[string match apb_* $name]} {
        set apb_east [expr {max($apb_east, $x)}]
    } elseif {[string match alarm_* $name]} {
        set alarm_west [expr {min($alarm_west, $x)}]
    }
}
set clocks_near [expr {abs([lindex [dict get $where clk] 1] - $middle) < 2.0 && abs([lindex [dict get $where rst_n] 1] - $middle) < 2.0}]
check $clocks_near "clk and rst_n at the middle of the north edge"
check [expr {$alarm_west > $apb_east}] "alarms east of the apb pins"

# macros
# the pin edge of each memory faces the cells that its signal pins reach,
# tie cells aside
set ports_west {R0 MX}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    check [expr {$halo ne "NULL"}] "$name has a halo"

    set pin_side [expr {[$inst getOrient] in $ports_west ? "west" : "east"}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match *clk [[$iterm getMTerm] getName]]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock] || [string match TIE* [[$cell getMaster] getName]]} continue
            set cell_box [$cell getBBox]
            set sum [expr {$sum + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
            incr count
        }
    }
    # a memory whose cells gather over itself or its pin channel has logic on
    # both sides, and either edge serves
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set offset [expr {$count ? ($sum / $count - $center) / $dbu : 0.0}]
    set logic_side [expr {$offset < 0 ? "west" : "east"}]
    set straddles [expr {abs($offset) <= [microns [$box getDX]] / 2.0 + $flow(pin_channel)}]
    check [expr {$count && ($straddles || $logic_side eq $pin_side)}] \
        [format "%s pins face %s, its logic lies %+.1f um from its middle (%d pins)" $name $pin_side $offset $count]

    set flush [expr {abs([$box yMin] - [$core yMin]) <= 0.1 * $dbu || abs([$box yMax] - [$core yMax]) <= 0.1 * $dbu}]
    check $flush "$name flush with the south or north core edge"

    set channel 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set touches [expr {$pin_side eq "west" ? [$area xMax] == [$box xMin] : [$area xMin] == [$box xMax]}]
        if {$touches && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set channel 1
        }
    }
    # placement blockages serve placement alone, so a final layout without any
    # is not judged on them
    if {$stage eq "final" && ![llength [$block getBlockages]]} {
        puts "check_floorplan: skip  $name keep-out, since the final layout holds no placement blockages"
    } else {
        check $channel "$name has a keep-out over its pin channel"
    }

    if {[regexp {lane\D{0,3}(\d+)} $name -> lane]} {
        set south [expr {abs([$box yMin] - [$core yMin]) <= 0.1 * $dbu}]
        check [expr {$south == ($lane < 2)}] "$name of lane $lane on the [expr {$south ? "south" : "north"}] edge"
    }
}

# scan chains
# spare flops are on no chain until a change in metal links them
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [string match $flow(spare_pattern) [$inst getName]]} {
        incr spare_flops
    } elseif {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set chains {}
set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain $chain] elements fault
    if {$fault ne ""} {
        lappend broken $fault
    }
    set length 0
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "flop"} {
            dict incr scan_flops [$inst getName]
            incr length
        }
    }
    lappend chains $elements
    lappend lengths $length
}
set unchained [llength [dict keys [dict filter $scan_flops value 0]]]
set twice [llength [dict keys [dict filter $scan_flops script {name count} {expr {$count > 1}}]]]
check [expr {![llength $broken]}] "eight chains from scan_in to scan_out [join $broken {; }]"
check [expr {$unchained == 0 && $twice == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, $unchained off every chain, $twice on more than one ($spare_flops spare flops aside)"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {$spread <= 4}] "chain lengths $lengths"

# chain ends
# a chain that does not reach its scan_out has no known end, and fails here too
set first_stages 0
dict for {name count} $scan_flops {
    if {[first_stage_source [$block findInst $name]] ne ""} {
        incr first_stages
    }
}
set bad_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lsearch -all -inline -index 0 [lindex $chains $chain] flop]
    if {[lsearch -glob $broken "chain $chain *"] >= 0 || ![llength $flops]} {
        lappend bad_ends "chain $chain has no known last flop"
        continue
    }
    set last [lindex $flops end 1]
    set source [first_stage_source $last]
    if {$source ne ""} {
        lappend bad_ends "chain $chain ends on the first stage [$last getName], whose D comes from $source"
    }

    # a lockup latch behind a first stage is a second load of its own on it
    set previous ""
    foreach element [lindex $chains $chain] {
        lassign $element kind inst
        if {$kind eq "latch" && $previous ne "" && [first_stage_source $previous] ne ""} {
            lappend bad_ends "chain $chain: the first stage [$previous getName] feeds the lockup latch [$inst getName]"
        }
        set previous [expr {$kind eq "flop" ? $inst : ""}]
    }
}
check [expr {![llength $bad_ends]}] "no chain ends on a synchronizer's first stage, and none feeds a lockup latch\
    ($first_stages first stages) [join $bad_ends {; }]"

# the scan outputs are timed on clk, so a pclk flop at a chain's end would
# reach one with no synchronizer
set pclk_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lsearch -all -inline -index 0 [lindex $chains $chain] flop]
    if {![llength $flops]} continue
    set last [lindex $flops end 1]
    if {[clock_port $last] ne "clk"} {
        lappend pclk_ends "chain $chain ends on [$last getName], clocked from [clock_port $last]"
    }
}
check [expr {![llength $pclk_ends]}] "every chain ends on a flop of the clk tree [join $pclk_ends {; }]"

# lockup latches
# every change of clock tree needs a latch on the clock of the launching flop
set unlocked {}
set latch_counts {}
set change_counts {}
for {set chain 0} {$chain < 8} {incr chain} {
    set latches 0
    set changes 0
    set previous ""
    set between {}
    foreach element [lindex $chains $chain] {
        lassign $element kind inst
        if {$kind eq "latch"} {
            incr latches
            lappend between $inst
            continue
        }
        set clock [clock_port $inst]
        if {$clock eq "none"} {
            lappend unlocked "chain $chain: the clock of [$inst getName] reaches no port"
        }
        if {$previous ne "" && [clock_port $previous] ne $clock} {
            incr changes
            set launch [clock_port $previous]
            set pair "[$previous getName] ($launch) and [$inst getName] ($clock)"
            if {![llength $between]} {
                lappend unlocked "chain $chain: no lockup latch between $pair"
            } elseif {$launch ni [lmap latch $between {clock_port $latch}]} {
                lappend unlocked "chain $chain: the latch between $pair is clocked from\
                    [join [lmap latch $between {clock_port $latch}] {, }], not $launch"
            }
        }
        set previous $inst
        set between {}
    }
    if {[lsearch -glob $broken "chain $chain *"] >= 0} {
        lappend unlocked "chain $chain is judged only up to its break"
    }
    lappend latch_counts $latches
    lappend change_counts $changes
}
check [expr {![llength $unlocked]}] "a lockup latch at every change of clock tree, latches by chain $latch_counts,\
    changes $change_counts [join $unlocked {; }]"

# supply layers
set supply_layers {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
check [expr {[lsort -unique $supply_layers] eq "M9"}] "supply pins on [lsort -unique $supply_layers]"
set mesh {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend mesh [[$box getTechLayer] getName]
            }
        }
    }
}
set mesh [lsort -unique $mesh]
check [expr {"M8" in $mesh && "M9" in $mesh}] "supply wires on $mesh"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {![llength $high_pins]}] "signal pins on M7 or below $high_pins"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"

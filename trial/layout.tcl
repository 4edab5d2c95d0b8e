source [file join [file dirname [info script]] settings.tcl]
source $::env(TRIAL_HOOKS)
set platform $::env(PLATFORM_DIR)
set output $::env(TRIAL_OUTPUT)
set_thread_count 4

# libraries
# each corner reads the cells and the block's model of that corner
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $::env(TRIAL_VIEWS)/txpm_$corner.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TRIAL_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design txpm_trial

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# instance names
# synthesis names each instance after its generate slot; the layout and the
# timing use u_txpm_N
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "txpm"} continue
    if {![regexp {g_slot\\?\[(\d+)\\?\]\.u_txpm$} [$inst getName] -> index]} {
        error "trial: instance [$inst getName] has no slot"
    }
    $inst rename u_txpm_$index
    lappend instances [list $index $inst]
}
set instances [lmap pair [lsort -integer -index 0 $instances] {lindex $pair 1}]
if {[llength $instances] != $trial(instances)} {
    error "trial: [llength $instances] instances in the netlist, $trial(instances) expected"
}

read_sdc $::env(TRIAL_SDC)
source $platform/setRC.tcl

# cells kept out, as in the block
set_dont_use $trial(dont_use)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# die and core
lassign $trial(block_size) block_width block_height
set die_width [expr {$trial(block_x) + $block_width + $trial(east_side)}]
set die_height [expr {$trial(first_y) + $trial(instances) * $trial(pitch)}]
set margin $trial(core_margin)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $trial(site)
source $platform/openRoad/make_tracks.tcl
puts [format "trial: die %.3f x %.3f um, %d instances at x = %.3f, pitch %.2f um, channel %.2f um" \
    $die_width $die_height $trial(instances) $trial(block_x) $trial(pitch) [expr {$trial(pitch) - $block_height}]]

# instances
set origins {}
foreach inst $instances {
    set y [expr {$trial(first_y) + [llength $origins] * $trial(pitch)}]
    $inst setOrient R0
    $inst setOrigin [dbu $trial(block_x)] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend origins $y
}

# reach of the block's pins
# the LEF obstructs every routing layer over the whole die, so a pin can only
# be met from outside the outline; one that does not touch it is reported and
# taken off its net, so that the rest still routes
set unreached {}
foreach inst $instances {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] ||
                    [$box yMax] >= [$master getHeight]} {
                    set on_edge 1
                }
            }
        }
        if {!$on_edge} {
            set iterm [$inst findITerm [$mterm getName]]
            puts "trial: unreached [$inst getName]/[$mterm getName] off the outline"
            lappend unreached $iterm
            $iterm disconnect
        }
    }
}

# pin centres of the block, relative to its origin
set master [$db findMaster txpm]
set pin_centre [dict create]
set pin_layer [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict set pin_centre [$mterm getName] [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict set pin_layer [$mterm getName] [[$box getTechLayer] getName]
}

proc pin_x {name} { return [lindex [dict get $::pin_centre $name] 0] }
proc pin_y {name} { return [lindex [dict get $::pin_centre $name] 1] }

# top ports
# stream ports face the block's own pins across the banks, the alarms leave
# east in the channel above their instance, the apb and clock ports stand
# north above the top instance's pins, and the scan ports south of instance 0
proc port {name layer x y} {
    if {[llength [get_ports -quiet $name]] != 1} {
        error "trial: port $name not found"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set east [expr {$die_width}]
set top [expr {$die_height}]
set last_y [lindex $origins end]
foreach y $origins index [lsort -integer [lmap inst $instances {regsub {u_txpm_} [$inst getName] {}}]] {
    for {set bit 0} {$bit < 128} {incr bit} {
        set word [expr {$index * 128 + $bit}]
        port cfr_tdata\[$word\] M4 0 [expr {$y + [pin_y s_axis_tdata\[$bit\]]}]
        port dac_tdata\[$word\] M4 $east [expr {$y + [pin_y m_axis_tdata\[$bit\]]}]
    }
    port cfr_tvalid\[$index\] M4 0 [expr {$y + [pin_y s_axis_tvalid]}]
    port dac_tvalid\[$index\] M4 $east [expr {$y + [pin_y m_axis_tvalid]}]
    for {set bit 0} {$bit < 8} {incr bit} {
        port radio_alarm\[[expr {$index * 8 + $bit}]\] M4 $east [expr {$y + $block_height + 2.4 + $bit * 0.96}]
    }
}

set first_y [lindex $origins 0]
foreach name {clk rst_n pclk presetn apb_penable apb_pwrite apb_pready apb_pslverr} {
    port $name M5 [expr {$trial(block_x) + [pin_x $name]}] $top
}
foreach bus {apb_paddr apb_pstrb apb_pwdata apb_prdata} width {14 4 32 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        port $bus\[$bit\] M5 [expr {$trial(block_x) + [pin_x $bus\[$bit\]]}] $top
    }
}
# one select a slot, west of the shared wires
set psel_x [expr {$trial(block_x) + [pin_x apb_psel]}]
for {set index 0} {$index < $trial(instances)} {incr index} {
    port apb_psel\[$index\] M5 [expr {$psel_x - 2.4 - $index * 0.384}] $top
}
port scan_en M5 [expr {$trial(block_x) + [pin_x scan_en]}] 0
for {set chain 0} {$chain < 8} {incr chain} {
    port scan_in\[$chain\] M5 [expr {$trial(block_x) + [pin_x scan_in\[$chain\]]}] 0
    port scan_out\[$chain\] M4 $east [expr {$last_y - 12.0 + $chain * 0.96}]
}

# taps
tapcell -distance $trial(tap_distance) -tapcell_master $trial(tap_master) -endcap_master $trial(tap_master)

# neighbours by hand
# each bank flop stands in the row of its pin, with the inverter that restores
# its polarity beside it; they are held during global placement and only
# legalized afterwards
set row_height 0.27
set site_width 0.054

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

set held {}

proc place_cell {inst x y} {
    set margin [dbu $::trial(core_margin)]
    set row [expr {round(([dbu $y] - $margin) / double([dbu $::row_height]))}]
    set column [expr {round(([dbu $x] - $margin) / double([dbu $::site_width]))}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {$margin + $column * [dbu $::site_width]}] [expr {$margin + $row * [dbu $::row_height]}]
    $inst setPlacementStatus FIRM
    lappend ::held $inst
}

# synthesis escapes the brackets of generate slots in the names it writes
proc find_cell {name} {
    foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $spelling]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "trial: no cell $name"
}

# a flop and the inverters on its D and QN nets, in one row from x on
proc place_flop {name x y} {
    set flop [find_cell $name]
    set cells [list $flop]
    foreach pin {D QN} {
        set net [[$flop findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $flop && [string match INV* [[$other getMaster] getName]]} {
                lappend cells $other
            }
        }
    }
    foreach cell $cells {
        place_cell $cell $x $y
        set x [expr {$x + [microns [[$cell getMaster] getWidth]] + $::site_width}]
    }
}

set flop_width 1.08
foreach inst $instances y $origins {
    regexp {u_txpm_(\d+)} [$inst getName] -> index
    set slot "g_slot\[$index\]"
    set west [expr {$trial(block_x) - $trial(bank_gap) - $flop_width - 0.5}]
    set east [expr {$trial(block_x) + $block_width + $trial(bank_gap)}]
    for {set bit 0} {$bit < 129} {incr bit} {
        set name [expr {$bit < 128 ? "s_axis_tdata\[$bit\]" : "s_axis_tvalid"}]
        place_flop "$slot.u_cfr.q\[$bit\]\$_DFF_P_" $west [expr {$y + [pin_y $name] - 0.135}]
        set name [expr {$bit < 128 ? "m_axis_tdata\[$bit\]" : "m_axis_tvalid"}]
        place_flop "$slot.u_dac.q\[$bit\]\$_DFF_P_" $east [expr {$y + [pin_y $name] - 0.135}]
    }
    # radio controller bank, in the channel above the alarm pins
    set alarm_y [expr {$y + $block_height + $trial(alarm_gap)}]
    for {set bit 0} {$bit < 8} {incr bit} {
        set name [expr {$bit < 4 ? "alarm_overpower\[$bit\]" : "alarm_gain\[[expr {$bit - 4}]\]"}]
        place_flop "$slot.u_alarm.q\[$bit\]\$_DFF_P_" [expr {$trial(block_x) + [pin_x $name] - 0.5}] \
            [expr {$alarm_y + $bit * $row_height}]
    }
    # scan enable leaf, south of its instance's pin
    place_cell [find_cell "u_scan_fanout.g_leaf\[$index\].u_leaf"] \
        [expr {$trial(block_x) + [pin_x scan_en] - 0.5}] [expr {$y - 2.7}]
}
place_cell [find_cell u_scan_fanout.u_root] [expr {$trial(block_x) + [pin_x scan_en] + 1.5}] 4.32
puts "trial: [llength $held] cells placed by hand"

# supply
source [file join [file dirname [info script]] supply.tcl]

# placement of the rest
global_placement -density 0.5
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# pin drivers
# the models' setup and hold arcs are single values taken with a sharp edge
# at each pin, so every input pin of every instance but the clocks whose
# driver stands farther than a few microns away, or which shares its net with
# another instance, gets a buffer of its own just outside the edge
set pin_buffers 0
foreach inst $instances {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name in {clk pclk}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set near 0
        set shared 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst && [[[$other getInst] getMaster] getName] eq "txpm"} {
                set shared 1
            } elseif {[$other isOutputSignal]} {
                set driver [$other getBBox]
                set near [expr {abs(([$driver xMin] + [$driver xMax]) / 2 - $x)
                                + abs(([$driver yMin] + [$driver yMax]) / 2 - $y) < [dbu $trial(pin_driver_reach)]}]
            }
        }
        if {$near && !$shared} continue
        set step [dbu $trial(pin_buffer_gap)]
        if {$x <= [$box xMin]} {
            set x [expr {[$box xMin] - $step}]
        } elseif {$x >= [$box xMax]} {
            set x [expr {[$box xMax] + $step}]
        } elseif {$y >= [$box yMax]} {
            set y [expr {[$box yMax] + $step}]
        } else {
            set y [expr {[$box yMin] - $step}]
        }
        insert_buffer -buffer_cell $trial(pin_buffer) -load_pins [get_pins [$inst getName]/$name] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name trial_pin_buffer_$pin_buffers -net_name trial_pin_net_$pin_buffers
        incr pin_buffers
    }
}
puts "trial: $pin_buffers pin buffers"
detailed_placement
check_placement -verbose

# clock trees
# the banks that launch into the block are asked for one block insertion of
# latency and those that capture from it for less, which the tree builder
# builds as skew against the instances' clock pins; its own reading of the
# models' insertion is off, since it gave two thirds of the insertion
estimate_parasitics -placement
set launching {}
set capturing {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DFF*"] -filter "name == CLK"] {
    if {[regexp {u_cfr\.|u_apb\.slave_} [get_full_name $pin]]} {
        lappend launching $pin
    } else {
        lappend capturing $pin
    }
}
set_clock_latency $trial(launch_latency) $launching
set_clock_latency $trial(capture_latency) $capturing
trial_clock_tree -root_buf $trial(clock_root_buffer) -buf_list $trial(clock_buffers)
set_propagated_clock [all_clocks]

# launching banks, the rest of the delay
# the builder stops short of the block's insertion, and a bank that launches
# before the block's registers see the edge eats into their hold margin, so
# every clock net that feeds launching flops alone gets delay buffers at its
# driver
set launch_nets [dict create]
foreach pin $launching {
    dict set launch_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set delayed 0
foreach name [dict keys $launch_nets] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set others [lmap inst $loads {expr {[regexp {u_cfr\.|u_apb\.slave_} [$inst getName]] ? [continue] : $inst}}]
    if {[llength $others]} continue
    for {set stage 0} {$stage < $trial(launch_delay_stages)} {incr stage} {
        insert_buffer -buffer_cell $trial(launch_delay_buffer) -net $net \
            -buffer_name trial_launch_delay_$delayed -net_name trial_launch_delay_$delayed
        incr delayed
    }
}
puts "trial: $delayed delay buffers on [dict size $launch_nets] clock nets of the launching banks"
estimate_parasitics -placement
repair_design
repair_timing -setup
unset_dont_use $trial(hold_cells)
repair_timing -hold -hold_margin $trial(hold_margin)
detailed_placement
check_placement -verbose

# routes
set_routing_layers -signal $trial(signal_layers) -clock $trial(signal_layers)
global_route -verbose
detailed_route -output_drc $output.drc.rpt -or_seed $trial(route_seed) -verbose 1

# route checks
set drc [drt::check_drc -output_file $output.check_drc.rpt]
puts "trial: drc [regexp -all {violation type} [read [open $output.check_drc.rpt]]] violations"
set opens [trial_wiring_faults]
puts "trial: wiring $opens faults"

write_def $output.def
write_verilog $output.v

# supply check
source [file join [file dirname [info script]] check_supply.tcl]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set input $::env(OWN_INPUT)
set corner $::env(OWN_CORNER)
set report [open $::env(OWN_REPORT) w]

proc row {args} {
    puts $::report [join $args \t]
}

# libraries of the corner
set tag [string toupper $corner]
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach macro $flow(macro_masters) {
    lappend libraries $::env(OWN_VIEWS)/${macro}_$corner.lib
}
foreach library $libraries {
    read_liberty $library
    row library $library
}

# layout
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $flow(macro_masters) {
        read_lef $platform/lef/$macro.lef
    }
    read_def $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edited [expr {[info exists ::env(OWN_EDIT)] && $::env(OWN_EDIT) ne ""}]
if {$edited} {
    source $::env(OWN_EDIT)
}

# utilization as the floorplan counts it: cells and macros over the core,
# taps, fill and decaps aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![$inst isPhysicalOnly]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
row utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format %.1f $cell_area] [format %.1f $macro_area] [format %.1f $core_area] [expr {100.0 * $flow(utilization)}]

# clock network
# every net from a clock port through buffers, inverters and clock gates; a
# leaf of a built tree drives a few dozen clock pins, and a clock net of a
# layout without a tree drives thousands
proc clock_nets {port} {
    set nets {}
    set todo [list [[$::block findBTerm $port] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                lappend todo [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}

set tree_built 1
set network {}
foreach port {clk pclk} {
    set widest 0
    foreach net [clock_nets $port] {
        lappend network $net
        set pins [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]
        set sinks [llength [lsearch -all -regexp $pins {^(CLK|clk|wclk|rclk)$}]]
        set widest [expr {max($widest, $sinks)}]
    }
    row tree $port $widest
    if {$widest > 100} {
        set tree_built 0
    }
}
row clocks [expr {$tree_built ? "propagated" : "ideal"}]

# constraints
# the clock-path slew limit, if the SDC sets one, is taken as it is read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_slew_limits [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    }
    sdc_set_max_transition {*}$args
}
# with clock_tree_built set, the port budgets count from the mean arrival
set clock_tree_built $tree_built
read_sdc $::env(OWN_SDC)
foreach limit $clock_slew_limits {
    row sdc_clock_slew $limit
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# parasitics, extracted once the layout is routed; an edit leaves wires that
# no longer match their nets, which the extractor refuses, so an edited
# layout is timed on estimates
set routed 0
foreach net [$block getNets] {
    if {!$edited && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform/setRC.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # the timer sees extracted wires only once they are read back as SPEF
    set spef [file rootname [file rootname $::env(OWN_REPORT)]].spef
    write_spef $spef
    read_spef $spef
    # a driver whose output is open, as every spare cell's is, has no wire to
    # annotate, so only drivers with a load count
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "clock_tree: no parasitic annotation report"
    }
    set unannotated 0
    set open_outputs 0
    foreach line [lrange [split [string trim $annotation] \n] 1 end] {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} continue
        set pin [get_pins -quiet [string trim $line]]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
        if {[llength $pin] && ($net in {"" NULL}
                || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
            incr open_outputs
        } else {
            incr unannotated
        }
    }
    if {$unannotated + $open_outputs != $listed} {
        error "clock_tree: read $unannotated + $open_outputs of $listed unannotated drivers"
    }
    set drivers [llength [get_nets -hierarchical *]]
    if {$unannotated > 0.01 * $drivers} {
        error "clock_tree: $unannotated of $drivers nets have no parasitics"
    }
    row parasitics extracted $unannotated
} else {
    estimate_parasitics -placement
    row parasitics estimated
}

# slew at every pin of the clock network
foreach net $network {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet [list $name]]
        if {$pin eq ""} continue
        row slew $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            [format %.2f [get_property $pin slew_max]]
    }
}

# clock arrival at the registers, and which of them sit on port paths
# (scan_en only holds the scan muxes, so it is left out)
set inputs [get_ports [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in {clk pclk scan_en} ? [continue] : $name}
}]]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
                    [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set port_registers [get_full_name $cell] 1
    }
}
foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set name [get_full_name $cell]
        row arrival [get_name $clock] [get_full_name $pin] [format %.2f [get_property $pin arrival_max_rise]] \
            [expr {[dict exists $port_registers $name] ? "port" : "core"}]
    }
}

# smoother state registers, each lane's loop from the state to itself
set state [get_cells -regexp {.*u_smoother\.gain.*}]
if {[llength $state]} {
    set worst {}
    foreach path [find_timing_paths -from $state -to $state -path_delay max -group_path_count 100] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst ne ""} {
        row smoother [format %.2f [lindex $worst 0]] {*}[lrange $worst 1 2] [llength $state]
    }
}

# scan enable
# both modes hold scan_en constant, so its tree is timed here with the hold
# released in shift: the change from shift to capture and back must reach
# every scan flop and clock-gate test enable within the shift period, under
# the port's outside budget, and the tree must keep the slew and load limits
set scan_en [get_ports scan_en]
if {[sta::pin_case_logic_value [sta::find_pin scan_en]] eq "1"} {
    unset_case_analysis $scan_en
    set flops 0
    set gates 0
    foreach pin [get_fanout -from $scan_en -flat -endpoints_only] {
        if {[get_property $pin lib_pin_name] ne "SE"} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr gates
        } else {
            incr flops
        }
    }
    row scan_enable_pins $flops $gates
    foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
            set worst {}
            foreach path [find_timing_paths -${edge}_from $scan_en -path_delay $side] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path endpoint]] [get_property $path arrival]]
                }
            }
            if {$worst eq ""} {
                row scan_enable_$check $edge none none none
                continue
            }
            lassign $worst slack endpoint arrival
            row scan_enable_$check $edge [format %.2f $slack] $endpoint [format %.2f $arrival]
        }
    }
    set todo [list [[$block findBTerm scan_en] getNet]]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet [list $name]]
            if {$pin eq ""} continue
            row scan_enable_slew $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [format %.2f [get_property $pin slew_max]]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    row scan_enable_nets [llength $seen]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    row scan_enable_violations [regexp -all {VIOLATED} $limits]
}

row done
close $report

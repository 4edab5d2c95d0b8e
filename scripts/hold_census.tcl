source [file join [file dirname [info script]] .. flow settings.tcl]
set started [clock milliseconds]
set platform $::env(PLATFORM_DIR)
set mode $::env(CENSUS_MODE)
set rows [open $::env(CENSUS_OUTPUT) w]

proc row {args} {
    puts $::rows [join $args \t]
    flush $::rows
}

row session $mode ff $::env(CENSUS_LAYOUT) $::env(CENSUS_SPEF)
row margin $flow(hold_margin)

# libraries at FF
# the sequential libraries are the run-time copies without the clock-gate
# condition, see scripts/closure.mk
foreach vt {LVT SLVT} {
    foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                   OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
    read_liberty $::env(CENSUS_LIBERTY)/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
foreach macro $flow(macro_masters) {
    read_liberty $::env(CENSUS_VIEWS)/${macro}_ff.lib
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $flow(macro_masters) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CENSUS_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics, then constraints
# the SDC picks its port budgets' reference registers from the clock
# arrivals, so the extracted wires must be read first
read_spef $::env(CENSUS_SPEF)
set clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

# registers that see no rising clock
# the spare flops take no clock until a change in metal uses them
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match $flow(spare_pattern) [get_full_name [get_cells -of_objects $pin]]]} {
        lappend clock_pins $pin
    }
}
set unclocked 0
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unclocked
    }
}
row clock_pins [llength $clock_pins] $unclocked

# instance names of the synthesized netlist
set handle [open $::env(CENSUS_SYNTH)]
set text [read $handle]
close $handle
set synthesized [dict create]
foreach {line name} [regexp -all -inline -line {^\s*[A-Za-z]\w*\s+\\?([^\s(]+)\s*\($} $text] {
    dict set synthesized $name 1
}
unset text
row synthesized [dict size $synthesized]

# cells left by the func session
# the shift session looks only at cells on no timed func hold path
set earlier {}
set filtered [expr {$::env(CENSUS_EARLIER) ne ""}]
if {$filtered} {
    set handle [open $::env(CENSUS_EARLIER)]
    foreach line [split [read $handle] \n] {
        set words [split $line \t]
        switch [lindex $words 0] {
            cell {
                if {[lindex $words 5] eq "untimed"} {
                    dict set earlier [lindex $words 2] 1
                }
            }
            drop {
                if {[lindex $words 1] in {untimed clock}} {
                    dict set earlier [lindex $words 2] 1
                }
            }
        }
    }
    close $handle
}

proc number {value} {
    if {[string is double -strict $value] && abs($value) < 1e9} {
        return $value
    }
    return inf
}

proc on_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

proc output_pin {inst} {
    set pins [get_pins -quiet -of_objects [get_cells [list [$inst getName]]] -filter "direction == output"]
    if {[llength $pins] != 1} {
        return ""
    }
    return $pins
}

# slack through the cell once its own delay is taken out, for each output edge
proc removal_slack {inst} {
    set name [$inst getName]
    set output [output_pin $inst]
    set input [get_pins [list $name/A]]
    set worst inf
    foreach edge {rise fall} {
        set slack [number [get_property $output slack_min_$edge]]
        set delay inf
        foreach arc [get_timing_edges -from $input -to $output] {
            set delay [expr {min($delay, [number [get_property $arc delay_min_$edge]])}]
        }
        set worst [expr {min($worst, $slack - $delay)}]
    }
    return [list [number [get_property $output slack_min]] $worst]
}

proc output_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    return $loads
}

# spares whose output a change in metal has connected
set spares 0
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $flow(spare_pattern) $name] || [string match *_tie $name]} continue
    incr spares
    set loads [output_loads $inst]
    if {$loads > 0} {
        incr used
        row spare $name [[$inst getMaster] getName] $loads
    }
}
row spares $spares $used

# candidates
# delay cells and latches count whatever their names, and an added buffer
# counts when the hold repair's margin rests on its own delay
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$filtered && ![dict exists $earlier $name]} continue
    if {[string match $flow(spare_pattern) $name] && [regexp {^(HB|BUF|DLL|DHL)} $master]} {
        if {[output_loads $inst] == 0} {
            row drop spare $name $master
            continue
        }
    }
    if {[regexp {^HB[1-4]xp67_} $master]} {
        lappend candidates [list $inst "delay cell" "" ""]
    } elseif {[regexp {^(DLL|DHL)} $master]} {
        lappend candidates [list $inst "lockup latch" "" ""]
    } elseif {[string match BUF* $master]} {
        if {[dict exists $synthesized [string map {\\ ""} $name]]} {
            row drop synthesized $name $master
            continue
        }
        if {[on_port $inst]} {
            row drop port $name $master
            continue
        }
        set output [output_pin $inst]
        if {[llength [get_property $output clocks]]} {
            # a clock network pin carries no data arrival, and the path query
            # there searches a whole clock domain, so it is skipped
            row drop clock $name $master
            continue
        }
        lassign [removal_slack $inst] slack removal
        if {$slack eq "inf"} {
            row drop untimed $name $master
            continue
        }
        if {$removal >= $flow(hold_margin)} {
            row drop margin $name $master [format %.3f $slack] [format %.3f $removal]
            continue
        }
        lappend candidates [list $inst "added buffer" [format %.3f $slack] [format %.3f $removal]]
    }
}

# chains
# a cell whose output drives only the input of a single-input candidate
# carries exactly the paths of that candidate, so a chain needs one query
set single [dict create]
foreach entry $candidates {
    set inst [lindex $entry 0]
    if {[lindex $entry 1] ne "lockup latch"} {
        dict set single [$inst getName] 1
    }
}
set next [dict create]
foreach entry $candidates {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {![dict exists $single $name]} continue
    set net [[$inst findITerm [lindex [split [get_full_name [output_pin $inst]] /] end]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {[llength $loads] == 1 && [dict exists $single [lindex $loads 0]]} {
        dict set next $name [lindex $loads 0]
    }
}

proc chain_end {name} {
    set steps 0
    while {[dict exists $::next $name] && $steps < 1000} {
        set name [dict get $::next $name]
        incr steps
    }
    return $name
}

# worst hold path through each candidate
set found [dict create]
set queries 0
foreach entry $candidates {
    lassign $entry inst kind slack removal
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set area [format %.4f [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]]
    set key [chain_end $name]
    if {![dict exists $found $key]} {
        set pin [output_pin [$block findInst $key]]
        set figures untimed
        if {$pin ne ""} {
            incr queries
            set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                set worst [lindex $paths 0]
                set start [get_property $worst startpoint]
                set end [get_property $worst endpoint]
                set end_master port
                if {![get_property $end is_port]} {
                    set end_master [get_property [get_cells -of_objects $end] ref_name]
                }
                set figures [list [format %.3f [get_property $worst slack]] [get_full_name $start] [get_full_name $end] \
                    $end_master [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]]
            }
        }
        dict set found $key $figures
    }
    if {$slack eq ""} {
        set slack -
        set removal -
    }
    row cell $kind $name $master $area {*}[dict get $found $key] $slack $removal
}
row queries [llength $candidates] $queries

row seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
row done
close $rows

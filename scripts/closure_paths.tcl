source [file join [file dirname [info script]] .. flow settings.tcl]
set started [clock milliseconds]
set platform $::env(PLATFORM_DIR)
set mode $::env(CLOSURE_MODE)
set corner $::env(CLOSURE_CORNER)
set output $::env(CLOSURE_OUTPUT)
file mkdir $output
set rows [open $output/rows.tsv w]

proc row {args} {
    puts $::rows [join $args \t]
    flush $::rows
}

row session $mode $corner $::env(CLOSURE_LAYOUT) $::env(CLOSURE_SPEF)

# libraries of the corner
# the sequential libraries are run-time copies whose clock-gate arcs have no
# condition, see scripts/closure.mk
set tag [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
    read_liberty $::env(CLOSURE_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach macro $flow(macro_masters) {
    read_liberty $::env(CLOSURE_VIEWS)/${macro}_$corner.lib
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $flow(macro_masters) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CLOSURE_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics, then constraints
# the SDC picks each port budget's reference register from the clock
# arrivals while it is read, so the extracted wires must be there first
read_spef $::env(CLOSURE_SPEF)
set clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)
set_propagated_clock [all_clocks]
# clk and pclk have no common period, and every path between them is
# bounded by set_max_delay, which needs none
suppress_message STA 1010

# registers that see no rising clock
# a clock gate whose clock arc kept its condition passes no rising edge once
# scan_en is held at 1, and the summary fails on any such register
set clock_pins [all_registers -clock_pins]
set unclocked 0
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unclocked
    }
}
row clock_pins [llength $clock_pins] $unclocked

# object sets
# patterns are regular expressions on flat instance names, matched whole
set register_names [dict create]
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}

proc registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet -regexp $pattern] {
        if {[dict exists $::register_names [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# registers of a clock, the scan lockup latches aside
proc clock_registers {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        if {![string match scan_lockup_* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc data_pins {pattern} {
    return [get_pins -quiet -regexp "(${pattern})/D"]
}

proc scan_pins {pattern} {
    return [get_pins -quiet -regexp "(${pattern})/SI"]
}

proc clock_pins_named {clock name} {
    set found {}
    foreach pin [all_registers -data_pins -clock $clock] {
        set pin_name [get_full_name $pin]
        if {[string match */$name $pin_name] && ![string match scan_lockup_* $pin_name]} {
            lappend found $pin
        }
    }
    return $found
}

proc gate_enables {clock} {
    set found {}
    foreach pin [get_pins -quiet -regexp {.*/ENA}] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set clocks [get_property [get_pins [list $cell/CLK]] clocks]
        if {$clock in [lmap item $clocks {get_name $item}]} {
            lappend found $pin
        }
    }
    return $found
}

proc macros {pattern} {
    set found {}
    foreach cell [get_cells -quiet -regexp $pattern] {
        if {[get_property $cell ref_name] in $::flow(macro_masters)} {
            lappend found $cell
        }
    }
    return $found
}

proc macro_pins {pattern pins} {
    return [get_pins -quiet -regexp "(${pattern})/(${pins})"]
}

# path classes
# each class is a set of report_checks options, evaluated in the session so
# that it names the objects of that mode, and is timed for setup in the slow
# session and for hold in the fast one, or for setup alone where the SDC
# drops the hold check (the crossings and the reset ports)
set lane {g_lane\[[0-9]+\]\.u_lane\.}
set delay_macro ${lane}u_delay\\.u_ram\\.g_macro\\.u_macro
set histogram_macro ${lane}u_hist\\.u_ram\\.g_macro\\.u_macro
set mean_macro {u_mean\.u_ram\.u_macro}
set classes {}

proc class {name modes checks selection} {
    lappend ::classes [list $name $modes $checks $selection]
}

# lane units
class "peak"                        func {max min} {-from [registers ${lane}.*] -to [data_pins ${lane}u_peak\\..*]}
class "log2"                        func {max min} {-from [registers ${lane}.*] -to [data_pins ${lane}u_log_p(eak|ower)\\..*]}
class "target"                      func {max min} {-from [registers ${lane}.*] -to [data_pins ${lane}u_target\\..*]}
class "look-ahead minimum"          func {max min} {-from [registers ${lane}.*] -to [data_pins ${lane}u_lookahead_min\\..*]}
class "smoother loop"               func {max min} {-from [registers {.*u_smoother\.gain.*}] -to [data_pins {.*u_smoother\.gain.*}]}
class "antilog"                     func {max min} {-from [registers ${lane}.*] -to [data_pins ${lane}u_antilog\\..*]}
class "gain multiply"               func {max min} {-from [registers ${lane}.*] -to [data_pins ${lane}(u_gain\\..*|out_data.*)]}

# memories
class "delay line write"            func {max min} {-to [macro_pins $delay_macro {wen_in|waddr_in.*|wdata_in.*}]}
class "delay line read address"     func {max min} {-to [macro_pins $delay_macro {ren_in|raddr_in.*}]}
class "delay line read"             func {max min} {-from [macros $delay_macro]}
class "histogram read-modify-write" func {max min} {-from [macros $histogram_macro]}
class "histogram forwarding"        func {max min} {-from [registers ${lane}u_hist\\.(update_forward|written_count).*] -to [concat [macro_pins $histogram_macro {.*_in.*}] [data_pins ${lane}u_hist\\..*]]}
class "histogram macro inputs"      func {max min} {-from [registers .*] -to [macro_pins $histogram_macro {.*_in.*}]}
class "mean unit macro inputs"      func {max min} {-to [macro_pins $mean_macro {.*_in.*}]}
class "mean unit macro read"        func {max min} {-from [macros $mean_macro]}

# ports against their budgets
class "stream in"                   func {max min} {-from [get_ports s_axis_*]}
class "stream out"                  func {max min} {-to [get_ports m_axis_*]}
class "alarms"                      func {max min} {-to [get_ports alarm_*]}
class "APB in"                      func {max min} {-from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]}
class "APB out"                     func {max min} {-to [get_ports {apb_prdata* apb_pready apb_pslverr}]}
class "reset ports"                 func max       {-from [get_ports {rst_n presetn}]}

# apb side, clock gates, crossings and scan links
class "APB side"                    func {max min} {-from [clock_registers pclk] -to [concat [clock_pins_named pclk D] [gate_enables pclk]]}
class "clock gate enables"          func {max min} {-to [get_pins -regexp {.*/ENA}]}
class "clk to pclk"                 func max       {-from [get_clocks clk] -to [get_clocks pclk]}
class "pclk to clk"                 func max       {-from [get_clocks pclk] -to [get_clocks clk]}
class "scan links"                  func {max min} {-to [scan_pins .*]}

# scan shift
class "chains within clk"           shift {max min} {-from [clock_registers clk] -to [clock_pins_named clk SI]}
class "chains within pclk"          shift {max min} {-from [clock_registers pclk] -to [clock_pins_named pclk SI]}
class "into lockup latches"         shift {max min} {-to [data_pins {scan_lockup_.*}]}
class "out of lockup latches"       shift {max min} {-from [registers {scan_lockup_.*}]}
class "scan_in ports"               shift {max min} {-from [get_ports scan_in*]}
class "scan_out ports"              shift {max min} {-to [get_ports scan_out*]}

# every path of the mode, to set against the sign-off
class "whole mode"                  {func shift} {max min} {}

# worst path of each class
set side [expr {$corner eq "ff" ? "min" : "max"}]
set number 0
foreach entry $classes {
    lassign $entry name modes checks selection
    if {$mode ni $modes || $side ni $checks} continue
    incr number
    set selection [eval list $selection]
    set empty 0
    foreach {option objects} $selection {
        if {![llength $objects]} {
            set empty 1
        }
    }
    if {$empty} {
        row class $name $side empty
        continue
    }
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        row class $name $side none
        continue
    }
    # a later search frees these paths, so they are read before the report
    set worst [lindex $paths 0]
    set figures [list [format %.3f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    set report class_$number.json
    report_checks {*}$selection -path_delay $side -group_path_count 1 -format json -digits 6 > $output/$report
    row class $name $side {*}$figures $report
}

# hold cells
# the repair names each buffer that it inserts for hold hold<N> and may also
# turn a buffer that it finds into one of the delay cells, so both are taken
# here, each placed by the worst hold path through it
# a cell on no timed hold path of this mode is left to the next session,
# which looks only at those
set filtered [expr {[info exists ::env(CLOSURE_HOLD_CELLS)] && $::env(CLOSURE_HOLD_CELLS) ne ""}]
set earlier {}
if {$filtered} {
    set handle [open $::env(CLOSURE_HOLD_CELLS)]
    foreach line [split [read $handle] \n] {
        set words [split $line \t]
        if {[lindex $words 0] eq "hold_cell" && [lindex $words 5] eq "untimed"} {
            dict set earlier [lindex $words 2] 1
        }
    }
    close $handle
}
if {$side eq "min"} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {$filtered && ![dict exists $earlier $name]} continue
        if {[regexp {^hold[0-9]+$} $name]} {
            set kind inserted
        } elseif {[$master getName] in $flow(hold_cells)} {
            set kind resized
        } else {
            continue
        }
        set area [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
        set paths [find_timing_paths -through [get_pins [list $name/Y]] -path_delay min -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            row hold_cell $kind $name [$master getName] $area untimed
            continue
        }
        set worst [lindex $paths 0]
        set end [get_property $worst endpoint]
        set end_master port
        if {![get_property $end is_port]} {
            set end_master [get_property [get_cells -of_objects $end] ref_name]
        }
        row hold_cell $kind $name [$master getName] $area [format %.3f [get_property $worst slack]] \
            [get_full_name [get_property $worst startpoint]] [get_full_name $end] $end_master \
            [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]
    }
}

row seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
row done
close $rows

# timing of a stage in every scene, the clock arrivals and the port registers
proc report_stage {stage} {
    set scenes {ss ff}
    foreach {mode sdc} [lrange $::env(FLOW_MODES) 2 end] {
        lappend scenes {*}$::scenes($mode)
    }
    foreach scene $scenes {
        puts [format "%s: %-8s setup %6.1f ps, total %.1f ps; hold %6.1f ps, total %.1f ps" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    foreach clock {clk pclk} {
        puts [format "%s: %s mean arrival %.1f ps at ss, %.1f ps at ff" $stage $clock \
            [mean_clock_arrival $clock ss] [mean_clock_arrival $clock ff]]
    }
    report_port_registers $stage clk
    report_design_area

    set counts [dict create cells 0 taps 0 fill 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        switch -glob [$master getType] {
            BLOCK* { dict incr counts macros }
            CORE_WELLTAP { dict incr counts taps }
            CORE_SPACER { dict incr counts fill }
            default { dict incr counts cells }
        }
    }
    puts "$stage: [dict get $counts cells] cells, [dict get $counts macros] macros,\
        [dict get $counts taps] taps, [dict get $counts fill] fill cells"
}

# clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# arrivals at the registers next to the ports against the mean of all
# registers of the clock, at the slow corner
proc report_port_registers {stage clock} {
    set mean [mean_clock_arrival $clock ss]
    set inputs [get_fanout -flat -endpoints_only -from [all_inputs -no_clocks]]
    set outputs [get_fanin -flat -startpoints_only -to [all_outputs]]
    set clock_pins {}
    foreach pin [concat $inputs $outputs] {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[llength $clock_pin]} {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    set worst 0.0
    set worst_pin none
    set count 0
    dict for {name clock_pin} $clock_pins {
        set arrival [clock_arrival $clock_pin ss $clock]
        if {$arrival eq ""} continue
        set off [expr {$arrival - $mean}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_pin $name
        }
        incr count
    }
    puts [format "%s: %d port registers of %s, mean arrival %.1f ps, farthest %+.1f ps at %s" \
        $stage $count $clock $mean $worst $worst_pin]
}

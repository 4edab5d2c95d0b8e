source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set tag [string toupper $corner]
set report [open $::env(TRIAL_OUTPUT) w]

proc row {args} {
    puts $::report [join $args \t]
}

# libraries of the corner
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

# the block as its model, or flat with its own netlist and extraction
set flat [expr {[info exists ::env(TRIAL_BLOCK_NETLIST)] && $::env(TRIAL_BLOCK_NETLIST) ne ""}]
if {$flat} {
    foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
        read_liberty $::env(TRIAL_MACROS)/${macro}_$corner.lib
    }
    read_verilog $::env(TRIAL_BLOCK_NETLIST)
} else {
    read_liberty $::env(TRIAL_VIEWS)/txpm_$corner.lib
}
read_verilog $::env(TRIAL_NETLIST)
link_design txpm_trial

set instances [lsort -dictionary [lmap cell [get_cells u_txpm_*] {get_full_name $cell}]]
row instances [llength $instances]

# the router's sessions take the sign-off's delay rules, which the models
# were written with
if {[info exists ::env(TRIAL_HOOKS)]} {
    source $::env(TRIAL_HOOKS)
    trial_timing_rules
}
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TRIAL_SPEF)
if {$flat} {
    foreach inst $instances {
        read_spef -path $inst $::env(TRIAL_BLOCK_SPEF)
    }
}

# clock arrivals, midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "trial: no rising clock at [get_full_name $pin]"
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

# flat, the instances' clock pins are hierarchical and have no arrival
foreach inst [expr {$flat ? {} : $instances}] {
    foreach name {clk pclk} {
        lassign [arrival [get_pins $inst/$name]] clock time
        row clock $inst $name $time
    }
}
# the banks that launch into the instances and those that capture from them
foreach clock {clk pclk} {
    set times {launch {} capture {}}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DFF*"] -filter "name == CLK"] {
        lassign [arrival $pin] found time
        if {$found ne $clock} continue
        dict lappend times [expr {[regexp {u_cfr\.|u_apb\.slave_} [get_full_name $pin]] ? "launch" : "capture"}] $time
    }
    dict for {side list} $times {
        if {[llength $list]} {
            row clock $side $clock [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] \
                [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]
        }
    }
}

# scan and reset ports
# the models have no arcs at these ports, so each is timed as a path of its
# own between the instances' clock pins, with the budget's edge at the
# block's registers one insertion after its pin
set latency [expr {$corner eq "ss" ? $trial(insertion_ss) : $trial(insertion_ff)}]
if {$mode eq "shift" && !$flat} {
    set previous {}
    foreach inst $instances {
        set clock_pin [get_pins $inst/clk]
        if {$previous eq ""} {
            set sources [get_ports {scan_in*}]
        } else {
            set sources [get_pins $previous/scan_out*]
            set_input_delay $latency -clock clk -reference_pin [get_pins $previous/clk] $sources
        }
        set_output_delay -$latency -clock clk -reference_pin $clock_pin [get_pins $inst/scan_in*]
        set_output_delay -$latency -clock clk -reference_pin $clock_pin [get_pins $inst/scan_en]
        set previous $inst
    }
    set_input_delay $latency -clock clk -reference_pin [get_pins $previous/clk] [get_pins $previous/scan_out*]
}

# slack at every pin of every instance but the clocks
foreach inst $instances {
    foreach pin [get_pins $inst/*] {
        set name [get_property $pin name]
        if {$name in {clk pclk}} continue
        set direction [get_property $pin direction]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$name in {rst_n presetn} && !$flat} {
            with_output_to_variable text [list report_checks -to $pin -path_delay max -digits 3]
            if {![regexp {([-0-9.]+)\s+data arrival time} $text -> time]} {
                set time none
            }
            row reset $inst $name $time $setup
        } else {
            row pin $inst $name $direction $setup $hold
        }
    }
}

# slack at the top's cells on each pin's net, which the flat and the
# Liberty-based timing can both read; a hierarchical pin has no slack of its
# own, and a search through each pin took minutes a session
foreach inst $instances {
    foreach pin [get_pins $inst/*] {
        set name [get_property $pin name]
        if {$name in {clk pclk}} continue
        set direction [get_property $pin direction]
        set setup INF
        set hold INF
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] eq $direction} continue
            foreach kind {setup hold} property {slack_max slack_min} {
                set value [get_property $leaf $property]
                if {[set $kind] eq "INF" || ($value ne "INF" && $value < [set $kind])} {
                    set $kind $value
                }
            }
        }
        row edge $inst $name $setup $hold
    }
}

# top's own paths
row worst max [worst_slack -max]
row worst min [worst_slack -min]
with_output_to_variable text {report_checks -path_delay min -through [get_pins [lindex $instances 0]/s_axis_tdata*] -digits 2}
set file [open [file rootname $::env(TRIAL_OUTPUT)].hold.rpt w]
puts $file $text
close $file

row done
close $report

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set run $::env(CHECK_RUN)
set corner $::env(CHECK_CORNER)
set tag [string toupper $corner]
set report [open $::env(CHECK_OUTPUT) w]

proc row {args} {
    puts $::report [join $args \t]
}

# libraries of the corner
# the model run needs only the drivers that the constraints name, and the
# memories so that their derates find their cells
if {$run ne "model"} {
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach macro $flow(macro_masters) {
    read_liberty $::env(CHECK_MACROS)/${macro}_$corner.lib
}
if {$run eq "model"} {
    read_liberty $::env(CHECK_MODEL)
}

# netlist
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
row instances [llength [get_cells *]]

# constraints as written
# the marker parts the netlist's warnings from those of the constraints
if {$run eq "sdc"} {
    puts "check_views: constraints"
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $::env(CHECK_WRITTEN)
    row done
    close $report
    exit
}

# constraints with their budgets
# the block's own constraints pick the register nearest the mean arrival of
# the extracted clock trees, as they do for sign-off, and the view names its
# reference pins; both must give the same slack at every port
if {$run eq "budget"} {
    read_spef $::env(CHECK_SPEF)
    set clock_tree_built 1

    # the block's own shift constraints are read with scan_en free, since
    # the timer passes no rising edge through a clock gate whose test enable
    # is held at 1, and their mean arrival would leave out the gated registers
    if {[info exists ::env(CHECK_UNHELD)]} {
        rename set_case_analysis sdc_set_case_analysis
        proc set_case_analysis {value objects} {
            set kept [lmap object $objects {
                expr {[get_full_name $object] in $::env(CHECK_UNHELD) ? [continue] : $object}
            }]
            if {[llength $kept]} {
                sdc_set_case_analysis $value $kept
            }
        }
    }
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
} else {
    # both the flat and the model runs count the budgets from the clock at
    # the block's port, which is where a top sees the model
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]

    # the resets' bounds ignore clock latency, and the model carries the clock
    # latency inside its arcs, so both runs time the resets as clocked inputs
    foreach port {rst_n presetn} {
        unset_path_exceptions -setup -from [get_ports $port]
    }
}

# rising arrival at the reference buffers
# a budget on a pin that its clock's rising edge does not reach is void; the
# arrival is read with the mode's case analysis, before any port is set free
if {$run eq "budget"} {
    foreach clock {clk pclk} {
        foreach name [list ${clock}_reference ${clock}_shift_reference] {
            if {[get_pins -quiet $name/Y] eq ""} continue
            set arrival none
            with_output_to_variable text [list report_arrival $name/Y]
            regexp "\\($clock \\^\\) r (\\S+):" $text -> arrival
            row reference $name/Y $arrival
        }
    }
}

# ports set free of their case analysis
if {[info exists ::env(CHECK_FREE)]} {
    foreach port $::env(CHECK_FREE) {
        unset_case_analysis [get_ports $port]
    }
}

# parasitics
# a driver without parasitics counts only where its net has a load, since
# unused adder carries and memory outputs drive no net
if {$run eq "flat"} {
    read_spef $::env(CHECK_SPEF)
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set counts {drivers 0 open 0 loaded 0 unknown 0}
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} continue
        dict incr counts drivers
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq ""} {
            dict incr counts unknown
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            dict incr counts loaded
        } else {
            dict incr counts open
        }
    }
    dict for {kind count} $counts {
        row annotation $kind $count
    }
}

# slack at every port but the clocks
# a port held by case analysis has no path, and its slack is only its delay
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    set pin [sta::find_pin $name]
    if {[sta::pin_case_logic_value $pin] ne "X"} {
        row port $name [get_property $port direction] held held
    } else {
        row port $name [get_property $port direction] [get_property $pin slack_max] [get_property $pin slack_min]
    }
}

row done
close $report

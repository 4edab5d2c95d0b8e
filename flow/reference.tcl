source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(REFERENCE_CORNER)
set tag [string toupper $corner]

# libraries of one corner
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach macro $flow(macro_masters) {
    read_liberty $::env(FLOW_VIEWS)/${macro}_$corner.lib
}

# routed layout as the sign-off times it
read_verilog $::env(REFERENCE_NETLIST)
link_design txpm
read_spef $::env(REFERENCE_SPEF)
set clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]
set report [open $::env(REFERENCE_OUTPUT) w]

# early and late arrival of the rising edge at a pin
proc window {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    return [list $early $late]
}

# the register that the block's own constraints take for their budgets, the
# one nearest the registers' mean arrival; a buffer must match its early and
# its late arrival alike, so that setup and hold slack both stay as they are
foreach clock {clk pclk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "reference: the constraints take [llength $chosen] registers for $clock"
    }
    set register $::clock_arrival::chosen([lindex $chosen 0])
    set mean [window $register $clock]
    if {$mean eq ""} {
        error "reference: no rising edge of $clock at [get_full_name $register]"
    }
    puts $report [join [list mean $clock {*}$mean [get_full_name $register]] \t]

    # every buffer of the tree, and whether a clock gate stands ahead of it
    set buffers {}
    set todo [list [list [get_nets $clock] ungated]]
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry net side
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
                lappend todo [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] gated]
            } elseif {[string match BUF* $master]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend todo [list [get_nets -of_objects $output] $side]
                set arrival [window $output $clock]
                if {$arrival ne ""} {
                    puts $report [join [list buffer $clock [get_full_name $cell] $side {*}$arrival] \t]
                    if {abs([lindex $arrival 1] - [lindex $mean 1]) < $flow(reference_trim_reach)} {
                        lappend buffers [list $cell $output $side]
                    }
                }
            }
        }
    }

    # each buffer near the register with the weaker sizes that fit in its
    # place, which the final stage can put in where no buffer lies near
    # enough; the register is read again, since it may stand behind the buffer
    foreach entry $buffers {
        lassign $entry cell output side
        set master [get_property $cell ref_name]
        foreach trial $flow(reference_trims) {
            if {$trial eq $master} continue
            replace_cell $cell $trial
            set arrival [window $output $clock]
            set moved [window $register $clock]
            set slew 0
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set slew [expr {max($slew, [get_property $load slew_max])}]
            }
            replace_cell $cell $master
            puts $report [join [list trim $clock [get_full_name $cell] $side {*}$arrival $trial $slew {*}$moved] \t]
        }
    }
}
puts $report done
close $report

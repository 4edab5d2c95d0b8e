source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# technology and cells
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $flow(macro_masters) {
    lappend lefs $platform/lef/$macro.lef
}

# corners
# the memories have one typical view, which serves both corners through
# renamed copies; the RVT buffers are read only for the port drivers of the
# constraints
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    foreach macro $flow(macro_masters) {
        lappend libraries($corner) $::env(FLOW_VIEWS)/${macro}_$corner.lib
    }
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

if {[info exists ::env(FLOW_INPUT)] && [file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design txpm
}

# cells kept out
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG* DHL* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# constraints
# once the tree stands, a stage sets clock_tree_built before this file and
# every mode is read with propagated clocks, each after the first with a
# scene at each corner; the port budgets then count from the mean arrival
proc read_modes {} {
    global libraries
    set modes {}
    foreach {mode sdc} $::env(FLOW_MODES) {
        read_sdc -mode $mode $sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        if {[llength $modes] && ![info exists ::scenes($mode)]} {
            foreach corner {ss ff} {
                define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
            }
            set ::scenes($mode) [list ${mode}_ss ${mode}_ff]
        }
        lappend modes $mode
    }
    set_mode [lindex $modes 0]
}

if {[info exists clock_tree_built] && $clock_tree_built} {
    read_modes
} elseif {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
}

# wires
source $platform/setRC.tcl
# M8 and M9 carry only supply, but the grid analysis needs a resistance on them
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

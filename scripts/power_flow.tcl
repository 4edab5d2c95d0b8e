source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set input $::env(POWER_INPUT)
set corner $::env(POWER_CORNER)
set output $::env(POWER_OUTPUT)

# libraries of the corner
set tag [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach macro $flow(macro_masters) {
    read_liberty $::env(POWER_VIEWS)/${macro}_$corner.lib
}

# layout and the flow's own extraction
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
read_spef $::env(POWER_SPEF)

# drivers and loads only
# A defined clock sets the activity of every pin behind it to the full rate,
# a lane's gated clock included, and overrides the simulation there, so the
# session reads the constraints' drivers and loads and defines no clock.
read_sdc $::env(POWER_SDC)
if {[llength [all_clocks]]} {
    puts "power: FAIL $::env(POWER_SDC) defines clocks"
    exit 1
}

# each activity in turn
foreach {name saif} $::env(POWER_ACTIVITIES) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    report_activity_annotation

    set origins [dict create]
    foreach pin [get_pins -hierarchical *] {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    puts "power: $name $corner origins $origins"

    report_power -digits 6
    puts "power: $name $corner design [sta::design_power [sta::cmd_scene]]"

    set table [open $output/${name}_$corner.tsv.part w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach cell [get_cells *] {
        puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] \
                               {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
    }
    close $table
    file rename -force $output/${name}_$corner.tsv.part $output/${name}_$corner.tsv
}
puts "power: done"

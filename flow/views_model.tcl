source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count 4

# libraries of one corner
# with both corners loaded, the fast model took the slow clock-to-output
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
    read_liberty $::env(VIEWS_MACROS)/${macro}_$corner.lib
}

# layout and constraints
# the constraints are the block's func view without set_driving_cell, since
# a driver on the clock ports would be counted into every arc
read_db $::env(VIEWS_INPUT)
source $::env(VIEWS_HOOKS)
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name txpm_$corner -cell_name txpm $::env(VIEWS_OUTPUT)

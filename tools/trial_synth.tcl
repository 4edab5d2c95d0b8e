# gatesyn tools/trial_synth.tcl, driven by trial/trial.mk through the environment:
# TRIAL_FILES, TRIAL_INSTANCES, TRIAL_SDC, TRIAL_MODEL, TRIAL_NETLIST, TRIAL_REPORTS, PLATFORM_DIR

set platform $::env(PLATFORM_DIR)
set reports $::env(TRIAL_REPORTS)
set_thread_count 4

# libraries at ss
# the block comes last as its Liberty model, so that the top instantiates a
# cell and the first library sets the units
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                   SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $::env(TRIAL_MODEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cells kept out
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    SDF* ICG* DHL* DLL*
    DFFHQx4_* DFFLQx4_* DFFASRHQN*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top txpm_trial -parameter INSTANCES=$::env(TRIAL_INSTANCES) {*}$::env(TRIAL_FILES)
read_sdc -read_dir /opt/signoff $::env(TRIAL_SDC)

# the scan enable tree is placed by hand in layout
set scan_buffers [get_cells -hierarchical -filter "ref_name =~ BUFx4_ASAP7_75t_SL"]
set_dont_touch $scan_buffers
puts "scan enable buffers kept: [llength $scan_buffers]"

synthesize -effort medium

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
write_netlist -flat $::env(TRIAL_NETLIST)

# gatesyn tools/synth.tcl, driven by tools/tools.mk through the environment:
# TXPM_TOP, TXPM_FILES, TXPM_SDC, TXPM_NETLIST, TXPM_REPORTS, TXPM_STAGES, PLATFORM_DIR

set platform $::env(PLATFORM_DIR)
set reports $::env(TXPM_REPORTS)
set_thread_count 4

# libraries at ss
# LVT first, since the first library sets the units; the RVT buffers are read
# only for the port drivers that the constraints name
set cell_libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                   SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach library $cell_libraries {
    read_liberty $library
}

# macros last
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# cells kept out
# only flops with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL) may be used,
# because layout swaps every flop for its scan twin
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

read_rtl -top $::env(TXPM_TOP) {*}$::env(TXPM_FILES)
read_sdc -read_dir /opt/signoff $::env(TXPM_SDC)

# instantiated clock gates stay, also one whose enable synthesis finds constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# instantiated tie cells stay as they are, both of each revision pair
set tie_cells [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $tie_cells]} {
    set_dont_touch $tie_cells
}
puts "tie cells kept: [llength $tie_cells]"

set stage_options {}
if {[info exists ::env(TXPM_STAGES)] && $::env(TXPM_STAGES) ne ""} {
    set stage_options [list -stages $::env(TXPM_STAGES)]
}
synthesize -effort high {*}$stage_options

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_register_record -flat $reports/synth_registers.tsv

# threshold voltage mix
set counts [dict create LVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } else {
        dict incr counts other
    }
}
set total [expr [join [dict values $counts] +]]
set mix [open $reports/synth_mix.txt w]
dict for {flavour count} $counts {
    puts $mix [format "synth: %-5s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $mix [format "synth: total %6d cells" $total]
close $mix
write_netlist -flat $::env(TXPM_NETLIST)

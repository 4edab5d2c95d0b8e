source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

# parasitics of a routed layout, from its DEF in a session of its own
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $flow(macro_masters) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# the technology LEF gives the cuts no resistance, which the extraction then
# leaves out; the kit's wire settings give each cut's value in kohm
set cuts 0
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "extract: no cut resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

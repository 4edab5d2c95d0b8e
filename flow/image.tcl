set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $flow(macro_masters) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# the supply grid would hide the cells and wires beneath it
set hidden {}
foreach net {Power Ground} {
    lappend hidden -display_option [list Nets/$net false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE_FILE)

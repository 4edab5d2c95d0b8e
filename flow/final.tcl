set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set output $::env(FLOW_OUTPUT)
global_connect
check_placement -verbose
write_db $output.odb
write_def $output.def
write_verilog $output.v

# sign-off view of the stage
# the database and DEF are written first, since extraction drops the
# router's patches from the session
set_thread_count $flow(route_threads)
detailed_route -check_only -output_drc $output.drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach clock {clk pclk} {
    foreach name [list ${clock}_reference ${clock}_shift_reference] {
        if {[get_cells -quiet $name] eq ""} continue
        puts [format "final: %s/Y is %.2f ps from the mean arrival of %s" $name \
            [arrival_gap [get_pins $name/Y] $clock] $clock]
    }
}

# scan clock
# the tester drives clk and pclk from one scan clock, in phase, so both are
# timed together with no exception between them
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# shift held on
# scan_en is high through the whole mode, so only the scan paths are timed
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] txpm_common.sdc]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# core ports
set core_inputs [get_ports {rst_n s_axis_* scan_en scan_in*}]
set core_outputs [get_ports {m_axis_* alarm_* scan_out*}]
set_input_delay {*}$core_side -max 3000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# apb ports
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 3000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 3000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# resets
# the reset ports stay asynchronous in shift and still end in two-flop
# synchronizers, so they keep their bound and lose the hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

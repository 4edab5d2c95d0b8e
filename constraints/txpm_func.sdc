# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 150 [get_clocks pclk]

# scan held off
# scan_en is low in this mode, so the scan muxes and clock-gate test pins carry no path
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] txpm_common.sdc]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# stream
set_input_delay {*}$core_side -max 311 [get_ports s_axis_*]
set_input_delay {*}$core_side -min 0 [get_ports s_axis_*]
set_output_delay {*}$core_side -max 356 [get_ports m_axis_*]
set_output_delay {*}$core_side -min 0 [get_ports m_axis_*]

# alarms
set_output_delay {*}$core_side -max 444 [get_ports alarm_*]
set_output_delay {*}$core_side -min 0 [get_ports alarm_*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# scan ports
set_input_delay {*}$core_side -max 444 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_side -max 444 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# resets
set_input_delay {*}$core_side -max 444 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]
set_input_delay {*}$apb_side -max 444 [get_ports presetn]
set_input_delay {*}$apb_side -min 0 [get_ports presetn]

# rst_n is asserted asynchronously and enters a two-flop synchronizer, so its
# path is bounded to one core period and its hold check is dropped
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, bounded to one apb period
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan data
# the scan flops exist only from the layout's scan swap on
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    # with scan_en low no flop captures SI, but the library times SI hold
    # without a condition; the check is dropped between apb flops so that
    # their chain links get no hold buffers for the apb clock's 150 ps, and
    # shift mode keeps the real check. Proof: make equivalence proves the
    # stitched netlist equal to the RTL with scan_en held at 0 and scan_in
    # left free, so no register's next state depends on its SI pin here.
    set_false_path -hold -from [all_registers -clock pclk] -to $scan_inputs
}

# clock crossings
# clk and pclk are asynchronous; every path between them ends in a two-flop
# synchronizer or is held stable by a synchronized handshake, so it is bounded
# to one core period and has no hold check
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

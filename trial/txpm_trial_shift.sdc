# scan clock
# the tester drives clk and pclk from one scan clock, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 3.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# tester ports
# the tester changes scan data and enable 1 ns after the scan clock's edge at
# the chip's port, so that they reach instance 0 after its registers' edge,
# and strobes scan_out at the next edge
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock clk 1000 $scan_inputs
set_output_delay -clock clk 0 [get_ports scan_out*]

# other ports of the chip
set core_inputs [get_ports {cfr_tdata* cfr_tvalid*}]
set core_outputs [get_ports {dac_tdata* dac_tvalid* radio_alarm*}]
set_input_delay -clock clk -max 3000 $core_inputs
set_input_delay -clock clk -min 0 $core_inputs
set_output_delay -clock clk -max 3000 $core_outputs
set_output_delay -clock clk -min 0 $core_outputs
set apb_inputs [get_ports {apb_psel* apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay -clock pclk -max 3000 $apb_inputs
set_input_delay -clock pclk -min 0 $apb_inputs
set_output_delay -clock pclk -max 3000 $apb_outputs
set_output_delay -clock pclk -min 0 $apb_outputs

# the chip's other ports stand for registers on the same tree, whose hold
# belongs to the chip's own timing, so only their setup is timed here
set_false_path -hold -from [get_ports {cfr_tdata* cfr_tvalid* apb_psel* apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_false_path -hold -to [get_ports {dac_tdata* dac_tvalid* radio_alarm* apb_prdata* apb_pready apb_pslverr}]

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

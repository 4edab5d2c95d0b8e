# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 150 [get_clocks pclk]

# the instances keep every crossing inside, so the top has none
set_clock_groups -asynchronous -group clk -group pclk

# scan held off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 3.0 [all_outputs]

# on-chip variation
# the instances are derated like any cell, as their models ask
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# stream ports of the chip
# these stand for the chip's own registers beyond the banks, timed from the
# ideal edge while the banks sit some 500 ps down the tree at SS, so they get
# 100 ps and only show that each bank flop has a path
set_input_delay -clock clk -max 100 [get_ports {cfr_tdata* cfr_tvalid*}]
set_input_delay -clock clk -min 0 [get_ports {cfr_tdata* cfr_tvalid*}]
set_output_delay -clock clk -max 100 [get_ports {dac_tdata* dac_tvalid*}]
set_output_delay -clock clk -min 0 [get_ports {dac_tdata* dac_tvalid*}]

# radio controller
set_output_delay -clock clk -max 100 [get_ports radio_alarm*]
set_output_delay -clock clk -min 0 [get_ports radio_alarm*]

# apb master
set apb_inputs [get_ports {apb_psel* apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay -clock pclk -max 2000 $apb_inputs
set_input_delay -clock pclk -min 0 $apb_inputs
set_output_delay -clock pclk -max 2000 $apb_outputs
set_output_delay -clock pclk -min 0 $apb_outputs

# the chip's other ports stand for registers on the same tree, whose hold
# belongs to the chip's own timing, so only their setup is timed here
set_false_path -hold -from [get_ports {cfr_tdata* cfr_tvalid* apb_psel* apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_false_path -hold -to [get_ports {dac_tdata* dac_tvalid* radio_alarm* apb_prdata* apb_pready apb_pslverr}]

# resets
# asserted asynchronously by the reset controller at the top port, and bound
# to one period of their own clock up to each instance, whose synchronizers
# take them from there
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

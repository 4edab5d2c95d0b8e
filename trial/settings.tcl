# arrangement
# one column of instances in orientation N at the same x; the vertical pitch
# is the smallest multiple of 43.2 um, the rail pitch of the bump grid, that
# leaves a channel for the north and south wires of the 115.83 um die
set trial(instances) [expr {[info exists ::env(TRIAL_INSTANCES)] ? $::env(TRIAL_INSTANCES) : 4}]
set trial(pitch) 129.6
set trial(block_size) {173.745 115.83}
set trial(block_x) 34.56
set trial(first_y) 15.12
set trial(core_margin) 1.08
set trial(east_side) 34.479

# neighbours
# each bank stands one micron off the edge that it serves
set trial(bank_gap) 1.08
set trial(bank_zone) 6.48
set trial(alarm_gap) 1.08

# bump grid of the chip, relative to an instance's origin
# every other place is filled, VSS in the even rows; pads are octagons 24 um
# across, drawn as three rectangles
set trial(bump_pitch) 21.6
set trial(bump_origin) {0.47 3.91}
set trial(pad_width) 24.0
set trial(pad_side) 9.94
set trial(pad_middle) 17.0
set trial(v9_cut) 0.04
set trial(v9_pitch) 0.114

# grid of the top's own cells
# rails in every row; straps only in the outer parts of the side regions, so
# that the banks and channels keep their tracks for the block's pins
set trial(rail_width) 0.018
set trial(m5_strap) {0.12 2.7 0.3}
set trial(m6_strap) {0.288 2.7 0.513}
set trial(m7_strap) {0.544 5.4 2.7}
set trial(m8_strap) {1.6 5.4 2.7}
set trial(m9_strap) {1.6 5.4 2.7}

# clock tree
# the block's registers see clk about 195 ps after its pin at SS; the tree
# builder gives
# about 0.7 of the latency that it is asked for against the extracted
# wires and caps it at a quarter period, so the banks that launch into the
# block ask for that cap; those that capture from it ask for less, because
# their flops' hold time and the loads lighter than the budgets' 3 and 10 fF
# take the outputs' minimum below 0 when they are clocked with the block
set trial(launch_latency) 222
set trial(capture_latency) 60

# the rest of the launching banks' delay, some 45 ps at SS and 27 ps at FF
set trial(launch_delay_stages) 3
set trial(launch_delay_buffer) BUFx4f_ASAP7_75t_SL

# mean insertion from the pin to the block's registers, where the port
# budgets count from: make clock-tree gives it with a BUFx4 driving the pin
# (clk 189.0 ps at SS and 116.2 ps at FF, pclk 189.5 ps and 119.2 ps, on the
# layout of run copy-01), less that driver's 22.5 ps at SS and 10.6 ps at FF
set trial(insertion_ss) 166.5
set trial(insertion_ff) 105.6
set trial(apb_insertion_ss) 167.0
set trial(apb_insertion_ff) 108.6

# a buffer just outside each input pin of each instance
set trial(pin_buffer) BUFx4f_ASAP7_75t_SL
set trial(pin_buffer_gap) 1.5
set trial(pin_driver_reach) 5.0

# cells
set trial(site) asap7sc7p5t
set trial(tap_master) TAPCELL_ASAP7_75t_L
set trial(tap_distance) 25
set trial(clock_root_buffer) BUFx16f_ASAP7_75t_SL
set trial(clock_buffers) {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set trial(hold_margin) 10
set trial(dont_use) {*_ASAP7_75t_R *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG* DHL*}
set trial(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set trial(signal_layers) M2-M7
set trial(route_seed) 0

# floorplan
set flow(utilization) 0.56
set flow(die_aspect) 1.5
set flow(core_margin) 1.08
set flow(site) asap7sc7p5t
set flow(lanes) 4

# pins
set flow(pin_layer_horizontal) M4
set flow(pin_layer_vertical) M5
set flow(pin_band_fill) 0.8
set flow(north_pin_pitch) 0.384

# macros
set flow(macro_masters) {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set flow(pin_channel) 6.0
set flow(macro_gap) 14.0
set flow(macro_halo) 1.0

# taps
set flow(tap_master) TAPCELL_ASAP7_75t_L
set flow(tap_distance) 25

# power grid
# straps as width, pitch and offset in um
set flow(rail_width) 0.018
set flow(m5_strap) {0.12 2.7 0.3}
set flow(m6_strap) {0.288 2.7 0.513}
set flow(m8_strap) {1.6 21.6 2.7}
set flow(m9_strap) {1.6 21.6 2.7}

# routing
set flow(clock_layers) M4-M7
set flow(min_signal_layer) M2
set flow(max_signal_layer) M7
set flow(supply_layers) {M8 M9}

# placement
set flow(place_density) 0.62

# scan
set flow(scan_chains) 8
set flow(scan_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set flow(lockup_master) DLLx1_ASAP7_75t_L
set flow(scan_buffer) BUFx4_ASAP7_75t_L
set flow(scan_leaf_fanout) 32
set flow(scan_branch_fanout) 8

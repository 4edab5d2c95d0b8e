# floorplan
set flow(utilization) 0.56
set flow(die_aspect) 1.5
set flow(core_margin) 1.08

# die and core fixed at RTL freeze (commit a7d4127): 56% utilization of that
# scan-inserted netlist, width and height in um
set flow(frozen_outline) {173.745 115.830 171.558 113.670}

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
set flow(macro_gap_shared) 30.0
set flow(macro_halo) 1.0

# memory rows, west to east, each memory with the side that its pins face;
# the first stands memory_west from the die's west edge
set flow(memory_rows) {
    south {hist0 east hist1 east delay1 west delay0 east}
    north {hist3 east hist2 east delay2 west delay3 east mean west}
}
set flow(memory_west) 26.784

# memory guides for global placement: the units that serve a memory stand in
# a strip this wide on its pin side, at this density; gates take their unit
# from neighbours on nets of at most guide_fanout pins
set flow(guide_width) 12.0
set flow(guide_density) 0.6
set flow(guide_fanout) 16

# taps
set flow(tap_master) TAPCELL_ASAP7_75t_L
set flow(tap_distance) 25

# power grid
# straps as width, pitch and offset in um; the close M5 straps halve the
# current through each via stack down to the rails, and the M7 to M9 straps
# at 5.4 um keep the static drop under 2% at about 8 W/mm2
set flow(rail_width) 0.018
set flow(m5_strap) {0.12 1.35 0.3}
set flow(m6_strap) {0.288 2.7 0.513}
set flow(m7_strap) {0.544 5.4 2.7}
set flow(m8_strap) {1.6 5.4 2.7}
set flow(m9_strap) {1.6 5.4 2.7}

# routing
set flow(clock_layers) M4-M7
set flow(min_signal_layer) M2
set flow(max_signal_layer) M7
set flow(supply_layers) {M8 M9}

# placement
set flow(place_density) 0.62

# spare cells
# one set of each kind for a change made in metal alone; a bank holds one
# set, with more delay cells where pclk registers need about 120 ps of hold
set flow(spare_kinds) {
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    inv INVx2_ASAP7_75t_L
    ao21 AO21x1_ASAP7_75t_L
    oa21 OA21x2_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    buffer BUFx4f_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    delay HB4xp67_ASAP7_75t_L
}
set flow(spare_counts) {nand2 2 nor2 2 inv 2 ao21 1 oa21 1 ao22 1 xor2 1 buffer 1 flop 1 tiehi 1 tielo 1 delay 2}
set flow(spare_region_delays) 4
set flow(spare_tie) TIELOx1_ASAP7_75t_L
set flow(spare_pattern) spare_*
set flow(revision_pattern) *g_revision*

# banks take this share of the netlist's cell area, on a diamond lattice
# over the free core; the bank is a block of rows this many sites wide
set flow(spare_share) 0.02
set flow(spare_bank_sites) 36
set flow(spare_reach) 20.0
set flow(spare_mouth_depth) 4.0

# a gap's own bank stands this far from the core edge, so that it reaches
# the read-data cells by the edge and the write-data cells up to 14.5 um, and
# leaves the top of the gap to the banks beyond its kept mouth
set flow(spare_foot_lift) 8.0

# scan
set flow(scan_chains) 8
set flow(scan_strip_height) 10.0
set flow(scan_arrival_window) 3.0
set flow(scan_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set flow(lockup_master) DLLx1_ASAP7_75t_L
set flow(scan_buffer) BUFx4_ASAP7_75t_L
set flow(scan_trunk_buffer) BUFx12f_ASAP7_75t_L
set flow(scan_leaf_fanout) 32
set flow(scan_branch_fanout) 8

# clock tree
# SLVT buffers keep the insertion delay, and with it the derated part of each
# clock path, short; the slew aim is the 60 ps that sign-off allows at TT, met
# here at SS; the skew bound keeps the port registers within 30 ps of the mean
set flow(clock_wire_layer) M5
set flow(clock_root_buffer) BUFx16f_ASAP7_75t_SL
set flow(clock_buffers) {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set flow(clock_leaf_buffer) BUFx8_ASAP7_75t_SL
set flow(macro_clock_buffer) BUFx12f_ASAP7_75t_SL
set flow(clock_max_skew) 30

# the builder's slew aim, below the 60 ps that sign-off allows at TT, because
# its estimate of a long trunk runs short: the root net of 332 um read under
# 60 ps to the builder and 62.7 ps at TT on the final layout
set flow(clock_max_slew) 50

# on the gated branches slews at tt come close to those at ss (60.9 ps at tt
# on a buffer under 75 ps at ss), so buffers are sized from 65 ps at ss to
# keep every clock pin under the 60 ps at tt
set flow(clock_resize_slew) 65
set flow(clock_gate_master) ICGx2_ASAP7_75t_L
set flow(clock_cluster_size) 24
set flow(clock_cluster_diameter) 25
set flow(clock_trunk_rule) {-spacing *2}
set flow(macro_clock_pins) {clk wclk rclk}
set flow(clock_delay_buffer) BUFx4f_ASAP7_75t_SL
set flow(clock_delay_step) 15
set flow(clock_delay_stages) 12

# budget references
# a reference further than this from the register at the mean arrival, at
# either corner, is taken from a buffer that one of the weaker sizes brings
# nearer, so that the views stay within the 3 ps that the view check allows
# after the buffer's nets are routed again
set flow(reference_tolerance) 2.0
set flow(reference_trims) {BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set flow(reference_trim_reach) 10.0

# repair after the tree
set flow(hold_margin) 5
set flow(setup_margin) 10
# the two longest delay cells give the most delay for their area and the
# fewest cells for the pclk paths' 150 ps of hold uncertainty
set flow(hold_cells) {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set flow(hold_buffer_percent) 30

# the memories' clock pins load about 50 fF, and the estimate of their
# arrival before routing ran 7 ps early against the extracted layout, so
# their inputs aim for three times the repair's margin
set flow(memory_hold_target) 15

# delay behind the input ports, at most a few cells a port, each costing
# about 70 ps of setup at ss
set flow(port_delay_cell) HB4xp67_ASAP7_75t_L
set flow(port_delay_limit) 6
set flow(port_delay_setup_cost) 70

# global and detailed routing
set flow(route_adjustment) {M2-M4 0.25 M5 0.10 M6 0.0 M7 0.10}
set flow(route_threads) 8
set flow(route_seed) 0

# fill
set flow(fill_cells) {}
foreach vt {L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend flow(fill_cells) ${size}_ASAP7_75t_$vt
    }
}

# eco
# the extraction equals the sign-off's, but the router's timer, with both
# corners loaded and its own register at the mean clock arrival, read hold at
# ff 0.8 to 1.2 ps above the sign-off's on the same parasitics (4.0 against
# 3.2 ps on release 1.2, 6.1 against 4.9 ps on the first layout with spares),
# so the round aims 2 ps above the 5 ps margin
set flow(eco_setup_margin) 5
set flow(eco_hold_margin) 7

closure-04: timing by path class on the final layout
====================================================

The routed layout of run ``signoff-03`` (commit ac703b5,
``build/final/6_final.def``) was timed by path class with ``make closure``, on
the sign-off's own extraction of that layout at each corner
(``parasitics/SS.spef`` and ``FF.spef`` of that run). Each mode and corner had
an OpenROAD session of its own, setup at SS and hold at FF, in ``func`` and
``shift``, with the memories' typical views derated by 10% as the SDC sets.
The layout of run ``signoff-04`` (commit 83ef4d9), rebuilt from synthesis in a
fresh clone, has a DEF with the same checksum, and the same target on it, with
``FLOW_DIR`` and ``CLOSURE_SPEF_DIR`` in that clone's build folder, gave the
same figure in every row below. No class has a negative slack.

.. code-block:: text

   make closure FLOW_DIR=build/final CLOSURE_SPEF_DIR=build/signoff-final/parasitics

   session   seconds  register clock pins  no rising clock
   --------  -------  -------------------  ---------------
   func_ss   130      10572                0
   func_ff   424      10572                0
   shift_ss  73       10572                0
   shift_ff  83       10572                0

   worst slack (ps)   sign-off  closure   difference
   -----------------  --------  --------  ----------
   func setup at SS   +29.85    +29.85    +0.00
   func hold at FF    +5.44     +5.44     +0.00
   shift setup at SS  +4537.60  +4537.62  +0.02
   shift hold at FF   +5.44     +5.44     +0.00

   closure: PASS every class timed, 0 with negative slack

The target took 11 min 52 s on ``signoff-03`` and 13 min 24 s on
``signoff-04``, whose sessions took 129, 518, 74 and 81 s. Most of it goes to
the hold session of ``func``, which also places the hold cells. Each session's
worst path over the whole mode equals the sign-off's to the hundredth of a
picosecond. The 0.02 ps in ``shift`` is the rounding of the sign-off's
4.5376 ns.

Sessions
--------

The path classes are regular expressions on the flat instance names, kept in
``scripts/closure_paths.tcl``. A lane unit's class runs from any register of
a lane to the D pins of that unit's registers (``u_log_peak`` and
``u_log_power`` for log2, ``u_gain`` and ``out_data`` for the gain multiply),
and the smoother loop runs between the cells that match
``.*u_smoother\.gain.*``, as in ``make smoother-slack``. The memory classes
end at or start from the macros' pins. The port classes carry the budgets of
the SDC, which count from the mean clock arrival, so an input's arrival in
the tables is its budget plus about 212 ps of clock at SS (523 ps for the
311 ps of the stream) and about 110 ps at FF. The crossings are timed under
their ``set_max_delay`` bound alone. The class ``whole mode`` takes every
path and is set against the sign-off's report.

The sessions run in OpenROAD, the timer that the sign-off command uses. The
router's own timer was tried first on the same layout and parasitics. It
agreed on register paths (+29.82 ps at SS against +29.85 ps), but it counts
an output delay from its reference register differently (``alarm_overpower[2]``
at FF, +281.1 ps against the sign-off's +294.6 ps), and it gives less
common-path credit on the lockup latch check that sets the worst ``shift``
setup path (4.7 ps less slack).

In ``shift``, ``scan_en`` holds every clock gate's test enable at 1. OpenSTA
then passes no rising edge through the kit's ICG cells, whose clock arc
carries a condition, and 7,212 of the 10,572 register clock pins are left
without a clock. The target therefore reads run-time copies of the sequential
libraries without that condition, as the sign-off command does, and a session
fails when any register clock pin sees no rising clock.

In the tables, slack is given for both runs. Register names drop the suffix
that synthesis appends, and the pin is given where it is not D or QN. Cell
types are the kit's masters without ``_ASAP7_75t`` (``L`` for LVT, ``SL`` for
SLVT), followed by the number of stages (``x9``) and their delay in ps. Skew is the
capture clock's insertion minus the launch clock's, after common-path credit,
so a negative skew costs setup and a positive one costs hold.

Setup at SS, ``func``
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - signoff-03
     - signoff-04
     - start
     - end
     - what sets it
   * - peak
     - +39.7 ps
     - +39.7 ps
     - ``g_lane[3].u_lane.in_sample[1]``
     - ``g_lane[3].u_lane.u_peak.g_component[0].half[16]``
     - FAx1_L x9 340, FAx1_SL x3 139, clock to output SDFHx1_L 81, skew -21 ps
   * - log2
     - +45.8 ps
     - +45.8 ps
     - ``g_lane[3].u_lane.u_log_power.index[3]``
     - ``g_lane[3].u_lane.u_log_power.correction[4]``
     - FAx1_L x3 119, clock to output SDFHx1_L 95, AO32x1_L x2 82 ps
   * - target
     - +53.9 ps
     - +53.9 ps
     - ``g_lane[3].u_lane.scale[0]``
     - ``g_lane[3].u_lane.u_target.target[0]``
     - FAx1_SL x6 207, FAx1_L x4 163, clock to output SDFHx1_L 82, skew -30 ps
   * - look-ahead minimum
     - +50.6 ps
     - +50.6 ps
     - ``g_lane[0].u_lane.u_lookahead_min.span[2]``
     - ``g_lane[0].u_lane.u_lookahead_min.older_part[2][7]``
     - OA21x2_SL x2 101, OA332x1_SL x3 95, INVx1_SL x3 79, skew -7 ps
   * - smoother loop
     - +47.5 ps
     - +47.5 ps
     - ``g_lane[2].u_lane.u_smoother.gain[3]``
     - ``g_lane[2].u_lane.u_smoother.gain[13]``
     - AO32x1_SL x3 115, AO21x1_SL x3 84, clock to output SDFHx1_L 76, skew -8 ps
   * - antilog
     - +44.7 ps
     - +44.7 ps
     - ``g_lane[3].u_lane.u_antilog.weight[4]``
     - ``g_lane[3].u_lane.u_antilog.mantissa[15]``
     - FAx1_L x10 356, clock to output SDFHx1_L 115, AND2x2_SL x2 44, skew -6 ps
   * - gain multiply
     - +29.9 ps
     - +29.9 ps
     - ``g_lane[1].u_lane.multiplier_amplitude[2]``
     - ``g_lane[1].u_lane.u_gain.g_component[1].product[19]``
     - FAx1_L x7 300, clock to output SDFHx4_SL 55, OR2x4_SL 52, skew -11 ps
   * - delay line write
     - +339.8 ps
     - +339.8 ps
     - ``u_core_reset.reset_q``
     - ``g_lane[1].u_lane.u_delay.u_ram.g_macro.u_macro/wen_in``
     - INVx2_SL x3 118, HB2xp67_L 75, INVx1_L 56, skew -16 ps
   * - delay line read address
     - +150.2 ps
     - +150.2 ps
     - ``g_lane[1].u_lane.lookahead[2]``
     - ``g_lane[1].u_lane.u_delay.u_ram.g_macro.u_macro/raddr_in[5]``
     - FAx1_L x3 237, HB4xp67_L 117, clock to output SDFHx2_L 111, skew -15 ps
   * - delay line read
     - +464.9 ps
     - +464.9 ps
     - ``g_lane[3].u_lane.u_delay.u_ram.g_macro.u_macro/rdata_out[10]``
     - ``g_lane[3].u_lane.multiplier_i[10]``
     - memory read fakeregfile_64x64 240, AO32x1_L 84, setup time 39, skew -27 ps
   * - histogram read-modify-write
     - +143.4 ps
     - +143.4 ps
     - ``g_lane[3].u_lane.u_hist.u_ram.g_macro.u_macro/rdata_out[0]``
     - ``g_lane[3].u_lane.u_hist.u_ram.g_macro.u_macro/wdata_in[44]``
     - memory read fakeregfile_128x64 240, AO32x1_L 63, AND3x1_SL x2 59 ps
   * - histogram forwarding
     - +202.9 ps
     - +202.9 ps
     - ``g_lane[2].u_lane.u_hist.update_forward``
     - ``g_lane[2].u_lane.u_hist.u_ram.g_macro.u_macro/wdata_in[35]``
     - clock to output SDFHx1_L 97, AO32x1_SL x2 86, AND5x1_SL x2 71 ps
   * - histogram macro inputs
     - +64.9 ps
     - +64.9 ps
     - ``g_lane[3].u_lane.u_hist.update_bin[5]``
     - ``g_lane[3].u_lane.u_hist.u_ram.g_macro.u_macro/wdata_in[44]``
     - clock to output SDFHx4_L 64, AO32x1_L 63, AND3x1_SL x2 58 ps
   * - mean unit macro inputs
     - +191.3 ps
     - +191.3 ps
     - ``u_mean.pending_q[1]``
     - ``u_mean.u_ram.u_macro/addr_in[4]``
     - INVx1_L x3 115, clock to output SDFHx1_L 94, NAND2x1_L 70, skew -12 ps
   * - mean unit macro read
     - +541.4 ps
     - +541.4 ps
     - ``u_mean.u_ram.u_macro/rd_out[38]``
     - ``u_mean.ring_data_q[38]``
     - memory read fakeram_256x64 240, AO32x1_L 35, wire 19, skew -10 ps
   * - stream in
     - +377.6 ps
     - +377.6 ps
     - ``s_axis_tdata[42]``
     - ``g_lane[1].u_lane.in_sample[10]``
     - input delay 523, BUFx2_L 49, AND2x2_L 45 ps
   * - stream out
     - +304.6 ps
     - +304.6 ps
     - ``valid_q``
     - ``m_axis_tvalid``
     - output delay 356, clock to output SDFHx1_L 96, INVx2_L 52 ps
   * - alarms
     - +173.8 ps
     - +173.8 ps
     - ``g_lane[2].u_lane.u_alarm.alarm_overpower``
     - ``alarm_overpower[2]``
     - output delay 444, clock to output SDFHx2_L 111, INVx1_L x3 62 ps
   * - APB in
     - +1,244.9 ps
     - +1,244.9 ps
     - ``apb_paddr[2]``
     - ``u_report.u_apb.low_item_q[6]``
     - input delay 2210, HB4xp67_L x9 732, INVx4_L x2 100 ps
   * - APB out
     - +2,345.8 ps
     - +2,345.8 ps
     - ``u_report.u_apb.prdata_q[18]``
     - ``apb_prdata[18]``
     - output delay 2000, HB4xp67_L x3 277, clock to output SDFHx1_L 88, skew +6 ps
   * - reset ports
     - +185.3 ps
     - +185.3 ps
     - ``rst_n``
     - ``u_core_reset.u_sync.stage1_q``
     - input delay 656, setup time 24, BUFx2_L 20 ps
   * - APB side
     - +3,559.1 ps
     - +3,559.1 ps
     - ``u_apb_reset.reset_q``
     - ``u_report.u_apb.prdata_q[3]``
     - HB4xp67_L x4 384, HB3xp67_L x3 193, HB1xp67_L x3 121, skew -14 ps
   * - clock gate enables
     - +298.2 ps
     - +298.2 ps
     - ``u_core_reset.reset_q``
     - ``g_lane[2].u_lane.u_gate.u_icg/ENA``
     - BUFx4_L 65, setup time 56, INVx2_L 55, skew -142 ps
   * - clk to pclk
     - +106.9 ps
     - +106.9 ps
     - ``u_report.u_core.error_q``
     - ``u_report.u_apb.prdata_q[3]``
     - HB4xp67_L x3 249, OR4x1_L x2 84, clock to output SDFHx4_SL 54 ps
   * - pclk to clk
     - +670.8 ps
     - +670.8 ps
     - ``u_report.u_apb.access_write_q``
     - ``u_report.u_core.write_q``
     - clock to output SDFHx2_L 93, INVx1_L 42, OA21x2_L 31 ps
   * - scan links
     - +260.7 ps
     - +260.7 ps
     - ``scan_in[3]``
     - ``g_lane[0].u_lane.multiplier_i[14]/SI``
     - input delay 656, HB4xp67_L 77, BUFx2_L 27 ps
   * - whole mode
     - +29.9 ps
     - +29.9 ps
     - ``g_lane[1].u_lane.multiplier_amplitude[2]``
     - ``g_lane[1].u_lane.u_gain.g_component[1].product[19]``
     - FAx1_L x7 300, clock to output SDFHx4_SL 55, OR2x4_SL 52, skew -11 ps

The gain multiplier of lane 1 sets the block's worst setup path, seven full
adders from the amplitude register into the product, as in the sign-off. The
other lane units, the smoother loop among them, have 39.7 to 53.9 ps. A memory
read takes 240 ps with its derate, which leaves the histogram's
read-modify-write 143.4 ps and every other memory path more. The tightest
bound among the crossings is the core error bit into the APB read data
(+106.9 ps of the 889 ps). Three HB4 cells on it take 249 ps. They stand
ahead of the read-data register for the pclk paths into it, which carry the
150 ps hold uncertainty of pclk.

Hold at FF, ``func``
--------------------

.. list-table::
   :header-rows: 1

   * - class
     - signoff-03
     - signoff-04
     - start
     - end
     - what sets it
   * - peak
     - +13.6 ps
     - +13.6 ps
     - ``g_lane[0].u_lane.u_peak.estimate_delay[21]``
     - ``g_lane[0].u_lane.u_peak.peak[21]``
     - clock to output SDFHx1_L 32, NOR2x1_L 7, hold time 6, skew +10 ps
   * - log2
     - +18.4 ps
     - +18.4 ps
     - ``g_lane[0].u_lane.u_log_peak.exponent[2]``
     - ``g_lane[0].u_lane.u_log_peak.table_exponent[2]``
     - clock to output SDFHx1_L 32, NOR2x1_L 11, hold time 5, skew +10 ps
   * - target
     - +33.2 ps
     - +33.2 ps
     - ``g_lane[2].u_lane.limit[0]``
     - ``g_lane[2].u_lane.u_target.target[0]``
     - clock to output SDFHx1_L 37, FAx1_L 9, INVx1_L 9, skew +14 ps
   * - look-ahead minimum
     - +28.4 ps
     - +28.4 ps
     - ``g_lane[1].u_lane.u_lookahead_min.phase[0]``
     - ``g_lane[1].u_lane.u_lookahead_min.phase[0]``
     - clock to output SDFHx1_SL 29, AO21x1_L 15, hold time 5 ps
   * - smoother loop
     - +38.9 ps
     - +38.9 ps
     - ``g_lane[1].u_lane.u_smoother.gain[6]``
     - ``g_lane[1].u_lane.u_smoother.gain[6]``
     - clock to output SDFHx1_SL 34, AND2x2_L 12, FAx1_L 8 ps
   * - antilog
     - +20.5 ps
     - +20.5 ps
     - ``g_lane[3].u_lane.u_antilog.octave[2]``
     - ``g_lane[3].u_lane.u_antilog.shift[2]``
     - clock to output SDFHx1_L 33, NOR2x1_L 8, hold time 6, skew +5 ps
   * - gain multiply
     - +12.2 ps
     - +12.2 ps
     - ``g_lane[2].u_lane.u_gain.result[0][11]``
     - ``g_lane[2].u_lane.out_data[11]``
     - clock to output SDFHx1_L 35, hold time 6, OAI22x1_L 5, skew +13 ps
   * - delay line write
     - +10.9 ps
     - +10.9 ps
     - ``g_lane[1].u_lane.u_delay.previous_sample[12]``
     - ``g_lane[1].u_lane.u_delay.u_ram.g_macro.u_macro/wdata_in[12]``
     - hold time 50, HB3xp67_L 40, clock to output SDFHx1_L 29, skew +5 ps
   * - delay line read address
     - +17.3 ps
     - +17.3 ps
     - ``g_lane[3].u_lane.u_delay.write_position[6]``
     - ``g_lane[3].u_lane.u_delay.u_ram.g_macro.u_macro/raddr_in[5]``
     - hold time 50, clock to output SDFHx1_L 30, FAx1_L 24, skew +7 ps
   * - delay line read
     - +193.2 ps
     - +193.2 ps
     - ``g_lane[2].u_lane.u_delay.u_ram.g_macro.u_macro/rdata_out[19]``
     - ``g_lane[2].u_lane.multiplier_q[3]``
     - memory read fakeregfile_64x64 196, AO32x1_L 13, hold time 6 ps
   * - histogram read-modify-write
     - +187.8 ps
     - +187.8 ps
     - ``g_lane[2].u_lane.u_hist.u_ram.g_macro.u_macro/rdata_out[0]``
     - ``g_lane[2].u_lane.u_hist.u_ram.g_macro.u_macro/wdata_in[0]``
     - memory read fakeregfile_128x64 196, hold time 50, AO22x1_L 23 ps
   * - histogram forwarding
     - +19.5 ps
     - +19.5 ps
     - ``g_lane[0].u_lane.u_hist.written_count[25]``
     - ``g_lane[0].u_lane.u_hist.u_ram.g_macro.u_macro/wdata_in[25]``
     - hold time 50, AO32x1_L x2 42, clock to output SDFHx1_L 31, skew +19 ps
   * - histogram macro inputs
     - +15.6 ps
     - +15.6 ps
     - ``u_report.u_core.write_data_q[22]``
     - ``g_lane[2].u_lane.u_hist.u_ram.g_macro.u_macro/wdata_in[22]``
     - hold time 50, clock to output SDFHx1_L 32, AO32x1_L 25, skew +16 ps
   * - mean unit macro inputs
     - +18.8 ps
     - +18.8 ps
     - ``u_mean.write_lane_q[0]``
     - ``u_mean.u_ram.u_macro/wd_in[3]``
     - hold time 50, clock to output SDFHx1_L 39, OA331x1_L 21 ps
   * - mean unit macro read
     - +191.6 ps
     - +191.6 ps
     - ``u_mean.u_ram.u_macro/rd_out[33]``
     - ``u_mean.old_sum_q[33]``
     - memory read fakeram_256x64 196, AO32x1_L 14, wire 10, skew +13 ps
   * - stream in
     - +5.4 ps
     - +5.4 ps
     - ``s_axis_tdata[39]``
     - ``g_lane[1].u_lane.in_sample[7]``
     - input delay 110, AND2x2_L 18, BUFx2_L 14 ps
   * - stream out
     - +37.7 ps
     - +37.7 ps
     - ``g_lane[3].u_lane.out_data[31]``
     - ``m_axis_tdata[127]``
     - clock to output SDFHx1_L 32, BUFx2_L 13, INVx1_L 6 ps
   * - alarms
     - +71.9 ps
     - +71.9 ps
     - ``g_lane[3].u_lane.u_alarm.alarm_gain``
     - ``alarm_gain[3]``
     - clock to output SDFHx2_L 45, BUFx2_L 22, INVx1_L 10 ps
   * - APB in
     - +14.1 ps
     - +14.1 ps
     - ``apb_pstrb[3]``
     - ``u_report.u_apb.g_lane[2].g_win_len[3].u_gate.u_icg/ENA``
     - input delay 112, HB4xp67_L x3 110, BUFx2_L 18 ps
   * - APB out
     - +29.7 ps
     - +29.7 ps
     - ``u_report.u_apb.prdata_q[26]``
     - ``apb_prdata[26]``
     - HB4xp67_L x2 61, clock to output SDFHx1_L 41, HB3xp67_L 38 ps
   * - APB side
     - +9.8 ps
     - +9.8 ps
     - ``u_apb_reset.u_sync.stage1_q``
     - ``u_apb_reset.u_sync.stage2_q``
     - HB4xp67_L x3 91, clock to output SDFHx1_L 32, HB3xp67_L 23 ps
   * - clock gate enables
     - +14.1 ps
     - +14.1 ps
     - ``apb_pstrb[3]``
     - ``u_report.u_apb.g_lane[2].g_win_len[3].u_gate.u_icg/ENA``
     - input delay 112, HB4xp67_L x3 110, BUFx2_L 18 ps
   * - scan links
     - +5.6 ps
     - +5.6 ps
     - ``u_mean.u_log2.coarse[14]``
     - ``u_mean.u_log2.coarse[12]/SI``
     - clock to output SDFHx1_L 31, hold time 6, wire 0, skew +10 ps
   * - whole mode
     - +5.4 ps
     - +5.4 ps
     - ``s_axis_tdata[39]``
     - ``g_lane[1].u_lane.in_sample[7]``
     - input delay 110, AND2x2_L 18, BUFx2_L 14 ps

The stream input sets the worst hold path, as in the sign-off, with the port
counted from the mean arrival and its register clocked 18 ps later. Scan links
follow at +5.6 ps. The memory inputs need 50 ps of hold each, which the hold
cells on the delay line and histogram inputs cover with 10 to 20 ps to spare.

Setup at SS, ``shift``
----------------------

.. list-table::
   :header-rows: 1

   * - class
     - signoff-03
     - signoff-04
     - start
     - end
     - what sets it
   * - chains within clk
     - +9,717.8 ps
     - +9,717.8 ps
     - ``g_lane[0].u_lane.multiplier_q[10]``
     - ``g_lane[1].u_lane.u_peak.g_component[0].tap[0][12]/SI``
     - INVx2_SL x2 81, clock to output SDFHx2_SL 67, HB2xp67_L 56, skew -26 ps
   * - chains within pclk
     - +9,558.0 ps
     - +9,558.0 ps
     - ``u_report.u_apb.high_word_q[8]``
     - ``u_report.u_apb.high_word_q[9]/SI``
     - HB4xp67_L x3 253, HB3xp67_L 71, clock to output SDFHx1_L 64, skew -10 ps
   * - into lockup latches
     - +4,537.6 ps
     - +4,537.6 ps
     - ``u_report.u_core_reset_sync.stage2_q``
     - ``scan_lockup_3_1``
     - HB4xp67_L x3 260, clock to output SDFHx1_L 94, HB2xp67_L 70, skew -9 ps
   * - out of lockup latches
     - +4,808.9 ps
     - +4,808.9 ps
     - ``scan_lockup_4_3``
     - ``g_lane[3].u_lane.multiplier_q[13]/SI``
     - clock to output DLLx2_L 82, setup time 28, wire 14, skew -40 ps
   * - scan_in ports
     - +6,815.7 ps
     - +6,815.7 ps
     - ``scan_in[3]``
     - ``g_lane[0].u_lane.multiplier_i[14]/SI``
     - input delay 3212, HB4xp67_L 77, BUFx2_L 26 ps
   * - scan_out ports
     - +6,806.6 ps
     - +6,806.6 ps
     - ``g_lane[0].u_lane.u_gain.g_component[0].product[21]``
     - ``scan_out[5]``
     - output delay 3000, clock to output SDFHx1_L 103, BUFx2_L x2 68, skew +6 ps
   * - whole mode
     - +4,537.6 ps
     - +4,537.6 ps
     - ``u_report.u_core_reset_sync.stage2_q``
     - ``scan_lockup_3_1``
     - HB4xp67_L x3 260, clock to output SDFHx1_L 94, HB2xp67_L 70, skew -9 ps

Hold at FF, ``shift``
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - signoff-03
     - signoff-04
     - start
     - end
     - what sets it
   * - chains within clk
     - +5.6 ps
     - +5.6 ps
     - ``u_mean.u_log2.coarse[14]``
     - ``u_mean.u_log2.coarse[12]/SI``
     - clock to output SDFHx1_L 31, hold time 6, wire 0, skew +10 ps
   * - chains within pclk
     - +6.0 ps
     - +6.0 ps
     - ``u_report.u_apb.lookahead_q[24]``
     - ``u_report.u_apb.scale_q[36]/SI``
     - clock to output SDFHx1_L 32, hold time 5, wire 0, skew +12 ps
   * - into lockup latches
     - +19.8 ps
     - +19.8 ps
     - ``g_lane[3].u_lane.u_peak.g_component[1].tap[0][9]``
     - ``scan_lockup_3_0``
     - clock to output SDFHx1_SL 30, wire 0, hold time 0 ps
   * - out of lockup latches
     - +4,992.2 ps
     - +4,992.2 ps
     - ``scan_lockup_5_4``
     - ``u_report.u_apb.gain_thresh_q[0]/SI``
     - clock to output DLLx3_SL 27, hold time 5, wire 2, skew +22 ps
   * - scan_in ports
     - +9.6 ps
     - +9.6 ps
     - ``scan_in[2]``
     - ``g_lane[1].u_lane.u_hist.bin_valid[66]/SI``
     - input delay 110, HB4xp67_L 34, BUFx2_L 10 ps
   * - scan_out ports
     - +44.9 ps
     - +44.9 ps
     - ``g_lane[0].u_lane.u_delay.previous_sample[6]``
     - ``scan_out[2]``
     - clock to output SDFHx1_L 31, BUFx2_L x2 25, wire 1 ps
   * - whole mode
     - +5.4 ps
     - +5.4 ps
     - ``s_axis_tdata[39]``
     - ``g_lane[1].u_lane.in_sample[7]``
     - input delay 110, AND2x2_L 18, BUFx2_L 14 ps

The worst ``shift`` setup path ends at lockup latch ``scan_lockup_3_1``,
which is checked against its opening edge, half a scan period after the
launch. The chains hold with +5.6 ps in the clk tree and +6.0 ps in the pclk
tree, close to the hold repair's 5 ps margin, and the lockup latches with
+19.8 ps and more.

Hold cells
----------

The hold repair names each buffer that it inserts ``hold<N>``. The final DEF
holds 5,076 such instances, all HB delay cells or BUFx2 and BUFx4, which the
stage logs confirm (5,081 inserted from placement repair to global routing,
five of them taken out again by the buffer removal of the global routing
stage). The HB cells are
freed for ``repair_timing -hold`` alone (``flow(hold_cells)`` in
``flow/settings.tcl``), and 24 port buffers (``input<N>``, ``output<N>``)
were turned into HB cells by that repair. Each cell is placed by the worst
hold path through it, in ``func`` where one exists and otherwise in
``shift``. The 136 cells on no ``func`` hold path sit on pclk scan links and
on the clk and pclk crossings, whose hold checks exist in ``shift`` only.

.. list-table::
   :header-rows: 1

   * - place
     - launching and capturing clock
     - cells
     - area
   * - report unit
     - pclk to pclk
     - 588
     - 53.26 um2
   * - report unit
     - clk to clk
     - 218
     - 12.71 um2
   * - report unit
     - pclk to clk, clk to pclk
     - 4
     - 0.24 um2
   * - scan links
     - clk to clk
     - 2,572
     - 152.77 um2
   * - scan links
     - pclk to pclk
     - 151
     - 9.49 um2
   * - memory inputs
     - clk to clk
     - 532
     - 39.56 um2
   * - ports
     - pclk to pclk
     - 729
     - 66.04 um2
   * - ports
     - clk to clk
     - 96
     - 7.89 um2
   * - elsewhere
     - clk to clk
     - 172
     - 10.04 um2
   * - elsewhere
     - pclk to pclk
     - 14
     - 1.30 um2
   * - all inserted cells
     - clk to clk 3,590, pclk to pclk 1,482, crossings 4
     - 5,076
     - 353.28 um2
   * - port buffers turned into HB cells
     - pclk to pclk
     - 24
     - 1.66 um2

The inserted cells are 8.4% of the 60,206 placed cells and 4.0% of the
8,859 um2 of cell area. By master they are 3,385 HB1xp67 (197.35 um2), 908
HB4xp67 (92.71 um2), 358 HB2xp67 (26.10 um2), 343 HB3xp67 (30.01 um2), 43
BUFx2 and 39 BUFx4 (7.11 um2). Scan links take more than half of them, and
the APB ports and the report unit's pclk registers most of the rest, against
the 150 ps hold uncertainty of pclk.

The smoother slack of ``make smoother-slack``
---------------------------------------------

Before commit fe52b0c, ``make smoother-slack`` reported +83.1 ps at SS for
the same loop (lane 2, ``gain[3]`` to ``gain[13]``), where this record has
+47.5 ps. Its session (``scripts/clock_tree.tcl``) extracted the routed wires
but never read the extraction back, so its timer saw no wire load at all
(``report_net`` gave 0.00 fF of wire on a net of the loop). The session now
writes and reads back its extraction and stops when nets stay unannotated.
On the signoff-04 layout it reports +40.0 ps at SS and +386.2 ps at FF. The
remaining 7.5 ps against this record come from the two extractions: the
router's rules give 56.9 pF of net capacitance on the block, the sign-off's
51.2 pF.

What was not checked
--------------------

Only SS setup and FF hold were timed here. The TT corner, hold at SS, setup at
FF and the structure of the crossings were left to the sign-off. ``scan_en``
is a constant in both modes, so its buffer tree to the SE pins and the change
between shift and capture are not timed anywhere, here or in the sign-off.
Each class gives its worst path only. The D-pin paths of ``shift`` appear in
its ``whole mode`` row alone. Crosstalk was not analysed. Paths through the
memories rest on their typical-only views with the 10% derate, so they are
estimates. The router's own timer was not used for the figures, for the
reasons given above.

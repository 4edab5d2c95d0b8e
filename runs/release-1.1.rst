release-1.1: the release sign-off with the views proven in a chip-level trial
=============================================================================

Release 1.1 is commit 0986b07. It was cloned beside the working checkout, so
that the lock check compared the limits, with ``build/`` linked to an empty
cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-1.1

which now runs the chip-level trial and its failing case after the sign-off
command, then the project's own checks, the power report and the flat timing
of the trial. The run took 54 min 19 s of wall time, the sign-off command 20.5
minutes of it at ``-j 8``. It ended in SIGNOFF PASS at the release bars, and
the views were rebuilt equal to the committed ones. The trial and its
failing case passed, every own check passed and failed on its bad input
(18 of 18), the view check passed 11 of 11, the power report passed, and
the trial's flat timing agreed with the models within 2.9 ps. The clone was
unchanged at the end, since ``make signoff`` writes under ``build/`` alone.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.03041 ns, g_lane[3].u_lane.in_sample[19] to ...u_peak.g_component[1].half[13]
         hold/func/FF  0.005993 ns, ...u_lookahead_min.group_min[12][6] to g_lane[0].u_lane.u_alarm.gain_count[7]/SI
         hold/shift/FF 0.005427 ns, u_report.u_apb.high_word_q[11] to u_report.u_apb.win_len_q[108]/SI
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.022086 ns (at most 0.04445); slew/func/TT 41.217 ps (at most 60)
   PASS  ir           drop/VDD 0.69343 %, drop/VSS 0.74986 % (at most 2)
   PASS  mutants      2 of 2 items passed (100% of all, 90% of control)
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   trial: router check: 0 violations, 0 wiring faults; supply: 108 of 108 instance supply ports joined to a pad
   trial: PASS, tables in build/trial/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge
   scan-enable: PASS SS setup +6468.1 ps, hold +125.0 ps; TT setup +6592.1 ps, hold +104.0 ps; FF setup +6668.3 ps, hold +74.7 ps
   smoother-slack: PASS setup slack SS +33.7 ps, FF +384.2 ps
   port-skew: PASS worst 26.0 ps from the mean arrival, at most 30 ps
   check-views: PASS 11 of 11 views and corners pass
   own-checks: 18 passed, 0 failed
   power-report: release-1.1: 107.9 mW at TT over the workload's stream window 1,030.8 to 20,188.7 ns (74.2 mW in the macros), 24.0 pJ per sample
   trial-flat: ss  func  1412  -2.9  u_txpm_2/m_axis_tvalid  -2.5  u_txpm_2/s_axis_tdata[31]
   trial-flat: ff  func  1412  -2.3  u_txpm_3/m_axis_tvalid  -1.9  u_txpm_3/s_axis_tdata[31]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt

The synthesized netlist is the one of release 1.0 (SHA-256 854b7562...), and
the final DEF equals that of the working checkout's build of the same files
(6d3b644b...), so the layout is the one of the record run below and of
``trial-01``.

Changes since release 1.0
-------------------------

The layout changed in three places, each found by a check that this release
added, and the whole sign-off followed.

- The ``scan_en`` tree. Timing repair after the clock tree saw no path on
  ``scan_en``, which both modes hold constant, and had stripped its tree to a
  chain of sixteen leaf buffers (1.8 ns at SS). The tree's nets and buffers
  are now held through repair. Timed in shift with ``scan_en`` released, the
  kept tree's root net then broke the slew limit (535 ps at SS against
  320 ps), because one BUFx4 drove 42 branch buffers and 82 clock-gate
  enables, so the stitch now builds the tree in levels under BUFx12f trunks,
  with the clock gates' enables in the leaves (``make scan-enable``).
- The clock nets that feed a memory's clock buffer. On the layout with the
  new ``scan_en`` tree the own clock-tree check failed at TT (66.7 ps at
  ``clkbuf_leaf_4_clk/A`` against 60 ps): one BUFx4f drove eleven leaf
  buffers and a memory's BUFx12f, which the tree builder had not counted.
  Each such net's driver now has the memory buffer's size.
- Four clock buffers carry fixed names, ``clk_reference``,
  ``clk_shift_reference``, ``pclk_reference`` and ``pclk_shift_reference``,
  for the hand-off SDC's budgets. The final stage chooses them from two
  sessions of the open timer.

The recorded figures were renewed before this run by a sign-off run of its
own with ``--record`` (SIGNOFF PASS, 29 passed) on the same layout in a fresh
clone of commit 91cf2e8, because a release run may not record; every figure
moved by under 0.6%. This run's record check then held all 18 figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0 (daf625b)
     - release-1.1 (0986b07)
   * - setup slack, func at SS
     - +29.9 ps
     - +30.4 ps
   * - hold slack at FF (func, shift)
     - +5.4 ps, +5.4 ps
     - +6.0 ps, +5.4 ps
   * - stream-input hold at FF, block alone
     - +5.4 ps
     - +7.0 ps (the block's own constraints, open timer)
   * - port-register skew, sign-off at SS
     - 
     - 22.1 ps
   * - clock slew at TT, sign-off
     - 35.0 ps
     - 41.2 ps
   * - cells placed, cell area
     - 60,206, 8,859 um2
     - 60,208, 8,875 um2
   * - wire length
     - 320,487 um
     - 321,526 um
   * - static drop VDD, VSS
     - 0.69%, 0.75%
     - 0.69%, 0.75%
   * - power at TT over the stream window
     - 107.8 mW
     - 107.9 mW
   * - smoother slack at SS, FF
     - +40.0 ps, +386.2 ps
     - +33.7 ps, +384.2 ps
   * - SLVT share
     - 10.5%
     - 12.0%
   * - ``scan_en`` tree in shift, SS
     - not timed (a chain of 16 buffers)
     - setup +6,468 ps, hold +125 ps, slew 173 ps
   * - view check
     - 9 of 9
     - 11 of 11
   * - chip-level trial
     - none
     - four instances routed clean, every budget met, flat within 2.9 ps

DRC windows
-----------

The DRC deck judged 44 of the die's 216 windows, the same sample as every
run without a seed. The windows judged on the layout of release 1.0
(``runs/drc-01.rst``) do not carry over to the new layout. Six draws with
``--only drc --seed 1`` to ``--seed 6`` on the same build all passed, so 156
of the 216 windows have been judged and passed on this layout, and these 60
have not (column.row, as ``make drc-windows`` lists them):

.. code-block:: text

   0.8 1.3 1.10 1.11 2.0 2.2 2.3 2.5 2.6 2.9 2.11 3.0 3.1 3.2 3.5 3.9 3.10 3.11
   4.1 4.8 5.0 5.1 5.2 5.5 5.11 6.0 6.1 6.5 6.10 6.11 7.2 7.9 7.10 7.11 8.0 8.3
   8.11 9.0 9.1 9.2 9.9 10.2 10.3 10.11 11.0 11.6 11.11 12.3 12.7 12.8 12.9
   12.10 12.11 13.7 13.10 13.11 14.9 14.10 16.7 17.0

Views and trial
---------------

The LEF keeps its obstructions over the whole die, because the trial's router
reached every pin so and left 3,833 violations when each pin's obstruction
was cut back by the spacing (``runs/trial-01.rst``); the implant layers are
gone. The Liberty models have ``scan_en``'s arcs, and the hand-off SDC holds
no name made by synthesis.

.. code-block:: text

   check-views: lef PASS 374 signal pins, obstructions on 9 layers, 0 openings, 2075767 routed shapes checked, 0 faults
   check-views: lib ss PASS 740 slacks compared, worst setup difference -2.01 ps, worst hold difference -1.60 ps, tolerance 4.0 ps, every signal pin with its arcs
   check-views: lib ff PASS 740 slacks compared, worst setup difference -2.59 ps, worst hold difference -2.38 ps, tolerance 4.0 ps
   check-views: lib ss scan PASS scan_en setup 6688.81 ps flat 6687.58 ps, scan_en hold -60.49 ps flat -60.47 ps
   check-views: sdc func PASS 2630 names none of them made by synthesis, worst -1.63 ps setup, +1.38 ps hold at ss, tolerance 2.0 ps
   check-views: sdc shift PASS worst +1.31 ps setup at ss, -1.93 ps hold at ff, tolerance 2.0 ps (3.0 ps on a shift reference)

Not checked
-----------

The memories are abstract, typical-only views, so their paths, power and
drop are estimates. The hand-off SDC's budgets agree with the block's own
within 2 ps (3 ps on a shift reference), not the 1 ps that was aimed at.

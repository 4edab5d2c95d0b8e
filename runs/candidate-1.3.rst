candidate-1.3: the first release build of 1.3, with two own checks open
=======================================================================

This run was the first release build of 1.3, on commit 022d8b9, and was
recorded as ``release-1.3`` until two of its own checks were closed or
attempted again on a new layout (``runs/signoff-07.rst``). Release 1.3 is now
the later build that ``runs/release-1.3.rst`` records. The commit was cloned beside the working checkout, so
that the lock check compared the locked limits, testbench and model, with
``build/`` linked to an empty cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-1.3

The sign-off command ended in SIGNOFF PASS at the release bars after about 25
minutes at ``-j 8``, with every recorded figure within 2% of the record that
run ``signoff-06`` renewed. The views were rebuilt equal to the committed ones,
and the trial and its failing case passed. ``make own-checks`` then passed
20 of its 23 checks and cases and failed 3 (the two below and the view
check's case, which asks for its planted faults alone), so ``make signoff``
stopped before the power report and the trial's flat timing. Both were run
after it in the same clone (``make power-report POWER_RUN=release-1.3`` and
``make trial-flat``), and passed. The whole ``make signoff`` took 47 min 55 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=8805.8 wire_length_um=3.1523e+05 power_mw=107.46 period_ns=0.889 setup_slack_ns=0.042409 hold_slack_ns=0.005205 ...
   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   trial: router check: 0 violations, 0 wiring faults; supply: 108 of 108 instance supply ports joined to a pad
   trial: PASS, tables in build/trial/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge
   scan-shift: PASS 8 chains, lengths 1319 1319 1320 1319 1319 1320 1319 1320, on 6_final.v
   port-skew: PASS worst 15.4 ps from the mean arrival, at most 30 ps
   smoother-slack: PASS setup slack SS +38.5 ps, FF +391.9 ps
   check-views: FAIL 10 of 11 views and corners pass
   check-floorplan-final: FAIL
   hold-census: PASS 1303 cells, limit 2482
   spare-cells: PASS 104 banks, 2.11% of the standard-cell area, worst reach 18.0 um (tiehi), revision 0x01
   own-checks: 20 passed, 3 failed
   power-report: release-1.3: 107.5 mW at TT over the workload's stream window 1,030.8 to 20,188.7 ns (74.2 mW in the macros), 23.9 pJ per sample
   power-report: standard cells without spares 8,619.56 um2 (limit 8,690)
   power-report: standard cells with spares 33.272 mW (limit 33.65)
   trial-flat: ss  func  1412  -1.6  u_txpm_2/m_axis_tdata[85]  -1.0  u_txpm_2/s_axis_tdata[42]
   trial-flat: ff  func  1412  -1.3  u_txpm_3/m_axis_tvalid  -1.0  u_txpm_3/s_axis_tdata[60]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt

The synthesized netlist (SHA-256 4d2499a2...) and the final DEF (SHA-256
b152d13d...) equal those of run ``signoff-06`` in the working checkout, so the
layout is the one that ``runs/spare-01.rst`` records as layout d.

Two own checks failed on this layout and stood in ``tb/pending``, so this
build was signed off by the sign-off command but missed two of the project's own
targets:

- ``check-floorplan-final``: histogram 2 faces its pins east while its logic
  lies 12.0 um west of its middle, over the 10.2 um allowed. A second trial
  placement in the floorplan stage, with the banks in place, still put that
  logic 11.7 um east of the middle, so the floorplan's trial does not foresee
  the placement that the flow makes, with or without the banks.
- ``check-views``: the shift hand-off SDC counts the 88 ``pclk`` ports from
  ``pclk_shift_reference``, 4.96 ps from the register at the mean arrival,
  over the 3 ps allowed. The mean register stands behind the report unit's
  clock gate, whose path carries more derated cells, so its late arrival at
  SS is 34.1 ps after its early one, and no buffer ahead of every gate spreads
  as far (the latest reaches 204.2 ps against the register's 209.1 ps). A
  reference for the late edge alone therefore does not exist either. The
  ``func`` SDC, the Liberty models, the netlists, the SPEF and the GDS pass.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - candidate-1.3
   * - spare cells
     - none
     - 104 banks, 1,780 cells, 186.22 um2 (2.11%), worst reach 18.0 um
   * - revision field
     - a constant in the read multiplexer
     - eight tie-cell pairs, read 0x01
   * - standard-cell area, with the spares
     - 8,604.07 um2
     - 8,805.78 um2
   * - standard-cell area, without the spares
     - 8,604.07 um2
     - 8,619.56 um2 (limit 8,690)
   * - standard-cell power at TT, workload stream window
     - 33.316 mW
     - 33.272 mW with the spares (limit 33.65), 0.002 mW of it in the spares
   * - setup at SS
     - +36.1 ps
     - +42.4 ps
   * - hold at FF, func and shift
     - +3.2 ps
     - +5.2 ps (target +5.0)
   * - hold census
     - 1,258 cells, 119.94 um2
     - 1,303 cells, 121.97 um2 (limit 2,482)
   * - SLVT share
     - 12.1% of 55,837 cells
     - 13.7% of 58,108 cells
   * - static drop, VDD and VSS
     - 0.69%, 0.75%
     - 0.69%, 0.75%
   * - routed wire
     - 311.8 mm
     - 315.2 mm
   * - DRC windows judged on the layout
     - 155 of 216 (release run and six draws)
     - 187 of 216 (release run and 16 draws)

DRC windows
-----------

The deck judges 44 of the die's 216 windows (18 columns by 12 rows, 9.65 um)
in each run, drawn by the signal wire that each holds. After the release run,
and never beside a sign-off run, the DRC check ran alone with seeds 1 to 16,
two at a time, each with its own output folder
(``signoff run signoff/txpm.toml --only drc --seed N --out ...``), in the
release clone. Every draw passed. The draws stopped at 16, because no two
successive draws added nothing (seed 15 added none, seed 16 two).
``make drc-windows`` with the sixteen folders names the windows.

.. list-table::
   :header-rows: 1

   * - runs
     - windows judged
   * - release run
     - 44
   * - seeds 1 to 4
     - 77, 106, 120, 136
   * - seeds 5 to 8
     - 144, 155, 160, 165
   * - seeds 9 to 12
     - 167, 172, 174, 177
   * - seeds 13 to 16
     - 180, 185, 185, 187

187 of the 216 windows were judged and passed on this layout, and 29 never
were, 18 of them at least half over a memory. The windows never judged, as
column.row from the die's lower left corner, with the share of each over a
memory:

2.3 13%, 2.9 23%, 3.0 57%, 3.1 64%, 3.9 64%, 3.10 64%, 3.11 57%, 4.8 0%, 5.0
77%, 5.1 87%, 5.8 51%, 5.11 77%, 6.0 0%, 6.11 0%, 7.2 59%, 7.10 59%, 8.0 24%,
9.2 28%, 9.9 28%, 10.3 1%, 10.11 52%, 11.6 0%, 12.3 0%, 12.8 96%, 12.9 96%,
12.10 96%, 12.11 85%, 13.10 77%, 13.11 68%.

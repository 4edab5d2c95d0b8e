release-1.3: the release sign-off with spare cells and a revision that metal can change
=======================================================================================

Release 1.3 is commit e96b033. It was cloned beside the working checkout, so
that the lock check compared the locked limits, testbench and model, with
``build/`` linked to an empty cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-1.3

The sign-off command ended in SIGNOFF PASS at the release bars, with every
recorded figure within 2% of the record that run ``signoff-07`` renewed, and
the views were rebuilt equal to the committed ones. The trial and its failing
case passed. ``make own-checks`` then passed 22 of its 23 checks and
cases and failed check-floorplan-final, so ``make signoff`` stopped before the
power report and the trial's flat timing. Both were run after it in the same
clone (``make power-report POWER_RUN=release-1.3`` and ``make trial-flat``),
and passed. ``make docs`` there renewed the layout picture, the power tables
and the trial picture that are committed.
The whole ``make signoff`` took 53 min 32 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=8809.7 wire_length_um=3.145e+05 power_mw=107.56 period_ns=0.889 setup_slack_ns=0.040701 hold_slack_ns=0.005486 ...
   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   trial: router check: 0 violations, 0 wiring faults; supply: 108 of 108 instance supply ports joined to a pad
   trial: PASS, tables in build/trial/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge
   scan-shift: PASS 8 chains, lengths 1319 1319 1320 1319 1319 1320 1319 1320, on 6_final.v
   port-skew: PASS worst 15.9 ps from the mean arrival, at most 30 ps
   smoother-slack: PASS setup slack SS +40.1 ps, FF +387.0 ps
   check-views: PASS 11 of 11 views and corners pass
   check-floorplan-final: FAIL
   hold-census: PASS 1323 cells, limit 2482
   spare-cells: PASS 104 banks, 2.11% of the standard-cell area, worst reach 18.0 um (tiehi), revision 0x01
   own-checks: 22 passed, 1 failed
   power-report: release-1.3: 107.6 mW at TT over the workload's stream window 1,030.8 to 20,188.7 ns (74.2 mW in the macros), 23.9 pJ per sample
   power-report: standard cells without spares 8,623.53 um2 (limit 8,690)
   power-report: standard cells with spares 33.374 mW (limit 33.65)
   trial-flat: ss  func  1412  -1.5  u_txpm_0/m_axis_tdata[67]  -0.9  u_txpm_0/s_axis_tdata[55]
   trial-flat: ff  func  1412  -1.0  u_txpm_0/m_axis_tvalid  -0.7  u_txpm_0/s_axis_tdata[51]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt

The synthesized netlist (SHA-256 4d2499a2...) and the final DEF (SHA-256
3817a05e...) equal those of run ``signoff-07`` in the working checkout, and
the netlist equals the first build's (run ``candidate-1.3``), whose layout
differed only from the clock-tree stage on (``runs/signoff-07.rst``).

One own check fails on this layout and stands in ``tb/pending``, so release
1.3 is signed off by the sign-off command but misses one of the project's own
targets. ``check-floorplan-final`` finds histogram 2 facing its pins east
while its logic lies 12.0 um west of its middle, over the 10.2 um allowed.
Four attempts on it are recorded in ``runs/signoff-07.rst``, the last of
which passed that check by 0.2 um but broke the port-register skew and
the clock slew at TT, and so was not taken.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - release-1.3
   * - spare cells
     - none
     - 104 banks, 1,780 cells, 186.22 um2 (2.11%), worst reach 18.0 um
   * - revision field
     - a constant in the read multiplexer
     - eight tie-cell pairs, read 0x01
   * - standard-cell area, with the spares
     - 8,604.07 um2
     - 8,809.75 um2
   * - standard-cell area, without the spares
     - 8,604.07 um2
     - 8,623.53 um2 (limit 8,690)
   * - standard-cell power at TT, workload stream window
     - 33.316 mW
     - 33.374 mW with the spares (limit 33.65), 0.002 mW of it in the spares
   * - setup at SS
     - +36.1 ps
     - +40.7 ps
   * - hold at FF, func and shift
     - +3.2 ps
     - +5.5 ps (target +5.0)
   * - hold census
     - 1,258 cells, 119.94 um2
     - 1,323 cells, 123.91 um2 (limit 2,482)
   * - SLVT share
     - 12.1% of 55,837 cells
     - 13.4% of 58,116 cells
   * - static drop, VDD and VSS
     - 0.69%, 0.75%
     - 0.69%, 0.75%
   * - routed wire
     - 311.8 mm
     - 314.5 mm
   * - DRC windows judged on the layout
     - 155 of 216 (release run and six draws)
     - 185 of 216 (release run and 16 draws)

DRC windows
-----------

The deck judges 44 of the die's 216 windows (18 columns by 12 rows, 9.65 um)
in each run, drawn by the signal wire that each holds. After the release run,
and never beside a sign-off run, the DRC check ran alone with seeds 1 to 16,
two at a time, each with its own output folder
(``signoff run signoff/txpm.toml --only drc --seed N --out ...``), in the
release clone. Every draw passed. The draws stopped at the limit of 16,
since no two successive draws had yet added no window (seeds 15 and 16
added 0 and 2).
``make drc-windows`` with the 16 folders names the windows.

.. list-table::
   :header-rows: 1

   * - runs
     - windows judged
   * - release run
     - 44
   * - seeds 1 to 4
     - 77, 106, 119, 135
   * - seeds 5 to 8
     - 142, 153, 158, 163
   * - seeds 9 to 12
     - 165, 170, 172, 175
   * - seeds 13 to 16
     - 178, 183, 183, 185

185 of the 216 windows were judged and passed on this layout, and 31 never
were, 20 of them at least half over a memory. The windows never judged, as
column.row from the die's lower left corner, with the share of each over a
memory:

2.3 13%, 2.9 23%, 3.0 57%, 3.1 64%, 3.9 64%, 3.10 64%, 3.11 57%, 4.8 0%, 5.0
77%, 5.1 87%, 5.8 51%, 5.11 77%, 6.0 0%, 6.11 0%, 7.2 59%, 7.9 59%, 7.10 59%,
8.0 24%, 9.2 28%, 9.9 28%, 10.3 1%, 10.10 59%, 10.11 52%, 11.6 0%, 12.3 0%,
12.8 96%, 12.9 96%, 12.10 96%, 12.11 85%, 13.10 77%, 13.11 68%.

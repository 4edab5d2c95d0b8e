release-2.2: the shift reference within the view check
=======================================================

Release 2.2 is commit 372142e. It was cloned beside the working checkout,
with ``build/`` linked to an empty cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-2.2

The sign-off command ended in SIGNOFF PASS at the release bars, with every
recorded figure within 2% of the record that run ``reference-01`` renewed,
and the views were rebuilt equal to the committed ones. The trial and its
case, every own check and failing case, the power report and the flat trial
passed, so ``make signoff`` ended with every step passed, after 65 min 11 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=8840.2 wire_length_um=3.2473e+05 power_mw=107.77 period_ns=0.889 setup_slack_ns=0.04244 hold_slack_ns=0.005821 ...
   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults

The synthesized netlist (SHA-256 7044ac05...) equals release 2.1's, and the
final DEF (SHA-256 9884590b...) equals that of run ``reference-01``, so every
figure of that record holds for this release. The final stage resized
``clkbuf_leaf_131_clk`` from BUFx8 to BUFx5 and named it
``clk_shift_reference``:

.. code-block:: text

   final: clk_reference is clkbuf_leaf_19__011213_ (gated), 0.60 ps from the register at the mean arrival
   final: clk_shift_reference is clkbuf_leaf_131_clk (ungated, BUFx8_ASAP7_75t_SL resized to BUFx5_ASAP7_75t_SL), 2.34 ps from the register at the mean arrival
   final: pclk_reference is clkbuf_leaf_27_pclk (ungated), 1.33 ps from the register at the mean arrival

Checks that the command reports not applicable, with the reason it prints:

.. list-table::
   :header-rows: 1

   * - check
     - reason printed
   * - frozen
     - the configuration freezes nothing
   * - antenna
     - the kit has no antenna rules
   * - levels
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - no [[fault]] is listed for this run

The project's own checks, the trial and the power report on the same layout:

.. code-block:: text

   trial: worst hold slack of the top, func at ff: 32.7 ps
   trial: PASS, tables in build/trial/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge
   scan-shift: PASS 8 chains, lengths 1319 1319 1320 1319 1319 1320 1319 1320, on 6_final.v
   reset-x: PASS 8 of 8 runs clean
   slvt-share: PASS SLVT 13.8% of 58156 cells (at most 35%)
   sidechain-depth: PASS side-chain depth of lanes 0 to 3: 20 20 20 20 steps (specification 20, 0 when no gain arrived)
   copy-order: PASS 15713 writes, 15713 loads, at most 4 wait states (0: 1279, 1: 2591, 2: 2653, 3: 2366, 4: 6824), latency 11779 to 13605 ps, 9 of 9 runs clean
   copy-order-case: PASS the check fails on the bad input
   port-skew: PASS worst 15.5 ps from the mean arrival, at most 30 ps
   clock-tree: PASS 4 of 4 checks pass on 6_final
   smoother-slack: PASS setup slack SS +32.3 ps, FF +384.8 ps
   check-views: sdc shift PASS ... at ss 742 slacks, worst -1.39 ps setup, -1.40 ps hold and ff 742 slacks, worst +2.04 ps setup, +0.97 ps hold, tolerance 2.0 ps (284 ports on a shift reference ahead of the gates 3.0 ps)
   check-views: PASS 11 of 11 views and corners pass
   check-views-case: PASS the check fails on the bad views
   check-floorplan-final: PASS
   lane-figures: PASS every lane's histogram and delay units nearer their own memories' pins (8 of 8)
   hold-census: PASS 1343 cells, limit 2482, no spare used
   spare-cells: PASS 104 banks, 2.11% of the standard-cell area, worst reach 17.1 um (xor2), 0 spares used, revision 0x02
   own-checks: 29 passed, 0 failed
   power-report: release-2.2: 107.8 mW at TT over the workload's stream window 1,385.5 to 20,543.5 ns (74.2 mW in the macros), 24.0 pJ per sample
   power-report: standard cells without spares 8,653.97 um2 (limit 8,690)
   power-report: standard cells with spares 33.574 mW (limit 33.65)
   trial-flat: ss  func  1412  -1.3  u_txpm_3/apb_prdata[17]  +0.9  u_txpm_3/apb_pwdata[17]
   trial-flat: ff  func  1412  -1.0  u_txpm_2/alarm_gain[2]  +0.7  u_txpm_0/apb_pwdata[20]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt
   signoff: every step passed

Against release 2.1, the figures that changed are the ``shift`` view's port
slacks, the Liberty models, the standard cells' area and power (8,653.97
um2 and 33.574 mW, against 8,654.03 um2 and 33.576 mW) and the trial's
worst hold at the top (+32.7 ps, against +33.0 ps). The trial's outside
delays used moved by at most 1.2 ps (stream in 142.1 ps, stream out
139.9 ps, APB in 890.7 ps at SS).
``runs/reference-01.rst`` gives the table.

DRC windows
-----------

The deck judges 44 of the die's 216 windows (18 columns by 12 rows, 9.65 um)
in each run, drawn by the signal wire that each holds. Seeds 1 to 16 ran in
the release clone after the release run's sign-off step, two at a time at
four threads, each with its own output folder (``signoff run
signoff/txpm.toml --only drc --seed N --out ...``). Every draw passed with 0
violations. ``scripts/drc_windows.py`` with the 17 folders names the windows.

.. list-table::
   :header-rows: 1

   * - runs
     - windows judged
   * - release run
     - 44
   * - seeds 1 to 4
     - 130
   * - seeds 5 to 8
     - 162
   * - seeds 9 to 12
     - 171
   * - seeds 13 to 16
     - 178

178 of the 216 windows were judged and passed on this layout, and 38 never
were, 23 of them at least half over a memory. The final stage's change lies
in windows 9.3, 9.4, 10.4, 11.4, 12.4 and 12.6 (column.row from the die's
lower left corner, from the DEF's changed shapes), and every one of them but
12.6 was judged. The windows never judged, with the share of each over a
memory:

0.6 0%, 0.7 0%, 2.0 20%, 2.3 13%, 2.9 23%, 3.0 57%, 3.1 64%, 3.9 64%, 3.10
64%, 3.11 57%, 4.8 0%, 5.0 77%, 5.1 87%, 5.11 77%, 8.0 0%, 8.2 0%, 9.2 87%,
9.9 87%, 9.10 87%, 9.11 77%, 10.1 86%, 10.2 86%, 10.3 1%, 10.10 86%, 10.11
76%, 11.0 1%, 11.6 0%, 12.6 0%, 14.8 89%, 14.9 89%, 14.10 89%, 15.8 85%, 15.9
85%, 15.10 85%, 15.11 75%, 17.0 0%, 17.8 0%, 17.9 0%.

Open
----

- The lanes' stream paths cross the row partner's memories
  (``tb/pending``).
- Unchanged from release 2.1: abstract, typical-only memories; a one-column
  trial; flat chip timing needs a timer that joins extractions at the pins;
  the census judges each added buffer alone.

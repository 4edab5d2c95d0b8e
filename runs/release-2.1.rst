release-2.1: the configuration copy repaired, on a new layout
==============================================================

Release 2.1 is commit 60f8e8d. It was cloned beside the working checkout,
with ``build/`` linked to an empty cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-2.1

The sign-off command ended in SIGNOFF PASS at the release bars, with every
recorded figure within 2% of the record that run ``copy-01`` renewed, and the
views were rebuilt equal to the committed ones. The trial and its case, the
power report and the flat trial passed. The own checks ended 27 passed and 2
failed, ``check-views`` and ``check-views-case``, so ``make signoff`` ended
with the own-checks step as its one failed step after 59 min 9 s.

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

The bench's ``lanes`` run, with its disable and enable written back to back,
passed on the RTL (``bench``) and on the synthesized and final netlists from
four start states each (``gatesim``). The synthesized netlist (SHA-256
7044ac05...) and the final DEF (SHA-256
497d6284...) equal those of run ``copy-01``, so every figure of that record
holds for this release.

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

   trial: worst hold slack of the top, func at ff: 33.0 ps
   trial: PASS, tables in build/trial/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge
   scan-shift: PASS 8 chains, lengths 1319 1319 1320 1319 1319 1320 1319 1320, on 6_final.v
   reset-x: PASS 8 of 8 runs clean
   slvt-share: PASS SLVT 13.8% of 58156 cells (at most 35%)
   sidechain-depth: PASS side-chain depth of lanes 0 to 3: 20 20 20 20 steps (specification 20, 0 when no gain arrived)
   copy-order: PASS 15713 writes, 15713 loads, at most 4 wait states (0: 1279, 1: 2591, 2: 2653, 3: 2366, 4: 6824), latency 11779 to 13605 ps, 9 of 9 runs clean
   port-skew: PASS worst 15.5 ps from the mean arrival, at most 30 ps
   clock-tree: PASS 4 of 4 checks pass on 6_final
   smoother-slack: PASS setup slack SS +32.3 ps, FF +384.8 ps
   check-views: sdc shift FAIL ... ff 742 slacks, worst -3.10 ps setup, +1.71 ps hold, tolerance 2.0 ps (284 ports on a shift reference ahead of the gates 3.0 ps)
   check-views: FAIL 10 of 11 views and corners pass
   check-floorplan-final: PASS
   lane-figures: PASS every lane's histogram and delay units nearer their own memories' pins (8 of 8)
   hold-census: PASS 1343 cells, limit 2482, no spare used
   spare-cells: PASS 104 banks, 2.11% of the standard-cell area, worst reach 17.1 um (xor2), 0 spares used, revision 0x02
   check-views-case: FAIL the check failed, but not on the planted faults alone
   own-checks: 27 passed, 2 failed
   power-report: release-2.1: 107.8 mW at TT over the workload's stream window 1,385.5 to 20,543.5 ns (74.2 mW in the macros), 24.0 pJ per sample
   power-report: standard cells without spares 8,654.03 um2 (limit 8,690)
   power-report: standard cells with spares 33.576 mW (limit 33.65)
   trial-flat: ss  func  1412  -1.3  u_txpm_3/apb_prdata[16]  +0.9  u_txpm_3/apb_pwdata[17]
   trial-flat: ff  func  1412  -1.0  u_txpm_2/alarm_gain[2]  -0.7  u_txpm_1/s_axis_tdata[69]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt
   signoff: failed steps: own-checks

``make docs`` and ``make spare-table`` in the same clone renewed the power
tables and the pictures, which are committed with this record; the
spare-cell tables came out unchanged.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS, func / shift
     - +35.5 / +4,574.2 ps
     - +42.4 / +4,577.1 ps
   * - hold at FF, func / shift
     - +6.5 / +6.5 ps
     - +5.8 / +6.0 ps
   * - smoother slack at SS / FF
     - +47.2 / +386.0 ps
     - +32.3 / +384.8 ps
   * - wire
     - 329,986 um
     - 324,730 um
   * - power on the workload at TT
     - 107.7 mW (74.2 mW memories)
     - 107.8 mW (74.2 mW memories)
   * - standard cells without spares
     - 8,652.73 um2
     - 8,654.03 um2
   * - standard cells with spares, power at TT
     - 33.463 mW
     - 33.576 mW
   * - census
     - 1,359
     - 1,343
   * - SLVT
     - 14.9% of 58,120
     - 13.8% of 58,156
   * - static drop VDD / VSS
     - 0.84 / 0.86%
     - 0.84 / 0.86%
   * - port-register skew, clock slew at TT
     - 16.7, 48.7 ps
     - 15.5, 49.5 ps
   * - mean clk insertion at SS / FF
     - 190.6 / 116.6 ps
     - 189.0 / 116.2 ps
   * - memory logic offsets, delay lines
     - +7.8, -12.3, -16.4, +6.1 um
     - +6.4, -12.9, -13.9, +5.4 um
   * - memory logic offsets, histograms, mean
     - +10.5, +13.7, +12.7, +11.5, -80.9 um
     - +11.6, +11.8, +11.5, +11.4, -83.9 um
   * - stream-path cells own / partner, lanes 0 to 3
     - 45.8/32.7, 26.5/63.5, 25.8/36.9, 26.9/33.8%
     - 64.4/33.9, 26.0/46.3, 26.0/38.4, 27.1/33.3%
   * - trial, worst hold of the top at FF
     - +24.0 ps
     - +33.0 ps
   * - mutants, all / control
     - 100 / 85% (survivors 92, 98, 107)
     - 100 / 90% (survivors 92, 107; 98 set aside by the check's rule)
   * - own checks
     - 27 of 27
     - 27 of 29 (``check-views`` and its case)

The hold margin at FF is 0.7 ps smaller, at an APB write-data input into the
register file (``apb_pwdata[28]`` to ``win_len_q[28]``), and the smoother's
slack at SS 14.9 ps smaller; both stay over their bars. Utilization is
56.8% of the stitched netlist without the spare cells (57.7% with them), as
in release 2.0.

``check-views``
---------------

The ``shift`` SDC counts the ``clk`` budgets from ``clkbuf_leaf_131_clk``,
3.10 ps from the register at the mean arrival at FF, over the 3 ps allowed
(run ``copy-01`` gives the cause). The ``func`` and ``pclk`` references lie
within 1.33 ps. The miss stands in ``tb/pending``, and ``check-views-case``
fails with it because the check no longer passes without its planted faults.

DRC windows
-----------

The deck judges 44 of the die's 216 windows (18 columns by 12 rows, 9.65 um)
in each run, drawn by the signal wire that each holds. Seeds 1 to 16 ran
after the release run had ended, in the release clone, two at a time at four
threads, each with its own output folder (``signoff run signoff/txpm.toml
--only drc --seed N --out ...``), the first four beside the landing checks
of commit 8a6c86e. Every draw passed with 0 violations. Seed 16 was the first
draw to add no window, and the draws stopped there, at the limit of 16.
``scripts/drc_windows.py`` with the 17 folders names the windows.

.. list-table::
   :header-rows: 1

   * - runs
     - windows added
     - windows judged
   * - release run
     - 44
     - 44
   * - seeds 1 to 4
     - 36, 26, 12, 12
     - 130
   * - seeds 5 to 8
     - 7, 13, 6, 6
     - 162
   * - seeds 9 to 12
     - 1, 4, 2, 2
     - 171
   * - seeds 13 to 16
     - 3, 2, 2, 0
     - 178

178 of the 216 windows were judged and passed on this layout, and 38 never
were, 23 of them at least half over a memory. The windows never judged, as
column.row from the die's lower left corner, with the share of each over a
memory:

0.6 0%, 0.7 0%, 2.0 20%, 2.3 13%, 2.9 23%, 3.0 57%, 3.1 64%, 3.9 64%, 3.10
64%, 3.11 57%, 4.8 0%, 5.0 77%, 5.1 87%, 5.11 77%, 8.0 0%, 8.2 0%, 9.2 87%,
9.9 87%, 9.10 87%, 9.11 77%, 10.1 86%, 10.2 86%, 10.3 1%, 10.10 86%, 10.11
76%, 11.0 1%, 11.6 0%, 12.6 0%, 14.8 89%, 14.9 89%, 14.10 89%, 15.8 85%, 15.9
85%, 15.10 85%, 15.11 75%, 17.0 0%, 17.8 0%, 17.9 0%.

The memories are abstract cells with no layout, so a window mostly over one
holds little but the wires that cross it, and the deck draws few of them.

Open
----

- ``check-views``: the ``shift`` reference of ``clk`` (``tb/pending``).
- The lanes' stream paths cross the row partner's memories
  (``tb/pending``).
- Unchanged from release 2.0: abstract, typical-only memories; a one-column
  trial; flat chip timing needs a timer that joins extractions at the pins;
  the census judges each added buffer alone.

release-2.0: the derivative, revision 2 from the RTL on a planned floorplan
===========================================================================

Release 2.0 is commit e84bafd. It was cloned beside the working checkout, with
``build/`` linked to an empty cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-2.0

Every step ran and passed, and ``make signoff`` ended with "every step
passed" and exit 0 after 74 min 56 s. The sign-off command ended in SIGNOFF
PASS at the release bars, with every recorded figure within 2% of the record
that run ``derivative-02`` renewed, and the views were rebuilt equal to the
committed ones. A first run of the same commit, cloned under the cache
folder, found no locked files beside it, so its lock check reported "not
applicable"; it was stopped during the own checks, and the clone beside the
checkout was run again from an empty build folder.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=8839 wire_length_um=3.2999e+05 power_mw=107.66 period_ns=0.889 setup_slack_ns=0.035548 hold_slack_ns=0.006544 ...
   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults

The synthesized netlist (SHA-256 2fb29044...) and the final DEF (SHA-256
9bdeaf94...) equal those of run ``derivative-02``'s recorded layout (commit
0917f6a), so every figure of that record holds for this release. The
netlist also equals the one that release 1.4 resynthesized from revision 2's
RTL for its equivalence proof.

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

   trial: worst hold slack of the top, func at ff: 24.0 ps
   trial: PASS, tables in build/trial/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge
   scan-shift: PASS 8 chains, lengths 1319 1319 1320 1319 1319 1320 1319 1320, on 6_final.v
   slvt-share: PASS SLVT 14.9% of 58120 cells (at most 35%)
   sidechain-depth: PASS side-chain depth of lanes 0 to 3: 20 20 20 20 steps (specification 20, 0 when no gain arrived)
   port-skew: PASS worst 16.7 ps from the mean arrival, at most 30 ps
   clock-tree: PASS 4 of 4 checks pass on 6_final
   smoother-slack: PASS setup slack SS +47.2 ps, FF +386.0 ps
   check-views: PASS 11 of 11 views and corners pass
   check-floorplan-final: PASS
   lane-figures: PASS every lane's histogram and delay units nearer their own memories' pins (8 of 8)
   hold-census: PASS 1359 cells, limit 2482, no spare used
   spare-cells: PASS 104 banks, 2.11% of the standard-cell area, worst reach 17.1 um (xor2), 0 spares used, revision 0x02
   own-checks: 27 passed, 0 failed
   power-report: release-2.0: 107.7 mW at TT over the workload's stream window 1,030.8 to 20,188.7 ns (74.2 mW in the macros), 23.9 pJ per sample
   power-report: standard cells without spares 8,652.73 um2 (limit 8,690)
   power-report: standard cells with spares 33.463 mW (limit 33.65)
   trial-flat: ss  func  1412  -1.7  u_txpm_3/apb_paddr[4]  +1.4  u_txpm_2/apb_paddr[4]
   trial-flat: ff  func  1412  -1.4  u_txpm_3/apb_paddr[4]  +1.1  u_txpm_3/apb_paddr[4]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt
   signoff: every step passed

``make docs`` and ``make spare-table`` in the same clone renewed the power
tables and the spare table that are committed. The layout and trial pictures
came out equal to the committed ones. ``tb/pending`` holds one row,
``lane-stream-path``, for a part of the derivative's floorplan target that no
check judges (below).

Release 1.4 against release 2.0
-------------------------------

Release 1.4's figures are those of revision 2 on release 1.3's base layers
(``txpm_eco1`` in run ``release-1.4``). Its memory sides and lane figures are
release 1.3's, since the change in metal moved no cell.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (revision 2)
     - release 2.0
   * - setup at SS, ``func`` / ``shift``
     - +40.7 / +4,570.8 ps
     - +35.5 / +4,574.2 ps
   * - hold at SS, ``func`` / ``shift``
     - +21.4 / +21.4 ps
     - +23.4 / +23.4 ps
   * - setup at FF, ``func`` / ``shift``
     - +274.4 / +4,769.5 ps
     - +277.7 / +4,771.7 ps
   * - hold at FF, ``func`` / ``shift``
     - +5.2 / +5.2 ps
     - +6.5 / +6.5 ps (lane 2's delay-line write data)
   * - smoother slack at SS / FF
     - +40.3 / +386.9 ps
     - +47.2 / +386.0 ps
   * - wire, vias
     - 315,507 um, 557,363
     - 329,986 um (+4.6%), 570,314
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - power at TT, workload stream window
     - 107.6 mW (74.2 mW in the memories)
     - 107.7 mW (74.2 mW in the memories)
   * - standard cells without spares, and their power with them
     - 8,622.01 um2, 33.374 mW
     - 8,652.73 um2, 33.463 mW
   * - standard-cell area at sign-off, with the spares
     - 8,809.7 um2
     - 8,839.0 um2
   * - hold census
     - 1,324 cells
     - 1,359 cells (limit 2,482)
   * - SLVT share
     - 13.4% of 58,116 cells
     - 14.9% of 58,120 cells
   * - static drop, VDD / VSS
     - 0.69% / 0.75%
     - 0.84% / 0.86%
   * - spares
     - 104 banks, 2.11%, worst reach 18.0 um; after the change's 23
       used, 22.0 um (nor2) and 31.9 um (ao21) in the open core
     - 104 banks, 2.11%, worst reach 17.1 um (xor2), none used
   * - revision
     - 0x02, pairs within 1.0 um
     - 0x02, pairs within 0.54 um
   * - port registers from the mean arrival, clock-pin slew at TT
     - 15.9 ps, 53.9 ps
     - 16.7 ps, 48.7 ps
   * - mean ``clk`` insertion at SS / FF (``make clock-tree``)
     - 210.9 / 128.5 ps
     - 190.6 / 116.6 ps
   * - memories with their logic on the pin side
     - 8 of 9
     - 9 of 9
   * - lane-figures
     - 5 of 8
     - 8 of 8
   * - DRC windows
     - 44 of 216 in the run; 185 judged over 16 draws on release 1.3, 31 never
     - 44 of 216 in the run; 177 judged over 16 draws, 39 never

Each memory's logic against its middle (``check-floorplan-final``; positive
is east of the middle, and the allowance past the middle on the side away
from the pins is half the memory's width and its pin channel, 10.2 um for a
histogram):

.. list-table::
   :header-rows: 1

   * - memory
     - release 1.4, pins
     - offset
     - release 2.0, pins
     - offset
   * - histogram 0
     - east
     - -4.5 um
     - east
     - +10.5 um
   * - histogram 1
     - east
     - +10.4 um
     - east
     - +13.7 um
   * - histogram 2
     - east
     - -12.0 um (fails)
     - east
     - +12.7 um
   * - histogram 3
     - east
     - +7.0 um
     - east
     - +11.5 um
   * - delay line 0
     - west
     - -19.5 um
     - east
     - +7.8 um
   * - delay line 1
     - west
     - -4.0 um
     - west
     - -12.3 um
   * - delay line 2
     - west
     - -18.0 um
     - west
     - -16.4 um
   * - delay line 3
     - west
     - -8.7 um
     - east
     - +6.1 um
   * - mean memory
     - west
     - -56.6 um
     - west
     - -80.9 um

The wire is 4.6% longer. Each lane's histogram pipeline and delay-line logic
now stand at their own memory's pins, where release 1.3's placer drew them
toward the report unit and the rest of the lane, and the outer lanes' input
units lie east of the middle, about 100 um from their input registers at the
west edge. The standard cells without spares grew by 30.7 um2 and their
power by 0.09 mW, within their limits, and the hold census by 35 cells. The
clock insertion is shorter (integration notes, section "Clocks"), and the
trial passed on the new views with it.

Lanes
-----

``make lane-figures`` gives, for each lane, the distance from the centroid of
its memory units to the pin point of its own memory and of the row partner's
memory of the same kind:

.. list-table::
   :header-rows: 1

   * - lane
     - histogram pipeline, release 1.3 (own / partner)
     - release 2.0
     - delay-line logic, release 1.3
     - release 2.0
   * - 0
     - 42.0 / 26.2 um
     - 16.5 / 21.2 um
     - 8.0 / 30.3 um
     - 9.2 / 28.0 um
   * - 1
     - 34.7 / 18.7 um
     - 15.3 / 37.7 um
     - 6.6 / 29.0 um
     - 11.1 / 29.9 um
   * - 2
     - 52.6 / 30.3 um
     - 14.7 / 37.0 um
     - 11.0 / 33.4 um
     - 16.7 / 35.4 um
   * - 3
     - 29.9 / 36.8 um
     - 16.0 / 20.5 um
     - 6.1 / 19.6 um
     - 7.1 / 25.9 um

Every memory unit now lies nearer its own memory (8 of 8, release 1.3 5 of
8). The rest of each lane is placed freely. The inner lanes' input and peak
units lie in the row's corners beside the outer lane's histogram, and the
outer lanes' east of the middle, so the lanes' stream paths in each row
cross each other's memories. The share of each lane's cells whose nearest
memory is its own, against the row partner's, is 45.8/32.7%, 26.5/63.5%,
25.8/36.9% and 26.9/33.8% for lanes 0 to 3. This part of the target stands in
``tb/pending`` after the three arrangements of run ``derivative-01`` that
aimed at it.

DRC windows
-----------

The deck judges 44 of the die's 216 windows (18 columns by 12 rows, 9.65 um)
in each run, drawn by the signal wire that each holds. Seeds 1 to 4 ran on
the recorded layout of run ``derivative-02`` (the same DEF) before the
release run, with nothing else running. Seeds 5 to 16 ran after the release
run had ended, in the release clone, two at a time at four threads, each
with its own output folder (``signoff run signoff/txpm.toml --only drc --seed
N --out ...``). Every draw passed with 0 violations. The draws stopped at 16,
where seeds 15 and 16 were also the first two successive draws to add no
window. ``scripts/drc_windows.py`` with the 17 folders names the windows.

.. list-table::
   :header-rows: 1

   * - runs
     - windows added
     - windows judged
   * - release run
     - 44
     - 44
   * - seeds 1 to 4
     - 34, 27, 13, 13
     - 131
   * - seeds 5 to 8
     - 7, 13, 5, 7
     - 163
   * - seeds 9 to 12
     - 1, 4, 2, 2
     - 172
   * - seeds 13 to 16
     - 3, 2, 0, 0
     - 177

177 of the 216 windows were judged and passed on this layout, and 39 never
were, 26 of them at least half over a memory. The windows never judged, as
column.row from the die's lower left corner, with the share of each over a
memory:

0.7 0%, 2.0 20%, 2.3 13%, 2.9 23%, 3.0 57%, 3.1 64%, 3.9 64%, 3.10 64%, 3.11
57%, 4.8 0%, 5.0 77%, 5.1 87%, 5.10 87%, 5.11 77%, 8.0 0%, 9.1 87%, 9.2 87%,
9.9 87%, 9.10 87%, 9.11 77%, 10.1 86%, 10.2 86%, 10.9 86%, 10.10 86%, 10.11
76%, 11.0 1%, 11.6 0%, 11.11 1%, 12.3 0%, 12.6 0%, 14.8 89%, 14.9 89%, 14.10
89%, 15.8 85%, 15.9 85%, 15.10 85%, 15.11 75%, 17.0 0%, 17.9 0%.

The memories are abstract cells with no layout, so a window mostly over one
holds little but the wires that cross it, and the deck draws few of them.

Open
----

- The lanes' stream paths cross the row partner's memories
  (``tb/pending``, above).
- The wire is 4.6% longer than release 1.4's.
- Unchanged from release 1.4: abstract, typical-only memories; a one-column
  trial; flat chip timing needs a timer that joins extractions at the pins;
  the census judges each added buffer alone.

release-1.4: revision 2, a change in metal on release 1.3
=========================================================

Release 1.4 is commit bac4483. From a fresh clone of it, with ``build/`` on
an empty cache folder, ``make signoff SIGNOFF_FLAGS=--release
POWER_RUN=release-1.4`` rebuilt release 1.3's database and signed it off as
``txpm``, then made revision 2 on it with ``eco/alarm_eco.tcl`` and signed
that off as ``txpm_eco1``, with the views, trial, own checks and power report
of each.

.. code-block:: text

   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS txpm_eco1: 31 passed; not applicable: antenna, levels, faults

The synthesized netlist and final DEF of the base have the SHA-256 of release
1.3's (4d2499a2... and 3817a05e...), and ``git diff e96b033`` over the RTL,
constraints, flow scripts, synthesis script, settings, testbench, model and
``signoff/txpm.toml`` is empty. Revision 2's final DEF (SHA-256 97282555...)
and resynthesized netlist (2fb29044...) are byte-equal to those of run
``eco1-01``, and both configurations' views were rebuilt equal to the
committed ones (``views/`` and ``views/rev2/``).

Checks that the command reports not applicable, with the reason it prints:

.. list-table::
   :header-rows: 1

   * - check
     - configuration
     - reason printed
   * - frozen
     - ``txpm``
     - the configuration freezes nothing
   * - antenna
     - both
     - the kit has no antenna rules
   * - levels
     - both
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - both
     - no [[fault]] is listed for this run

Release 1.3 against revision 2
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``txpm``, this run)
     - revision 2 (``txpm_eco1``, this run)
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0 (``frozen``, goals)
   * - spares used
     - 0
     - 23: 8 nor2, 3 inv, 12 ao21; no buffer or delay cell
   * - nets rerouted
     - -
     - 83 by the sign-off (goal at most 134); 84 change their connections,
       23 of them new, and the router moved 1 other
   * - layers changed
     - -
     - 12: M2 to M7 and V1 to V6; base layers, M1, V0, M8, V8, M9 unchanged
   * - setup at SS, ``func`` / ``shift``
     - +40.7 / +4,570.8 ps
     - +40.7 / +4,570.8 ps
   * - hold at SS, ``func`` / ``shift``
     - +20.7 / +20.7 ps
     - +21.4 / +21.4 ps
   * - setup at FF, ``func`` / ``shift``
     - +273.5 / +4,769.5 ps
     - +274.4 / +4,769.5 ps
   * - hold at FF, ``func`` / ``shift``
     - +5.49 / +5.49 ps
     - +5.22 / +5.22 ps
   * - new paths, setup at SS / hold at FF
     - -
     - alarm clear +138.0 / +85.1 ps; compare clear and count start +254.4 /
       +44.5 ps; event masks +277.6 / +52.0 ps
   * - power at TT, workload stream window
     - 107.565 mW
     - 107.565 mW
   * - standard cells without spares, and their power with them
     - 8,623.53 um2, 33.374 mW
     - 8,622.01 um2, 33.374 mW (the used spares, and the share of the cells
       that now drive them, count with the spares)
   * - hold census
     - 1,323 cells, no spare used
     - 1,324 cells; 23 spares used, none of them a hold cell
   * - SLVT share
     - 13.4% of 58,116 cells
     - 13.4% of 58,116 cells
   * - static drop VDD / VSS
     - 0.69% / 0.75%
     - 0.69% / 0.75%
   * - wire
     - 314.5 mm
     - 315.5 mm
   * - mutants, all / control
     - 100% / 90%
     - 100% / 85%
   * - coverage, lines / branches
     - 99.6% / 99.5%
     - 99.6% / 99.5%
   * - DRC windows
     - 44 of 216 in this run, 0 violations; 185 judged over release 1.3's
       draws
     - 44 in this run, 0 violations; 94 of the 104 windows with changed
       wiring judged over 16 further draws, 10 never judged

The hold at FF moved by 0.26 ps on the same path in both modes
(``s_axis_tdata[111]`` into lane 3's input register), which the change does
not touch; the extraction of the rerouted nets near it is the only
difference. Revision 2's control mutants have survivors 92, 98 and 107 (107
is the base's 108 in the new draw); this run's draw on the base proved 98
equivalent, and ``eco/README.rst`` shows why it changes no output from reset.

Revision 2's function
---------------------

``equiv`` proved revision 2's final netlist equal to the resynthesized
patched RTL, and ``bench`` and ``gatesim`` ran the revision 2 bench's twelve
runs on the RTL and both netlists. The new ``disable`` run:

.. code-block:: text

   eco-base-case: PASS the disable run fails: BENCH FAIL disable: ... cycle 1588 lane 1 alarm_overpower expected 0 got 1
   eco-base-netlist-case: PASS the disable run fails: BENCH FAIL disable: ... cycle 1588 lane 1 alarm_overpower expected 0 got 1
   eco-netlist-disable: PASS the disable run passes

The first two run it on revision 1's RTL and on release 1.3's final netlist,
the third on revision 2's final netlist. The locked bench on revision 2 passes
``workload``, ``histogram``, ``lookahead`` and ``lanes`` and fails the others
on the ``ID`` value, and, with only that value changed, the two ``reset``
runs still fail where ``presetn`` in traffic disables lanes whose alarms are
in their hold, which revision 2 clears (``eco/README.rst``).

Own checks
----------

Every step of ``make signoff`` ran, and it ended with two failed steps,
``base-own-checks`` (22 of 23) and ``eco-own-checks`` (23 of 24), both on
``check-floorplan-final`` alone, which stands in ``tb/pending``. On revision
2's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - pass, 1,319 to 1,320 flops a chain
   * - four-state reset, revision 2 RTL, synthesized and final netlist
     - pass, 8, 4 and 4 runs clean
   * - port-register skew, clock-pin slew
     - pass, 15.9 ps at SS; 53.9 ps at TT
   * - smoother slack
     - pass, +40.3 ps at SS, +386.9 ps at FF
   * - side-chain depth
     - pass, 20 steps on every lane
   * - ``scan_en`` tree
     - pass, hold +158.5 ps at SS, +110.5 ps at FF
   * - SLVT share
     - pass, 13.4%
   * - views of revision 2
     - pass, 11 of 11
   * - hold census
     - pass, 1,324 cells (limit 2,482), 23 spares used, none counted
   * - spare cells and revision
     - pass, 23 used (8 nor2, 3 inv, 12 ao21), revision 0x02, pairs within
       1.0 um; reach of the free spares left 22.0 um (nor2) and 31.9 um
       (ao21) in the open core, 18.0 um or less elsewhere
   * - floorplan and chains on the final order
     - fail, histogram 2 as on the base
   * - every check's failing case
     - pass, each fails on its planted fault
   * - trial on ``views/rev2`` and its case
     - pass; worst hold of the top +16.0 ps at FF
   * - power report
     - pass, 107.6 mW at TT over the stream window

Revision 1's own checks gave release 1.3's figures, and its trial, failing
case and flat timing passed (within 1.5 ps at SS and 1.0 ps at FF).

DRC windows
-----------

The sign-off's DRC deck judges 44 of the die's 216 windows in a run. On
revision 2, 83 nets with changed wiring run through 104 windows
(``scripts/drc_windows.py --base`` against release 1.3's DEF). Seeded draws
(``signoff run signoff/txpm_eco1.toml --only drc --seed N``, two at a time at
four threads) ran until 16 draws: seeds 1 to 8 on run ``eco1-01``'s layout
before the release run, with no sign-off run beside them, and seeds 9 to 16
on the release's layout after its sign-off runs, beside its later own checks
and power report. The two layouts' DEFs are byte-equal. Every draw passed with
0 violations.

.. list-table::
   :header-rows: 1

   * - after
     - changed-wiring windows never judged
   * - sign-off runs eco1-01 and release-1.4
     - 75 (both runs draw the same 44 windows)
   * - seeds 1 to 4
     - 33
   * - seeds 5 to 8
     - 20
   * - seeds 9 to 12
     - 15
   * - seeds 13 to 16
     - 10

The draws stopped at 16 with 10 windows of changed wiring never judged:
2.3, 3.0, 3.1, 5.1, 7.2, 9.2, 10.3, 11.6, 12.3 and 12.8 (column.row from the
die's lower left corner). Five of them lie at least half over a memory (3.0
57%, 3.1 64%, 5.1 87%, 7.2 59% and 12.8 96%), and the others less so (2.3
13%, 9.2 28%, 10.3 1%, 11.6 0%, 12.3 0%); the deck draws windows by the signal wire they hold, and
most of the changed wiring in them belongs to the long reset-tree nets that
lost or gained a pin. Over all 216 windows the union is 185, with 31 never
judged, 20 of them at least half over a memory.

Open
----

- check-floorplan-final fails on both layouts (histogram 2's pin side,
  ``tb/pending``).
- After revision 2 the free spares reach the open core's cells within 22.0 um
  for NOR2 and 31.9 um for AO21, over the 20 um planned for a later change.
- Unchanged from release 1.3: abstract, typical-only memories; a one-column
  trial; flat chip timing needs a timer that joins extractions at the pins;
  the census judges each added buffer alone.

signoff-04: whole sign-off from a fresh clone at the release bars
=================================================================

Commit 83ef4d9, which adds the frozen outline to the limits as a goal, was
cloned into an empty folder with ``build/`` linked to an empty cache folder,
and rebuilt from synthesis to GDS and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

without ``--record``, so that the record check held the rebuild to the
figures of signoff-03. The run took 29 min 54 s of wall time (synthesis to GDS
about 4 minutes, the sign-off command 24 minutes at ``-j 8``, the project's
own checks the rest). It ended in SIGNOFF PASS with every goal met, and
``make own-checks`` passed after it.

.. code-block:: text

   signoff 1.6d: txpm (block, asap7)
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.02985 ns, g_lane[1].u_lane.multiplier_amplitude[2] to ...u_gain.g_component[1].product[19]
         hold/func/FF  0.005444 ns, s_axis_tdata[39] to g_lane[1].u_lane.in_sample[7]
         hold/shift/FF 0.005444 ns, s_axis_tdata[39] to g_lane[1].u_lane.in_sample[7]
   PASS  ir           drop/VDD 0.40 %, drop/VSS 0.50 % (at most 2)
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-checks: 13 passed, 0 failed

The lock check had no lock to compare in the clone's folder. The copy of the
limits at this commit was compared by ``signoff lock`` in the working
checkout, which passed.

Repeatability
-------------

The rebuild repeats signoff-03 exactly. The synthesized netlist and the DEF of
every stage (scan stitch, clock tree, detailed route, final) have the same
SHA-256 as those of signoff-03's folder, so every figure below is unchanged
and nothing had to be recorded again. Of all the figures in the two reports,
only the simulation time of the RTL bench differs (16.4 s against 12.0 s).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03 (ac703b5)
     - signoff-04 (83ef4d9)
   * - setup slack, func at SS
     - +29.9 ps
     - +29.9 ps
   * - hold slack at FF, both modes
     - +5.4 ps
     - +5.4 ps
   * - hold slack at SS, both modes
     - +19.7 ps
     - +19.7 ps
   * - clock skew, port-register offset
     - 21.7 ps, 8.9 ps
     - 21.7 ps, 8.9 ps
   * - power on the workload at TT
     - 78.2 mW
     - 78.2 mW
   * - static drop, VDD and VSS
     - 0.40%, 0.50%
     - 0.40%, 0.50%
   * - die area (goal at most 20,125 um2)
     - 20,124.9 um2
     - 20,124.9 um2
   * - samples per cycle (goal at least 4.0)
     - 4.000
     - 4.000
   * - synthesized and placed cells
     - 51,187, 60,206
     - 51,187, 60,206
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 96.7%, 90%

What was not judged
-------------------

The DRC deck judged 44 of the die's 216 windows of 9.65 um, the same draw as
in signoff-03, because the default draw is fixed for a given design and wiring. ``make drc-windows`` names them (column.row from the die's lower
left corner):

.. code-block:: text

   signoff-02: 0.0 1.2 1.5 1.6 2.7 2.10 3.6 4.10 5.5 5.7 5.8 7.0 7.3 7.4 7.7 8.1
               8.5 9.4 9.5 9.8 10.4 10.6 10.7 10.8 11.4 12.0 12.1 12.2 13.0
               13.1 13.4 13.5 13.6 13.8 14.1 14.2 14.4 14.5 15.3 15.8 16.0
               16.1 16.5 16.10
   signoff-03, signoff-04:
               0.0 1.2 1.5 1.6 2.7 2.10 3.6 4.10 4.11 5.7 5.8 7.0 7.3 7.4 7.7
               8.1 8.5 9.4 9.5 9.8 10.4 10.6 10.7 10.8 11.4 11.8 12.0 12.1
               12.2 13.0 13.1 13.4 13.5 13.6 13.8 14.2 14.4 14.5 15.8 16.0
               16.1 16.5 16.10 17.10

Across the recorded runs 47 of the 216 windows have been judged, and 169 have
never been. The window files of signoff-01 were not kept, so its draw is not
known. The draw favours windows that hold many signal wires, so the windows
over the memories and along the die's edges are the ones least often judged.

The memories are abstract macros with typical-only views, so every path into
or out of them, the macro power (59.4 mW of the 78.2 mW) and the drop at their
pins are estimates. The mutant check ran on the bench of this commit, on which
three mutants survived. The bench of a later commit catches two of them
(``tb/README.rst``, section Mutants).

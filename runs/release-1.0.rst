release-1.0: the release sign-off from a fresh clone
=====================================================

Release 1.0 is commit daf625b. It was cloned beside the working checkout, so
that the lock check compared the limits, with ``build/`` linked to an empty
cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-1.0

without ``--record``. The run took 37 min 24 s of wall time: synthesis to
GDS and the hand-off views about 4 minutes, the sign-off command 18 minutes
at ``-j 8``, the project's own checks with the view check about 4 minutes and
the power report about 11 minutes. It ended in SIGNOFF PASS at the release
bars, every own check passed, the views were rebuilt equal to the committed
ones and passed their check, and the power report passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.02985 ns, g_lane[1].u_lane.multiplier_amplitude[2] to ...u_gain.g_component[1].product[19]
         hold/func/SS  0.019685 ns, g_lane[0].u_lane.u_lookahead_min.span[3] to g_lane[0].u_lane.lookahead_stage[89]/SI
         hold/func/FF  0.005444 ns, s_axis_tdata[39] to g_lane[1].u_lane.in_sample[7]
   PASS  ir           drop/VDD 0.69343 %, drop/VSS 0.74929 % (at most 2)
   PASS  power        activity is counted from 1030.8 to 20188.7 ns of the run's 49160.4
   PASS  mutants      2 of 2 items passed (100% of all, 90% of control)
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults

   check-views: lib ss PASS 740 slacks compared, worst setup difference -1.94 ps, worst hold difference -1.40 ps, tolerance 4.0 ps
   check-views: lib ff PASS 740 slacks compared, worst setup difference -2.28 ps, worst hold difference -1.92 ps, tolerance 4.0 ps
   check-views: PASS 9 of 9 views and corners pass
   own-checks: 16 passed, 0 failed
   power-report: release-1.0: 107.8 mW at TT over the workload's stream window 1,030.8 to 20,188.7 ns (74.2 mW in the macros), 24.0 pJ per sample

The synthesized netlist and the final DEF have the same SHA-256 as those of
signoff-03 and signoff-04, so the layout is the one judged there. The layout
picture and the power tables rebuilt by the run are equal to the committed
ones.

Changes since signoff-04
------------------------

The sign-off's power check now counts the workload's stream window
(``signoff/txpm.toml``, commit ff439f9), because the whole run spends 61% of
its time configuring the block and reading it over APB, which is not the
sustained workload. That raised the power from 78.2 to 107.8 mW and the
static drop with it. The recorded power figure was renewed with the power and
IR checks alone on the same layout (``--only power,ir --record``), so the
record check of this run held every figure within 2% with nothing further to
renew.

The own clock and smoother checks read their extraction back since commit
fe52b0c. Before, they timed the routed layout without wire parasitics, and
the smoother slack read +83.1 ps at SS where the layout has +40.0 ps.

The testbench catches one more mutant (a look-ahead group kept across a
restart), so the mutant check rose from 96.7% to 100% of all mutants. The
two control survivors left are listed in ``tb/README.rst``. The memory enable
check in reset, which catches one of them, runs in the own reset check,
because the sign-off bench may not reach inside the design.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-04 (83ef4d9)
     - release-1.0 (daf625b)
   * - setup slack, func at SS
     - +29.9 ps
     - +29.9 ps
   * - hold slack at FF, both modes
     - +5.4 ps
     - +5.4 ps
   * - power on the workload at TT
     - 78.2 mW over the whole run
     - 107.8 mW over the stream window (74.2 mW in the memories)
   * - static drop, VDD and VSS
     - 0.40%, 0.50%
     - 0.69%, 0.75%
   * - smoother slack, own check, SS and FF
     - +83.1 ps, +410.8 ps (no wire parasitics)
     - +40.0 ps, +386.2 ps
   * - mutants caught, all and control
     - 96.7%, 90%
     - 100%, 90%
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - die area (goal at most 20,125 um2)
     - 20,124.9 um2
     - 20,124.9 um2
   * - hand-off views
     - not built
     - rebuilt equal to the committed ones, within 2.3 ps of the flat timing

What was not judged
-------------------

The DRC deck judged the same 44 windows as in signoff-04. With the further
draws of ``runs/drc-01.rst`` on the same layout, 186 of the 216 windows have
been judged, and 30, 20 of them mostly over the memories, never have been.
The memories are abstract macros with typical-only views, so the paths into
and out of them, 74.2 mW of the power and the drop at their pins are
estimates, and the GDS holds them as empty cells. ``scan_en`` is a constant
in both modes, so its buffer tree and the change between shift and capture
are not timed.

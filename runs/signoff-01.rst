signoff-01: first whole sign-off of the routed layout
=====================================================

The first layout through the ECO stage and the GDS (commit fd72646 with
uncommitted flow edits) was run through every check. Timing, clocks, routing,
LVS and the logic checks passed. The testbench did not build at that commit,
so bench, coverage, mutants, gatesim, power, IR and the goal could not run,
and ``runs/signoff.csv`` did not exist yet. The one layout fault was in DRC.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 97 of 'Max. horizontal width of M7 : 640nm' at (133.38, 50.19) ...
         stock blocks have none

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +37.6 ps
   * - hold slack, func and shift at FF
     - +4.0 ps
   * - clock skew / port-register skew
     - 17.5 ps / 7.4 ps
   * - clock-pin slew at TT
     - 25.3 ps
   * - router violations
     - 0

Cause
-----

Every marker sat on an M9 strap where it crossed an M6 strap. The grid joined
M6 to M9 with a via stack, and the stack's M7 landing was as wide as the
1.6 um M9 strap (1.39 um), where M7 allows at most 0.64 um across its
direction.

Fix
---

M7 now carries straps of 0.544 um under the M9 straps, joined to M6 and to M8
with via arrays at a 0.078 um cut pitch, so no M7 shape is wider than the
strap. The deck then passed on the sampled windows, with the router and LVS
still clean (``signoff-02``). The grid was reworked further for the static
drop in ``power-01``.

power-01: supply grid and bumps for the static drop
====================================================

Before the testbench ran, the drop was estimated with ``analyze_power_grid``
at TT on the extracted layout, with the macros at the limits' powers (2.5 mW
for each 1R1W macro, 1.5 mW for the single-port one) and the logic at an input
activity of 0.2. That gave about 170 mW, or 8 W/mm2 over the core, and every
rail is held to 2% (14 mV at 0.7 V). The bumps stood on a staggered array of
43.2 um on each rail, as in the final configuration, and the trials ran on
commits fd72646 and a7d4127 with uncommitted flow edits.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M5 and M6 at 2.7 um, M6 to M9 by via stacks, M8 and M9 at 21.6 um
       (fed by an earlier array with 8 VSS bumps)
     - 5.0%
     - 6.0%
   * - M7 straps under M9, M8 and M9 at 5.4 um, M7 at 10.8 um
     - 1.97%
     - 1.90%
   * - M7 at 5.4 um as well
     - 1.73%
     - 1.80%
   * - M5 at 1.35 um as well (final)
     - 1.34%
     - 1.46%

With the M9 straps fed every 2 um, so that the bumps count for nothing, the
first grid still dropped 2.6% at an input activity of 0.1, so most of the
drop lay below M9. The M8 and M9 straps at 21.6 um left up to 10.8 um of M6
and 20 um of M9 between a cell and a feed point, and those pitches were
brought to 5.4 um. On the third grid the currents of each segment showed what
was left: at the hottest spots (the lane 3 multipliers, the lane 0 and 1 side
chains) 0.6 mA passed each two-cut V5 array and 0.19 mA each stack of single
cuts from the M2 rails to M5, for 3.5 mV and 3.8 mV. Halving the M5 pitch
halves both currents.

The bump array is fixed by the chip: a 21.6 um grid, every other place filled
and one rail to a row, so the bumps of a rail are 43.2 um apart both ways and
30.5 um from the nearest bump of the other rail. Each 24 um pad feeds the M9
straps of its net beneath it every 6 um. ``flow/bumps.py`` writes these points
from the final DEF, because a change of the RTL moves the die (it shrank from
176.6 by 117.7 um to 173.7 by 115.8 um at commit a9736c5).

The workload then ran (``signoff-02``) and drew 78.2 mW at TT, 59.4 mW of it
in the macros, against the 170 mW of the estimate.

.. list-table::
   :header-rows: 1

   * - rail
     - estimate at 170 mW, final layout
     - sign-off at 78.2 mW
   * - VDD
     - 1.33%
     - 0.40% (2.8 mV at the lane 0 delay memory)
   * - VSS
     - 1.23%
     - 0.50% (3.5 mV at the lane 1 histogram memory)

The grid therefore has about four times the margin that the present workload
needs. The M5 straps take 18% of M5 and the M7 straps 20% of M7, and
routing still ends with no overflow and no violation, so the grid stays as it
is. If a later change is short of M5 or M7 tracks, the M5 pitch can go back
to 2.7 um first.

place-01: first placement on the designed floorplan
===================================================

The first placement of the complete design (commit 2660cf9) ran synthesis,
the floorplan sized from 56% utilization, the grid, the scan swap, global
placement, scan stitching, placement repair and detailed placement. Clocks
are ideal and wires estimated, so the figures show the logic and the
floorplan, not the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 176.58 x 117.72 um, 174.42 x 115.56 um
   * - placed cells
     - 56,258 (LVT 47,205, SLVT 9,053, 16.1%)
   * - utilization
     - 56.0% planned, 56.6% after the stitch, 57.0% placed
   * - setup WNS, TNS at SS
     - +50.8 ps, 0
   * - scan
     - 8 chains of 1,389 to 1,390 flops, 10 lockup latches

The worst paths end in the peak unit's half-point squarer and in the log2
converters' interpolation, all within the period by about 50 ps:

.. code-block:: text

   g_lane[1].u_lane.u_peak.half_square[1][24]   831.07  780.24   50.83 (MET)
   g_lane[0].u_lane.u_log_power.correction[4]   833.35  782.24   51.11 (MET)
   u_mean.u_log2.correction[3]                  831.82  778.42   53.39 (MET)

The stream input paths had 389 ps of slack and the alarms, the tightest
outputs, 131 ps. A trial global route showed 21% use with overflow of 19,
mostly on M6, which the routing run took up (``route-01``).

Placed timing met the period with margin, so no RTL change was made for
timing at this stage. The setup figures rest on the memories' typical-only
views with the 10% derate, so they are estimates.

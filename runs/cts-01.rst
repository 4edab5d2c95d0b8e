cts-01: hold repair after the first clock tree
==============================================

The first tree was built on ``place-01`` (commit 2660cf9 with uncommitted
flow edits) with the memory clock pins held off the tree, clock wires
estimated on M5, SLVT buffers and a skew bound of 30 ps. The tree itself
came out as planned, but hold repair at FF stopped at its buffer limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clk: latency, skew, largest slew at a register (SS, estimated)
     - 210 to 218 ps, 8 ps, 34 ps
   * - pclk: latency, skew, largest slew at a register
     - 126 to 132 ps, 6 ps, 32 ps
   * - hold buffers when the repair stopped at its limit
     - 12,086
   * - hold WNS, TNS at FF
     - -124.3 ps, -48,934 ps

Cause
-----

The 2,945 hold ends that failed before repair fell into four groups.

.. list-table::
   :header-rows: 1

   * - launch to capture
     - pin
     - ends
     - cause
   * - pclk to pclk
     - D and APB outputs
     - 1,377
     - 150 ps of hold uncertainty on pclk in ``func``
   * - pclk to clk
     - D
     - 638
     - in ``shift`` both clocks are one clock, and the pclk tree ended 85 ps
       before the clk tree
   * - clk to clk
     - SI
     - 406
     - scan links between neighbouring flops and from ``scan_in``
   * - clk to clk
     - memory data pins
     - about 20
     - the fakeregfiles' hold on their inputs

Almost every pclk flop holds its own value through a multiplexer, so each
needs about 120 ps at FF on its own loop. The repair had only BUFx2 and larger
buffers, which give about 10 ps each at FF, so it spent its whole budget on
the first group and still missed by 124 ps.

Fix
---

The HB delay cells (LVT), which the ``*xp*`` pattern bars everywhere else, are
freed for hold repair alone. They give about 30 ps at FF for the area of a
BUFx4. The pclk tree is delayed at its root by BUFx4f stages until its mean
arrival reaches that of clk (seven stages, from 82.5 ps early to 2.9 ps late),
so that the ``shift`` crossings need no padding.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-01
     - after the fix
   * - hold buffers
     - 12,086 (limit reached)
     - 8,038
   * - hold WNS (FF, estimated wires)
     - -124.3 ps
     - +5.1 ps
   * - hold TNS
     - -48,934 ps
     - 0
   * - setup WNS (SS)
     - +13.6 ps
     - +17.5 ps
   * - utilization
     - 63.8%
     - 61.4%

The pclk loops still cost about 6,000 delay cells, all in the report unit.
That follows from the locked 150 ps hold uncertainty and is not a layout
choice. Once the APB register file was gated by byte and its holding copy
dropped (commit a9736c5), the tree stage added 3,827 hold cells.

hold-01: hold cells taken back at their causes
==============================================

Release 1.1's final layout held 4,964 cells that serve hold alone, by the
count of ``make hold-census`` on its build (commit 0986b07, the flow's own
extraction ``6_final.spef``). Most of them made up for a chain order and for
clock arrivals that nobody planned. This record covers the seven layouts
built from commit f28954c to commit 825b49c while each class was fixed at its
cause, each judged with the census and with ``signoff run --only`` on its
timing and, from layout e on, its crossings. The RTL, the
synthesized netlist, the outline, the pins and the constraints are those of
release 1.1.

Census
------

Both columns were counted the same way: every delay cell, every buffer added
after synthesis whose removal would leave its worst hold path at FF short of
the 5 ps margin, and every lockup latch, each placed by the worst hold path
through it (``func`` first, then ``shift``). The after column is the layout
of commit 825b49c (layout g below), which run ``signoff-05`` signed off.

.. list-table::
   :header-rows: 1

   * - class
     - clocks
     - release 1.1 cells
     - um2
     - after cells
     - um2
   * - scan links
     - clk to clk
     - 2,457
     - 153.17
     - 17
     - 1.40
   * - scan links
     - pclk to pclk
     - 192
     - 12.01
     - 13
     - 1.06
   * - scan links
     - lockup latches
     - 8
     - 1.91
     - 2
     - 0.47
   * - memory inputs
     - clk to clk
     - 436
     - 33.92
     - 33
     - 2.83
   * - ports
     - pclk to pclk
     - 766
     - 69.26
     - 337
     - 33.82
   * - ports
     - clk to clk
     - 138
     - 9.56
     - 95
     - 8.01
   * - report unit
     - pclk to pclk
     - 571
     - 51.44
     - 741
     - 70.49
   * - report unit
     - clk to clk and crossings
     - 36
     - 2.13
     - 1
     - 0.09
   * - elsewhere
     - clk to clk
     - 344
     - 20.27
     - 7
     - 0.61
   * - elsewhere
     - pclk to pclk
     - 16
     - 1.41
     - 12
     - 1.17
   * - total
     -
     - 4,964
     - 355.08
     - 1,258
     - 119.94

.. code-block:: text

   make hold-census FLOW_DIR=<release 1.1 build>   hold-census: FAIL 4964 cells, over the limit of 2482 by 2482
   make hold-census                                 hold-census: PASS 1258 cells, limit 2482

The census took 7 min 25 s on release 1.1 (3,404 path queries) and about
3 minutes on the new layout (487 queries). On the sign-off's own FF extraction of release
1.1 it counts 4,970 cells, six more added buffers. The report unit's class
grows because the port delay now stands ahead of the fan-out: the cells at the
D pins of the APB registers that hold their own value through a multiplexer
(``access_write_data_q``, ``low_word_q``, ``high_word_q`` and others) were
placed by a path from an APB port before, and by their own loop now. Ports
and report unit together fall from 1,341 to 1,079 cells on ``pclk``.

Scan links
----------

Release 1.1 stitched by location in x stretches, so consecutive flops often
hung below different leaves or gates. The new stitch takes each chain's flops
domain by domain, and the clock-tree stage orders each run of one domain
by leaf and falling clock arrival at FF before any repair. Consecutive flops
of the final chains, against release 1.1's:

.. list-table::
   :header-rows: 1

   * - link between
     - release 1.1
     - stitched
     - after the tree
   * - flops of one leaf buffer
     - 4,242
     - 6,257
     - 9,911
   * - leaves of one gate domain
     - 3,598
     - 4,207
     - 553
   * - gate domains of one tree
     - 2,707
     - 81
     - 81
   * - the clk and pclk trees (lockup latch)
     - 8
     - 2
     - 2

Before the repair, the new order left 36 scan inputs short of the hold margin
where the stitched one had 264. All ``pclk`` flops are on chain 5, so the
block has two lockup latches, one at each change of tree. The next leaf is the
nearest of those within 3 ps of the latest arrival left. A strict order by
arrival (layouts a to e) hopped across each domain: the flop-to-flop distance
along the chains was 39.5 mm against release 1.1's 34.7 mm, and repair put 97
slew buffers on the longest links. With the window it is 22.4 mm, for 10 more
scan inputs short before the repair. Layout g keeps the same chains.

Memory clocks
-------------

Each memory's clock buffer was moved up its own branch, one net at a time,
until the input hold at FF reached 15 ps, the input setup at SS would have
dropped below the 10 ps setup margin, or the next net arrived later. Figures
from the clock-tree stage's log, on estimated wires:

.. list-table::
   :header-rows: 1

   * - memory
     - earlier at SS
     - earlier at FF
     - input hold at FF
     - input setup at SS
     - cap
   * - lane 0 delay line
     - 44.2 ps
     - 32.5 ps
     - -26.0 to +9.1 ps
     - +185.8 to +145.2 ps
     - 175.8 ps
   * - lane 1 delay line
     - 32.3 ps
     - 20.3 ps
     - -22.6 to -0.7 ps
     - +190.3 to +154.7 ps
     - 180.3 ps
   * - lane 2 delay line
     - 34.4 ps
     - 21.5 ps
     - -10.1 to +12.4 ps
     - +190.8 to +158.8 ps
     - 180.8 ps
   * - lane 3 delay line
     - 37.5 ps
     - 23.5 ps
     - -14.6 to +6.7 ps
     - +218.1 to +183.3 ps
     - 208.1 ps
   * - lane 0 histogram
     - 21.3 ps
     - 13.9 ps
     - +2.8 to +17.7 ps
     - +96.1 to +68.2 ps
     - 86.1 ps
   * - lane 1 histogram
     - 57.0 ps
     - 34.8 ps
     - -1.3 to +32.6 ps
     - +98.8 to +33.7 ps
     - 88.8 ps
   * - lane 2 histogram
     - 25.8 ps
     - 17.4 ps
     - -2.8 to +15.8 ps
     - +55.2 to +31.3 ps
     - 45.2 ps
   * - lane 3 histogram
     - 27.9 ps
     - 18.5 ps
     - +8.3 to +29.0 ps
     - +68.4 to +41.3 ps
     - 58.4 ps
   * - mean unit
     - 25.9 ps
     - 17.2 ps
     - +3.7 to +22.2 ps
     - +204.0 to +180.1 ps
     - 194.0 ps

An offset costs 1.36 to 1.64 times as much at SS as it gives at FF. Lane 1's
histogram took two steps, the first short of 15 ps and the second well past
it. The delay lines stop below their lane's clock gate, since a gate output
never takes a memory buffer: lanes 0, 2 and 3 reach +6.7 to +12.4 ps there,
and lane 1 stops at -0.7 ps. The inputs short of 5 ps then took hold cells.
The memory inputs fell from 436 counted cells to 33.

Ports
-----

Delay cells (HB4xp67) were added behind the port buffers of the 50 inputs
that fan out to more than one pin, while the worst hold slack there was short
of the margin: 170 cells in all, one to four on each of the APB inputs
(``apb_pwdata``, ``apb_paddr``, ``apb_pstrb``, ``apb_psel``, ``apb_penable``
and ``apb_pwrite``). The stream and scan inputs, which drive one pin each, are
left to the repair, as are the APB outputs. The APB inputs keep 1.4 to 2.3 ns
of setup slack at the port buffer.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - repair settings
     - hold cells inserted (tree, global route, ECO)
     - census
     - cells
     - setup at SS
     - hold at FF
   * - a, f28954c before the memory target
     - memory inputs to 5 ps, no padding
     - 1,074, 15, 0
     - not run
     - 56,202
     - +40.6 ps
     - +1.6 ps
   * - b, f28954c
     - memory inputs to 15 ps, the repair's padding
     - 1,388, 850, 0
     - 1,300
     - 57,340
     - +40.2 ps
     - +5.7 ps
   * - c
     - no padding, ECO for ends under 3 ps
     - 1,072, 34, 0
     - 1,220
     - 56,210
     - +29.0 ps
     - +2.4 ps
   * - d, ebb80b5
     - no padding, ECO for ends under 5 ps
     - 1,072, 34, 3
     - 1,221
     - 56,213
     - +29.0 ps
     - +3.5 ps
   * - e, fc92607
     - no first stage ahead of a lockup latch
     - 1,096, 41, 5
     - 1,260
     - 56,140
     - +40.9 ps
     - +3.2 ps
   * - f, 2e010c7
     - chain order within a 3 ps arrival window
     - 1,085, 48, 1
     - 1,243
     - 55,840
     - +37.9 ps
     - +4.0 ps
   * - g, 825b49c
     - no memory buffer on a gate output, clock buffers sized past 80 ps at
       SS
     - 1,084, 48, 2
     - 1,258
     - 55,837
     - +36.1 ps
     - +3.2 ps

A first trial of the clock-tree stage, before layout a, still freed the delay
cells only after setup repair. That repair ends with a hold pass of its own,
which padded 732 ends with 1,764 BUFx2 and BUFx4, because the delay cells were
still barred to it. The cells are now freed before setup repair, and hold
repair may use only HB3xp67 and HB4xp67.

Layout a put its worst hold path at sign-off on lane 3's histogram address
(+1.6 ps): the memory had met 8.3 ps on estimated wires and was not moved.
The memories now aim for 15 ps. Layout b used the repair's default padding:
at global routing it added 848 buffers for three ends short of the margin, and
its 1,171 inserted BUFx2 and BUFx4 counted only 60 in the census, since each
one alone could go without breaking the margin. That padding was dropped
(layout c), and the ECO stage now takes every end of the extracted layout
back to the repair's 5 ps margin instead of only the negative ones (layout
d).

The whole sign-off of layout d failed its crossing check on the APB reset
synchronizer: its first stage stood last in chain 5's ``pclk`` run and fed the
lockup latch ``scan_lockup_5_1``, a second load beside its second stage. The
stitch now moves such a flop back within its run (layout e), and the
floorplan check fails a first stage that feeds a lockup latch. Layout d's
sign-off also showed the standard cells' power at TT only 0.027 mW below
release 1.1's. The delay cells drew 0.398 mW in release 1.1 and 0.034 mW in
layout d, but the longer chains loaded the flops' outputs: buffers and
inverters drew 0.44 mW more and the flops 0.11 mW more, 0.14 mW of it in the
101 slew buffers on the longest links. The arrival window of layout f shortens
the chains again.

The whole sign-off of layout f passed, but ``make clock-tree`` failed it on
two counts. Three lane gates (ICGx1) drove a memory's clock buffer beside
their branch, and a BUFx4f that the tree builder had left driving 14 leaf
buffers gave 69 ps at TT against 60; the port registers stood 34.6 ps from
the mean arrival at SS, against 30. Layout g hangs no memory buffer on a gate
output and sizes up every clock buffer whose loads see more than 80 ps at SS,
a step at a time. Sizing to the builder's own aim of 60 ps took three steps
and put the lane 1 output registers 33 ps early, because the builder had
balanced that slow branch against the rest; the 80 ps bound took one step.
Layout g: port registers within 24.9 ps, every clock pin within 51.8 ps at
TT, insertion 220.2 ps at SS.

In layouts c and d, the worst setup path at SS is the crossing from the core's
error bit (``u_report.u_core.error_q``) into the APB read data register
(``prdata_q[5]``), under its ``set_max_delay`` bound of 889 ps. The delay cells
that ``pclk``'s hold needs at that register's D pin (three HB3xp67, one
HB4xp67 and a BUFx2) lie on it. In release 1.1 the same crossing had
+106.9 ps.

.. code-block:: text

   layout g, signoff run --only slack,electrical,crossings
   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.889 setup_slack_ns=0.036118 hold_slack_ns=0.003176

   layout g, make clock-tree
   port-skew: PASS worst 24.9 ps from the mean arrival, at most 30 ps
   clock-insertion: PASS latest 220.2 ps, measured on a built tree only
   clock-slew: PASS every clock network pin in 6 scenes (TT 60 ps, SS and FF the SDC's clock-path limit or Liberty's)

What was not checked
--------------------

The census judges each added buffer alone, so two buffers in series that
hold needs only together can both go uncounted. On layout g the repair
inserted 178 plain buffers, and 20 of the port delay cells were later sized to
BUFx2, against the census's 129 counted added buffers.
Only SS setup and FF hold were judged for layouts a to c. The figures rest on the memories'
typical-only views and are estimates where a path touches them.

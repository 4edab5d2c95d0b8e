Caisson-TXPM integration notes
==============================

Caisson-TXPM is delivered as a hard macro for the radio unit's front-end chip,
which carries 16 instances, each serving four antennas between crest-factor
reduction and the DAC interface. These notes give what the chip needs to
place, connect, time and test the instances. The block's function, registers
and port timing are in the specification and the interface description.

Views
-----

``make views`` builds every view from the final database and extraction of
the signed-off layout into ``build/views/``, and ``make signoff`` builds them
before the sign-off command runs. The LEF, the two Liberty models and the two
SDC files are also committed under ``views/``, and the sign-off holds them
equal to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
     - content
   * - GDS
     - ``txpm.gds``
     - no
     - the merged GDS that the sign-off judged, with the memories as empty
       cells
   * - netlist
     - ``txpm.v``, ``txpm_pg.v``
     - no
     - the final netlist, without and with supply pins
   * - LEF
     - ``txpm.lef``
     - yes
     - CLASS BLOCK, 173.745 by 115.83 um, the 374 signal pins on their edges
       and layers as placed, VDD and VSS pins under the chip's bumps, and
       obstructions over the whole die on M1 to M9 and the threshold-voltage
       layers
   * - Liberty
     - ``txpm_ss.lib``, ``txpm_ff.lib``
     - yes
     - timing models in mode ``func`` with the final parasitics, one corner a
       session: setup and hold of every input and clock to output of every
       output, against ``clk`` or ``pclk``, with the clock insertion delay
       inside the arcs
   * - SPEF
     - ``txpm.spef``
     - no
     - the final extraction
   * - SDC
     - ``txpm_func.sdc``, ``txpm_shift.sdc``
     - yes
     - each mode's constraints standing alone, with the port budgets resolved
       to the register nearest the mean clock arrival and every number
       written out

The LEF is the router's abstract of the final database, with its supply pins
cut down to the pieces of the M9 straps under the bump pads. The Liberty
models were written by the router from the ``func`` SDC with every
``set_driving_cell`` line removed, because a driving cell on the clock port is
counted into every arc (10.6 ps at FF and 22.5 ps at SS on ``clk``). The
clock-to-output and clock-tree arcs are nominal, while the setup and hold arcs
carry the block's 5% derate, so a chip should derate the instance like any
cell. ``scan_en`` is held at 0 in ``func`` and has no arcs. ``rst_n`` and
``presetn`` have setup arcs only, because their hold check is dropped.

``make check-views`` reads each Liberty model in a timing session around the
block's ports with the budgets below and compares every port's setup and hold
slack with the block's own timing of the final layout at that corner. It also
holds the LEF's size, pins, edges and layers to the final DEF.

The Liberty models must lie within 4 ps of the flat timing on every port's
setup and hold slack. Inside the block the model repeats the flat timing with
the same delay calculation, parasitics and derates, so the differences come
from the block's boundary. At each clock port the model sees the port net as
one capacitance (12.2 fF on ``clk``, 1.2 fF on ``pclk``), where the flat timing
also sees its resistance, so the driver's delay and the slew at the root buffer
differ slightly and every arc of that clock moves by the same amount: 1.9 ps at
SS and 2.3 ps at FF for ``clk``, under 0.9 ps for ``pclk``. The data ports show
the same effect on nets of 0.6 to 1.5 fF, which spreads the differences within
a bus by at most 0.2 ps, and the models' tables add under 0.1 ps of
interpolation and rounding. About 2.6 ps is therefore the largest difference
to be expected. The faults that the check must find are near 10 ps or larger:
a driving cell counted into the arcs adds 10.6 ps at FF, a missing derate
moves a 226 ps clock-to-output arc by 11 ps, and the other corner's model is
off by more than 100 ps. The tolerance of 4 ps lies above the boundary error
and below half the smallest fault. On the final layout the worst differences
were 1.9 ps (setup) and 1.4 ps (hold) at SS, and 2.3 ps and 1.9 ps at FF
(``make check-views`` in run release-1.0).

Outline and pins
----------------

The die is 173.745 um by 115.830 um (20,124.9 um2), with its long edges north
and south. The core stands 1.08 um inside the die on every side. The block
abuts the crest-factor reduction block on the west and the DAC interface on
the east. Signal pins are on M4 on the west and east edges and on M5 on the
north and south edges.

.. include:: integration_pins.rst

Supply
------

The block's supply straps on M9 are 1.6 um wide on a 5.4 um pitch, VDD and
VSS alternating, each running the full height of the die. The LEF gives as
VDD and VSS pins only the pieces of those straps that lie under the chip's
bump pads (24 um long, 12 VDD and 15 VSS pads), and the rest of M9 is an
obstruction. The grid below runs through an M8 mesh, straps on M7, M6 and M5
and the rails on M1 and M2, and the memories join it through their M4 supply
bars.

The grid was designed and its static drop judged for the chip's bump array
that the block's pitch assumes: bumps on a 21.6 um grid, centred on the die
(columns at x = 0.47 + 21.6 k um, rows at y = 3.91 + 21.6 j um), every other
place filled, each row carrying one rail, starting with VSS at the south.
Bumps of one rail are then 43.2 um apart in both directions, and 30.5 um from
the nearest bump of the other rail. Each 24 um pad lands on the M9 straps of
its net beneath it, so 12 VDD and 15 VSS bumps fall on the die. With those
bumps as sources, the static drop on the sustained workload was 0.69% on VDD
and 0.75% on VSS in run release-1.0, against 2% for each rail. A chip whose
bumps stand elsewhere must repeat the analysis, and the block's drop adds to
the chip's own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - insertion delay at SS, TT, FF (mean of the registers)
   * - ``clk``
     - 0.889 ns
     - 27 ps, 10 ps
     - 212.4 ps, 157.8 ps, 128.7 ps (205.2 to 225.1 ps over the registers at SS)
   * - ``pclk``
     - 5.0 ns
     - 150 ps, 150 ps
     - 211.1 ps, 158.5 ps, 130.2 ps (202.4 to 220.8 ps at SS)

The insertion delays are the mean arrivals at the registers' clock pins, with
the final parasitics and a BUFx4 cell driving the clock port, from
``make clock-tree`` in run release-1.0. The Liberty models carry the same
clock paths inside their arcs, from an ideal edge at the block's pin, so the
chip's own driver adds its delay on top. The sign-off command's own extraction and delay calculation give ``clk``
196 ps at SS, 146 ps at TT and 120 ps at FF. The chip should balance its tree
with the Liberty models in its own timing, not with either table. ``clk`` and ``pclk`` are
asynchronous in mode ``func``. Every crossing between them inside the block is
bounded by one ``clk`` period and has no hold check. In mode ``shift`` both
ports take the tester's scan clock at 100 MHz, in phase.

Port budgets
~~~~~~~~~~~~

The neighbours must meet the following delays outside the block, measured
from the clock edge at the block's registers. The ports were timed for hold
with a minimum delay of 0 outside the block on every input and output, so a
neighbour must not launch or capture earlier than the clock edge at the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, at most
     - hold timed with outside delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - ``clk``
     - 311 ps (input)
     - 0
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - ``clk``
     - 356 ps (output)
     - 0
   * - ``alarm_overpower``, ``alarm_gain``
     - ``clk``
     - 444 ps (output, 10 fF load)
     - 0
   * - APB inputs
     - ``pclk``
     - 2.0 ns
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 2.0 ns
     - 0
   * - ``rst_n``, ``presetn``
     - asynchronous
     - one period of the own clock (set_max_delay)
     - not checked

Inputs were timed with the driving strength of a BUFx2 cell and outputs with a
load of 3 fF (10 fF for the alarms). The committed SDC files give the same
figures in the block's own terms.

Resets
------

Both reset ports are active low and asserted asynchronously by the chip's
reset controller. At power-up both are asserted, and ``rst_n`` must stay
asserted until ``presetn`` has been asserted for 5 ``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 8 cycles of ``clk`` and 3 cycles of ``pclk``
   * - ``presetn``
     - 6 cycles of ``pclk`` and 8 cycles of ``clk``

The effect of each reset alone is given in the specification's section
"Resets". Each reset passes a two-flop synchronizer in its own domain, so the
release needs no timing from the chip beyond the bound above.

Scan
----

Every flop is on one of eight chains, stitched by location. Each chain runs
from ``scan_in[n]`` to ``scan_out[n]`` on the south edge and shifts with
``scan_en`` at 1 and both clock ports on the scan clock at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - ``clk`` flops
     - ``pclk`` flops
     - lockup latches
   * - 0, 1
     - 1,319 each
     - all
     - 0
     - 0
   * - 2, 7
     - 1,320 each
     - all
     - 0
     - 0
   * - 3
     - 1,319
     - 1,199
     - 120
     - 2
   * - 4
     - 1,319
     - 1,057
     - 262
     - 2
   * - 5
     - 1,320
     - 1,035
     - 285
     - 2
   * - 6
     - 1,319
     - 1,218
     - 101
     - 2

The chains hold 10,555 flops in all. The scan flops of the kit have only an
inverted output, so a chain passes a bit inverted or true depending on its
length: chains 2, 5 and 7 pass it true, the others inverted
(``make scan-shift``, run release-1.0).

A chain that passes from the ``clk`` tree to the ``pclk`` tree or back has a
lockup latch (``scan_lockup_*``) there, so chains 3 to 6 hold two each.
``scan_en`` has its own buffer tree, and mode ``func`` needs it held at 0.

Routing and keep-outs
---------------------

Signals route on M1 to M7, and the block's supply grid uses M8 and M9. The
LEF obstructs M1 to M9 over the whole die, so the chip routes no wire over
the block. Pins are at the die's edge, so the
neighbours' wires meet them from outside the outline. No halo is needed for
the block's own rules, since the core stands 1.08 um inside the die and no
cell or macro lies in that margin.

Power
-----

.. include:: power_tables.rst
   :start-after: .. part: figures
   :end-before: .. part: signoff

On the sustained workload, with a beat in every cycle on all four lanes
(|power-rate|), the block draws |power-total| at TT, or |power-energy| per
sample, of which |power-macro| is in the nine memories, and the 16 instances
of the front-end chip draw |power-chip|. At the radio's 983.04 Msps the
flow's own report gives |power-flow-radio|. The figures come from run
|power-run|, and the power reference (``doc/power.rst``) gives them by lane
and unit, at SS and FF, and how they were made. Every figure that includes
the memories is an estimate, because their views are abstract and
typical-only and the limits add a fixed allowance of |power-allowance| for
them.

.. include:: power_tables.rst
   :start-after: .. part: signoff
   :end-before: .. part: units

Estimates
---------

The memories are abstract macros with typical-only timing views and no
layout. Their timing is derated by 10% on both corners, their power is the
typical view's, and their supply pins are taken as ideal taps of the grid.
Every path into or out of a memory, every power figure that includes them and
the static drop near them are therefore estimates. The GDS holds them as empty
cells that the chip must replace with the real memories' layout, and the DRC
and connectivity of the block were judged with them as black boxes.

Open items
----------

The following stand open at this release, and none of them is a miss of a
target.

- The memories are abstract views (see Estimates). The chip must bring their
  layout, and their timing, power and pin drop must be confirmed with real
  views.
- The DRC deck of the sign-off judges a sample of the die's 216 windows of
  9.65 um in each run. Across the recorded runs and fourteen further draws,
  186 windows have been judged and passed (``runs/drc-01.rst``), and
  30, 20 of them mostly over the memories, have never been judged.
- The hold slack at FF is 5.4 ps (``s_axis_tdata`` into the lanes' input
  registers), and chip-level timing of a block has been seen to read hold a
  few picoseconds worse than the block alone. The chip should time the stream
  inputs flat or with the Liberty models and its own clock tree before
  sign-off.
- ``scan_en`` is a constant in both modes, so its buffer tree to the scan
  flops and the change between shift and capture are not timed. The shift
  clock of 10 ns leaves a wide margin, but no report shows it.
- One mutant of the testbench's mutant check survives (the APB error flag
  cleared while no access is in progress), which differs from the design
  only when a master abandons an access. The testbench's README gives the
  reason.
- No chip-level route to the LEF's pins and no timing of 16 instances
  together were tried. The LEF obstructs every layer over the whole die,
  pins included, as the router's abstract writes them.
- Liberty models exist for mode ``func`` at SS and FF only. Shift timing and
  TT are covered by the committed SDC and the netlist with its SPEF.

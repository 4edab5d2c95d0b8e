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
       obstructions over the whole die on M1 to M9
   * - Liberty
     - ``txpm_ss.lib``, ``txpm_ff.lib``
     - yes
     - timing models with the final parasitics, one corner a session: setup
       and hold of every input and clock to output of every output, against
       ``clk`` or ``pclk``, with the clock insertion delay inside the arcs
   * - SPEF
     - ``txpm.spef``
     - no
     - the final extraction
   * - SDC
     - ``txpm_func.sdc``, ``txpm_shift.sdc``
     - yes
     - each mode's constraints standing alone, with the port budgets counted
       from the flow's reference buffers and every number written out

The LEF is the router's abstract of the final database, with its supply pins
cut down to the pieces of the M9 straps under the bump pads. Its obstructions
cover M1 to M9 over the whole die, the pins included, and the
threshold-voltage layers, which carry no routing, are left out. The Liberty
models were written by the router from the ``func`` SDC with every
``set_driving_cell`` line removed, because a driving cell on the clock port is
counted into every arc (10.6 ps at FF and 22.5 ps at SS on ``clk``), and with
``scan_en`` free, so that it has setup and hold arcs for both edges against
``clk`` and ``pclk`` to every scan flop and clock-gate test enable. Every other
arc is the same as with ``scan_en`` held at 0. The clock-to-output and
clock-tree arcs are nominal, while the setup and hold arcs carry the block's 5%
derate, so a chip should derate the instance like any cell. ``rst_n`` and
``presetn`` have setup arcs only, because their hold check is dropped. The
models serve both modes, since ``func`` holds ``scan_en`` at 0 and ``shift``
times the same arcs at the scan clock.

``make check-views`` reads each Liberty model in a timing session around the
block's ports with the budgets below and compares every port's setup and hold
slack with the block's own timing of the final layout at that corner, once in
``func`` and once in ``shift`` with ``scan_en`` free. It fails when a signal
pin of the LEF has no arc in the models (the clocks and the resets' hold
aside). It holds the LEF's size, pins, edges and layers to the final DEF and
every routed shape of the DEF on M1 to M9 under an obstruction with the
layer's spacing, and it times each hand-off SDC against the block's own
constraints (see `Port budgets`_).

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
were 1.34 ps (setup) and 0.75 ps (hold) at SS, and 1.16 ps and 0.88 ps at FF,
and within 0.01 ps of these with ``scan_en`` free in ``shift``
(``make check-views`` on the final layout of run signoff-07). In the chip-level trial the same models agreed with
the flat timing of four instances within 1.5 ps (see
`Arrangement in the chip`_).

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
and 0.75% on VSS in run signoff-07, against 2% for each rail. A chip whose
bumps stand elsewhere must repeat the analysis, and the block's drop adds to
the chip's own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - insertion delay at SS, TT, FF (mean of the registers), releases 2.1
       and 2.2
     - release 2.0
   * - ``clk``
     - 0.889 ns
     - 27 ps, 10 ps
     - 189.0 ps, 141.1 ps, 116.2 ps (141.3 to 201.8 ps over the registers at
       SS)
     - 190.6 ps, 142.1 ps, 116.6 ps (156.5 to 203.4 ps)
   * - ``pclk``
     - 5.0 ns
     - 150 ps, 150 ps
     - 189.5 ps, 143.5 ps, 119.2 ps (173.9 to 194.7 ps at SS)
     - 199.2 ps, 151.0 ps, 125.5 ps (194.1 to 203.8 ps)

The insertion delays are the mean arrivals at the registers' clock pins, with
the final parasitics and a BUFx4 cell driving the clock port, from
``make clock-tree`` on the final layout of each release (release 2.2: run
``release-2.2``; release 2.1: run ``release-2.1``, whose layout equals run
``copy-01``'s; release 2.0: run ``release-2.0``). Release 2.2's resized
buffer leaves every figure of the table as release 2.1's at 0.1 ps. Each of
releases 2.0 and 2.1 has a tree of its own, so a chip takes its clock
insertion again with each: release 2.1 has 1.6 ps less
for ``clk`` and 9.7 ps less for ``pclk`` at SS than release 2.0, 0.4 ps and
6.3 ps less at FF (release 2.0 had 20.3 ps and 8.0 ps less than release 1.4
at SS, 11.9 ps and 1.9 ps less at FF). The ``clk`` range includes the
memories' clock pins, which are clocked earlier on purpose (specification,
section "Hold closure"): the earliest is lane 2's histogram at 141.3 ps, and
every flop arrives at 167.5 ps or later. The Liberty models carry the same
clock paths inside their arcs, from an ideal edge at the block's pin, so the
chip's own driver adds its delay on top. The chip should balance its tree
with the Liberty models in its own timing, not with either figure; the
chip-level trial shows how (see `Arrangement in the chip`_), and its settings
take the insertion of releases 2.1 and 2.2 (``clk`` 166.5 ps at SS and
105.6 ps at FF without the pin's driver, against 168.1 ps and 106.0 ps for
release 2.0).
``clk`` and ``pclk`` are asynchronous in mode ``func``. Every crossing
between them inside the block is bounded by one ``clk`` period and has no
hold check. In mode ``shift`` both ports take the tester's scan clock at
100 MHz, in phase.

The block supports ``clk`` and ``pclk`` periods at or above those in the
table for which four ``clk`` periods plus the 889 ps crossing bound are
shorter than the ``pclk`` period less its 150 ps uncertainty, that is a
``pclk`` period longer than four ``clk`` periods plus 1,039 ps. The
configuration copy's handshake must complete within one ``pclk`` period,
because an APB reset can change the register file one ``pclk`` period after
a copy's request rises (specification, section "Clocks, resets and modes").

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

The SDC files count each budget from a clock pin named by ``-reference_pin``,
as the block's own constraints do, so that one file serves every corner.
Written out as numbers, the clock insertion delay would differ from timer to
timer by more than the stream inputs' hold margin: on release 2.2's layout the
flow's timer reads ``clk`` at 174.3 ps at SS, the project's own clock-tree check
189.0 ps with a BUFx4 on the pin. The block's own constraints take the register nearest the
registers' mean arrival, whose name synthesis makes up and whose ``$`` a
chip's tools must escape. The hand-off SDC counts instead from buffers that
the flow's final stage names:

.. list-table::
   :header-rows: 1

   * - pin
     - used in
     - chosen as
   * - ``clk_reference/Y``, ``pclk_reference/Y``
     - ``func``
     - the buffer of the tree whose early and late arrival lie nearest those
       of the constraints' register at SS and FF
   * - ``clk_shift_reference/Y``, and ``pclk_shift_reference/Y`` where
       ``pclk_reference`` stands behind a gate
     - ``shift``
     - the same, among the buffers ahead of every clock gate

Shift holds every clock gate's test enable at 1, and the open timer then
passes no rising edge through the gate, so a budget on a pin behind a gate
would be void there. Where a ``func`` reference already stands ahead of every
gate, shift counts from it too. The choice is made with the open timer, one
corner a session, on the extraction of the routed layout. ``make
check-views`` times the final netlist and extraction with each hand-off SDC
and with the block's own constraints at SS and FF and holds every port's
slack within 2 ps, and within 3 ps for the ports of a shift reference. A
buffer rarely matches the constraints' register in early and late arrival
alike, because its clock path holds another mix of cells and wire under the
5% derate, and a shift reference must stand ahead of every gate. The
clock-tree stage therefore sizes every clock gate to ICGx2 before it builds
the tree, which narrows the spread between the gated flops' early and late
arrival to what a buffer ahead of the gates shows, and lets the builder
balance the tree against the gates as they stay (run ``derivative-02``).

Where no buffer as it stands lies within 2 ps of the register at both
corners, the final stage brings one nearer by a weaker size. The reference
session times every buffer within 10 ps of the register with a BUFx5 and a
BUFx4 in its place, both narrower than any buffer of the tree. The final
stage puts in the size that lies nearest, within the tree's slew aim, at the
buffer's own origin, and routes the buffer's two nets again. The buffer's
own registers move with it, and sign-off times them where they stand.

In releases 2.0 to 2.2 ``pclk_reference`` stands ahead of every gate, so the
``shift`` SDC counts the ``pclk`` budgets from ``pclk_reference/Y``, where
release 1.4's counted them from ``pclk_shift_reference/Y``; this is the one
difference between their SDC files and release 1.4's. The ``func`` SDC is
equal. On release 2.2's final layout the ``clk`` references lie 0.60 ps
(``func``) and 2.34 ps (``shift``) from that register and the ``pclk`` one
1.33 ps (both modes), by the reference session of run ``release-2.2``.
``clk_shift_reference`` is a BUFx5 in place of the tree's BUFx8 there.
``make check-views`` reads the ``shift`` ports' slack through the view within
1.40 ps of the block's own constraints at SS and 2.04 ps at FF.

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

Every flop of the design is on one of eight chains. The 104 spare flops
(see `Spare cells`_) are scan flops as well but are on no chain, because they
hold no state and take no clock until a change uses one (specification,
section "Spare cells"). The chains take the flops by clock-gate
domain and, within a domain, leaf buffer by leaf buffer from the latest clock
arrival to the earliest (specification, section "Scan and threshold
voltage"). Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` on the south
edge and shifts with ``scan_en`` at 1 and both clock ports on the scan clock at
100 MHz.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - ``clk`` flops
     - ``pclk`` flops
     - lockup latches
   * - 0, 1, 4, 6
     - 1,319 each
     - all
     - 0
     - 0
   * - 2, 5, 7
     - 1,320 each
     - all
     - 0
     - 0
   * - 3
     - 1,319
     - 551
     - 768
     - 2

The chains hold 10,555 flops in all. The scan flops of the kit have only an
inverted output, so a chain passes a bit inverted or true depending on its
length: chains 2, 5 and 7 pass it true, the others inverted
(``make scan-shift``, run signoff-07).

A chain that passes from the ``clk`` tree to the ``pclk`` tree or back has a
lockup latch (``scan_lockup_*``) there. Every ``pclk`` flop is on chain 3,
which holds the block's two lockup latches. The order of the chains is
recorded in ``4_1_cts.chains`` beside the layout, one line a flop or latch.

``scan_en`` has its own buffer tree: a root buffer at the port drives six
BUFx12f trunks, 42 branch buffers and 333 leaf buffers, which reach the
10,555 scan flops and the 82 clock gates' test enables, 32 to a leaf. Mode
``func`` needs it held at 0. Both modes hold it constant, so neither times
it, and ``make scan-enable`` times the tree in ``shift`` with ``scan_en``
released, under its outside budget of 3.0 ns from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
     - worst slew on the tree
   * - SS
     - +6,475 ps (a clock gate's test enable, 3,487 ps after the edge)
     - +159 ps
     - 220 ps (limit 320 ps)
   * - TT
     - +6,596 ps
     - +129 ps
     - 211 ps
   * - FF
     - +6,655 ps
     - +111 ps
     - 209 ps

The table gives the figures of ``make scan-enable`` on the final layout of run
signoff-07.
Both edges are timed, so the change from shift to capture and back each
reach every scan enable within the shift period, and the tree keeps the
slew, load and fanout limits. The Liberty models carry the same path as
setup and hold arcs of ``scan_en``.

Spare cells
-----------

The layout carries 104 banks of spare cells for a change made in metal alone
(specification, section "Spare cells"). Each bank holds one set of the kinds
below, all LVT, and a TIELOx1 (``spare_<bank>_tie``) whose net
``spare_<bank>_low`` ties every spare input of the bank. Every spare output is
open. The spares are named ``spare_<bank>_<kind>_<index>``, are fixed in
place, and take no part in timing. Banks in the report unit's region hold four
delay cells, the others two.

.. include:: spare_cells.rst
   :start-after: .. part: kinds
   :end-before: .. part: banks

To use a spare, its input pins are cut from the bank's tie net and joined to
the logic in metal, and its output is joined to the loads. Inputs that the new
function leaves unused stay on the tie net, or move to the bank's spare
``tiehi`` where they must be 1. A spare is released again by joining its inputs
back to the tie net and opening its output. The spare gates, the bank's tie
cell and its tie net are dont_touch in the database, so the repairs never
resize or buffer them; the database also refuses to connect a pin of a
dont_touch instance or net, so a change clears the flag on the spare and on
the tie net that it cuts before it rewires them. A change must meet the same
limits as the rest, hold at FF included. A new or changed ``pclk`` register
bit needs about 120 ps of hold delay at FF, three to four of the bank's
HB4xp67 in series on its data input; a ``clk`` path needs one or two at most.
The hold census counts a spare once its output drives a load.

A spare flop is an SDFHx1 with its ``CLK``, ``D``, ``SI`` and ``SE`` tied low.
When a change uses it, its clock comes from a leaf buffer of the gate domain
whose registers it extends (the free-running ``clk`` tree, a lane's or the
report unit's gated branch, or the ``pclk`` tree), joined to the nearest leaf
net of that domain, and its ``SE`` from the nearest ``scan_en`` leaf. It then
joins the nearest chain between two flops of the same domain: the link into
it is cut from the chain and led through the spare's ``SI`` and ``QN``, with a
spare delay cell on the link where its hold at FF needs one, and the chain
record is renewed so that the scan shift simulation follows the new order.
Note that ``QN`` inverts, so the chain's polarity changes. Where no such link
can be made, the flop stays off the chains and is listed as an unscanned flop,
with its reason, in the change's record.

.. include:: spare_cells.rst
   :start-after: .. part: banks
   :end-before: .. part: end

Revision
~~~~~~~~

``ID[15:8]``, the revision, comes from eight tie-cell pairs in the report
unit, ``u_report.u_apb.g_revision[<bit>].u_revision``. In each pair one cell
drives the bit into the read multiplexer and the other, of the other value,
stands beside it with its output open. A new revision is set by moving each
changed bit's net from its driving cell to the other cell of the pair, a few
micrometres away, in metal. ``make spare-cells`` reads the revision back from
the final DEF, holds it to the RTL's and holds each pair within 5 um.

The revision names the block's function, and a later change of function takes
the next number, the same on every base that carries it (specification,
section "Revision 1"). The chip's own identification tells its tape-outs
apart.

.. list-table::
   :header-rows: 1

   * - release
     - base layers
     - revision
     - ``ID``
     - revision bits driven by
   * - 1.3
     - release 1.3's
     - 1
     - 0x54580104
     - bit 0 by its TIEHIx1 (``g_high.u_high``), bits 1 to 7 by their
       TIELOx1 (``g_low.u_low``)
   * - 1.4
     - release 1.3's, with new metal
     - 2, made in metal
     - 0x54580204
     - bit 0 moved to the open TIELOx1 of its pair (``g_high.u_low``), bit 1
       to the open TIEHIx1 of its pair (``g_low.u_high``)
   * - 2.0
     - new
     - 2, from the RTL
     - 0x54580204
     - bit 1 by its TIEHIx1 (``g_high.u_high``), bits 0 and 2 to 7 by their
       TIELOx1 (``g_low.u_low``)
   * - 2.1
     - new, every mask
     - 2, from the RTL, with the configuration copy repaired
     - 0x54580204
     - as release 2.0
   * - 2.2
     - release 2.1's, with one clock buffer resized
     - as release 2.1
     - 0x54580204
     - as release 2.0

Releases before 1.3 also read 0x54580104, from a constant that metal cannot
change. Revision 2 differs from revision 1 in the alarms alone
(specification, sections "Alarms" and "Revision 1").

Release 1.4 changed the masks of M2 to M7 and of the vias V1 to V6, twelve in
all, and left the base layers, M1, V0, M8, M9 and V8 as release 1.3's
(``runs/eco1-01.rst``), so a chip made with release 1.3's base layers takes
revision 2 with those twelve masks. Release 1.4's pins, outline, supply, port
budgets, clocks and scan chains are those of release 1.3, and its two
Liberty models differ from release 1.3's by at most 3.5 ps at SS and 1.7 ps
at FF in any table value (run ``eco1-01``). Its views are no longer committed
on the main line. They are rebuilt, with its GDS, netlist and SPEF, from its
commit bac4483 (``git checkout bac4483``, then ``make signoff``), which
writes revision 2's views into ``build/eco/views/``.

Release 2.1 is a new layout of every mask, built from the repaired RTL on
release 2.0's floorplan and scripts. Its outline, pins, supply, LEF, port
budgets and both SDC files are release 2.0's, and its Liberty models and
clock insertion are its own (see `Clocks`_). No metal change carries the
repair to release 2.0's base layers.

Release 2.2 is release 2.1's layout with ``clk_shift_reference`` resized
from BUFx8 to BUFx5 at its own origin, a DECAPx1 in the sites that this
frees, and the buffer's two nets routed again (``runs/reference-01.rst``).
It changes the base layers at that place and the metal of those two nets.
Its outline, pins, supply, LEF, port budgets, both SDC files and clock
insertion are release 2.1's, and its Liberty models are its own.

Arrangement in the chip
-----------------------

The chip-level trial (``make trial``, ``runs/trial-01.rst``) builds one column
of four of the chip's 16 instances with their neighbours, routes it with the
committed LEF and times it with the committed Liberty models. It stands for
the arrangement below.

The instances stand in orientation N in one column at the same x, their
origins 129.6 um apart. The bump grid repeats every 43.2 um for each rail,
so an instance lands on its bumps only where its origin moves by a multiple
of 43.2 um in either direction, and 129.6 um is the smallest such multiple
above the die's 115.83 um. It leaves channels of 13.77 um for the north
edge's APB, alarm, clock and reset wires and the next instance's scan wires,
which routed without a violation.

.. list-table::
   :header-rows: 1

   * - neighbour
     - place
     - clock
   * - crest-factor reduction, driving ``s_axis_*``
     - a register for each pin against the west edge, in the row of its pin
     - with the block's registers or later
   * - DAC interface, taking ``m_axis_*``
     - a register for each pin against the east edge, in the row of its pin
     - may be earlier than the block's registers
   * - radio controller, taking the alarms
     - its alarm registers in the channel north of the instance, beside the
       alarm pins
     - may be earlier
   * - APB master
     - one bus for the column, a select for each instance, and a buffer of
       its own beside each APB input pin of each instance
     - with the block's registers or later on the inputs

The scan chains run through the instances in order, ``scan_out[c]`` of one
instance to ``scan_in[c]`` of the next, and ``scan_en`` reaches each instance
through a buffer of its own. A neighbour that launches into the block must
not launch before the block's registers see the edge, which is one insertion
delay (see `Clocks`_) after the block's clock pin. In the trial the tree
builder gave the launching banks about 0.7 of the latency that it was asked
for, and three delay buffers on each of their clock nets took them to
185 ps at SS and 119 ps at FF after the instances' ``clk`` pins; the
capturing banks stand 49 ps and 29 ps after them. Pads on the chip's Pad
layer, 24 um across on the bump grid, join each instance's M9 supply pins by
V9 arrays, and the trial's check found all 108 supply ports of the four
instances joined.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - outside delay used at SS, FF
     - outside minimum at SS, FF
   * - stream in
     - 311 ps
     - 126.6 ps, 71.2 ps
     - +13.9 ps, +2.6 ps
   * - stream out
     - 356 ps
     - 163.0 ps, 109.6 ps
     - +58.8 ps, +46.6 ps
   * - alarms
     - 444 ps
     - 140.4 ps, 98.4 ps
     - +48.7 ps, +38.4 ps
   * - APB in
     - 2.0 ns
     - 848.3 ps, 473.6 ps
     - +187.9 ps, +88.1 ps
   * - APB out
     - 2.0 ns
     - 659.5 ps, 390.6 ps
     - +168.3 ps, +103.8 ps
   * - scan in, out and ``scan_en`` in shift
     - 3.0 ns
     - 902.1 ps, 915.0 ps at most
     - +26.6 ps at least

The outside delay is counted from the clock edge at the block's registers, as
the budgets are. With the real neighbour and tree, the stream inputs' hold
slack is +46.0 ps at SS and +16.0 ps at FF, where the block alone, with an
outside minimum of 0, has a few picoseconds (see `Open items`_). The top
timed with each instance flat, from its final netlist and extraction, agreed
with the Liberty-based timing within 1.5 ps at SS and 1.0 ps at FF on every
port (``make trial-flat``). That needs a timer that joins each instance's
extraction to the top's at the instance pins: the open timer, given the
extractions read under each instance's path, left those nets partly
unannotated and was up to 100 ps off. Both sides time each input of a gate
alone, as the sign-off's timer and the models do. The figures come from
``make trial`` and ``make trial-flat`` on the views of the layout of run
signoff-07 (commit e96b033).

Routing and keep-outs
---------------------

Signals route on M1 to M7, and the block's supply grid uses M8 and M9. The
LEF obstructs M1 to M9 over the whole die, so the chip routes no wire over
the block. Every signal pin touches the die's edge, on M4 on the west and
east edges and on M5 on the north and south edges, and lies under the
obstruction of its own layer, as the router's abstract writes it. A router
must therefore reach a pin on its own layer from outside the outline, and
accept a pin that an obstruction of its layer covers. The chip-level trial's
router does so for every pin of four instances with no violation. The same
router, given a LEF with each pin's obstruction cut back by the layer's
spacing, placed via landings on the neighbouring layers inside the openings
and ended with 3,833 violations against the obstructions, so the committed
LEF keeps the pins covered. A router that treats a covered pin as blocked
needs the obstruction of the pin's layer cut back around each pin by its
spacing, out to the edge, and must keep its via landings outside the die. No
halo is needed for the block's own rules, since the core stands 1.08 um
inside the die and no cell or macro lies in that margin.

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

The following stand open at this release. The first is a miss of the
project's own targets.

- Each lane's histogram pipeline and delay-line logic lie beside their own
  memory's pins, but the rest of each lane is placed freely. The inner lanes'
  input and peak units lie in the row's corners beside the outer lane's
  histogram and the outer lanes' east of the middle, so the stream paths of
  the two lanes in a row cross each other's memories (specification, section
  "Floorplan"). Three arrangements aimed at it are recorded in run
  ``derivative-01``. Sign-off timing is met on these paths as on every other.
- The memories are abstract views (see Estimates). The chip must bring their
  layout, and their timing, power and pin drop must be confirmed with real
  views.
- The DRC deck of the sign-off judges a sample of the die's 216 windows of
  9.65 um in each run. On release 2.2's layout the release run and 16
  further draws judged and passed 178 windows, and 38 were never judged, 23
  of them at least half over a memory (``runs/release-2.2.rst`` lists them).
- The stream inputs are timed for hold with an outside minimum of 0. In the
  trial, with the neighbour clocked as above, the top's worst hold at FF was
  +32.7 ps (release 2.1 +33.0 ps); a chip that clocks the crest-factor
  reduction registers earlier than the block's must time the stream inputs
  with its own tree.
- Flat timing of a chip with the block's netlist needs a timer that joins
  the block's extraction to the chip's at the block's pins; the open timer
  did not (see `Arrangement in the chip`_).
- Two mutants of the sign-off's mutant check survive: the APB error flag
  cleared while no access is in progress, which differs from the design only
  when a master abandons an access; and a delay-line read enable held during
  a core reset, which the project's own reset check catches. A third, the
  load of one register of lane 3's look-ahead minimum held on during a core
  reset, survived release 2.0's run and was set aside by the check's own rule
  in release 2.1's; it changes no output from any reset of the specified
  length, because the register's input reads 0 from the reset's second edge
  on, and ``make lookahead-planted`` holds it. The testbench's README gives
  the details.
- The trial placed one column of four instances, not the chip's 16, and did
  not analyse the top's own supply drop or run any rule check beyond the
  router's own. The Liberty models exist at SS and FF only; TT is covered by
  the committed SDC and the netlist with its SPEF.

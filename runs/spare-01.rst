spare-01: spare banks, revision pairs and the sign-off's extraction
===================================================================

Release 1.2 (commit 77eef51) had no spare cells, and its revision field was a
constant folded into the read multiplexer, so no change made in metal alone
could alter its function or say that it had changed. It also signed off at
+3.2 ps of hold at FF, where the flow had repaired to 5 ps on its own
extraction. This record covers four layouts built from the revision RTL (commit e427092,
51,183 synthesized cells) and the sign-off run ``signoff-06`` that renewed the
record on the last of them.

Extraction gap
--------------

On release 1.2's final layout (run ``signoff-05``, the same DEF as
``release-1.2``) the router's extraction and the sign-off's were each read by
the open timer, one corner a session, with the sign-off's libraries and the
``func`` constraints.

.. list-table::
   :header-rows: 1

   * - corner, check
     - router's extraction
     - sign-off's extraction
     - worst end
   * - SS setup
     - +31.35 ps
     - +36.12 ps
     - ``g_lane[1].u_lane.u_peak.g_component[0].half[12]``
   * - SS hold
     - +19.56 ps
     - +19.28 ps
     -
   * - FF hold
     - +4.55 ps
     - +3.18 ps
     - ``g_lane[1]`` delay line ``wdata_in[5]``, then ``wdata_in[15]``,
       lane 3 ``wdata_in[12]``

The sign-off extracts the DEF with the open extractor, the kit's rules and
the cut resistances of the kit's wire settings, which the technology LEF
lacks. The router's extraction guesses the cuts from their sizes, so it
differs on every net. The flow's extraction stages now run the open extractor
on the DEF with the same rules and resistances, and on release 1.2's DEF its
SPEF equals the sign-off's line for line. The flow never reads the sign-off's
output.

A smaller gap remains in the timer. The router's timer, with both corners and
both modes loaded, read hold at FF +4.0 ps in ``func`` and +3.7 ps in
``shift`` on the sign-off's SPEF of release 1.2, against the sign-off's
+3.2 ps, and +6.1 ps against +4.9 ps on the first layout below. Its register
at the mean clock arrival, which the port budgets count from, differs from the
sign-off's by a picosecond or so, and the worst hold paths on these layouts
are stream inputs counted from it. The ECO therefore aims at 7 ps, 2 ps above
the repair's margin.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - banks
     - spare area
     - worst reach
     - ECO aim
     - setup at SS
     - hold at FF
   * - a
     - 107
     - 191.8 um2
     - 21.1 um (hist0-delay0 gap), 20.2 um (south-east corner)
     - 6 ps
     - +40.6 ps
     - +4.9 ps
   * - b
     - 107
     - 191.8 um2
     - as a
     - 7 ps
     - +40.6 ps
     - +5.9 ps
   * - c
     - 104
     - 186.2 um2
     - 18.0 um
     - 7 ps
     - +39.4 ps
     - +6.3 ps
   * - d, ``signoff-06``
     - 104
     - 186.2 um2
     - 18.0 um
     - 7 ps
     - +42.4 ps
     - +5.2 ps

The slack columns are the sign-off's (``signoff run --only slack`` on layouts
a to c, the whole run on d), in both modes.

Layout a placed 107 banks on a lattice of 9.5 um computed from the core less
the memories, with one bank at the foot of each memory gap. Two faults
showed in ``make spare-cells``. The lattice ended short of the east edge, so a
corner cell lay 20.2 um from its nearest ao21, and in the gap between
histogram 0 and delay line 0 the bank stood in a pin channel at the core edge,
21.1 um from the pin buffers high on the histogram's east edge. The floorplan
stage had subtracted the memory halo from the channel as well, so it found no
room between the two channels, where 2.0 um is free.

Layout c runs the lattice one spacing past the core on every side and moves
the outer points in to the edge, chooses the widest spacing (10.86 um) whose
points off the memories number the 92 banks wanted, and stands each gap's
bank between the pin channels, 8 um above the core edge, below the
write-data pins' rows. The check then passed with a worst reach of 18.0 um,
in the same gap.

The first whole run on layout c failed the sign-off's crossing check, and
passed the other 28:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 153 s
           fail qualified/u_report.u_apb.enable_q: scan_out[2] takes u_report.u_apb.limit_q with no select, enable or clock gate that follows from a listed synchroniser out of pclk

The banks had moved the ``pclk`` run of the stitch order across the cut
between chains 2 and 3, so chain 2 ended on a ``pclk`` flop, and the scan
outputs are timed on ``clk``. Release 1.2 had the run inside chain 5 by
chance. The stitch now moves the ``pclk`` run to the middle of the chain that
holds most of it (768 flops in chain 3, with its two lockup latches), and the
floorplan check holds every chain's last flop to the ``clk`` tree, with a CI
case. Layout d is that order, and run ``signoff-06`` passed on it:

.. code-block:: text

   SIGNOFF PASS txpm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   spare-cells: PASS 104 banks, 2.11% of the standard-cell area, worst reach 18.0 um (tiehi), revision 0x01
   hold-census: PASS 1303 cells, limit 2482

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - layout d
   * - global route: edge usage, overflow
     - 24.00%, 0
     - 24.22%, 0
   * - global route: wire
     - 425.6 mm
     - 429.2 mm
   * - global route: setup at SS (router's timer)
     - +28.1 ps
     - +35.3 ps
   * - routed wire (sign-off)
     - 311.8 mm
     - 315.2 mm
   * - standard cells without spares
     - 8,604.07 um2
     - 8,619.56 um2
   * - spare cells
     - none
     - 1,780 cells, 186.22 um2
   * - hold census
     - 1,258 cells
     - 1,303 cells

The banks are fixed before global placement, so the logic is placed around
them. They add 0.2 points of routing use and 0.8% of global-route wire, 1.1% of
routed wire, and no overflow shows at the memory gaps' mouths, which stay
clear. The global-route setup figure is the router's own timer, which reads
setup about 5 ps lower than the sign-off on these layouts, so its rise is not
a cost of the banks.

Own checks
----------

``make own-checks`` on layout d first failed in eight checks. Three of them
(clock tree, smoother slack, ``scan_en`` tree) stopped because the clock
check counted the spares' 1,676 open outputs as nets without parasitics, and
the census counted the 104 spare flops as registers without a clock; both
now leave unused spares out, and pass. The Liberty models lay up to 12.2 ps
below the flat timing on ``apb_paddr[7]``, because the router's timer adds
6.8 ps to an AO32x1 arc whose two inputs carry one signal, which the
sign-off's timer does not. Keeping the coupling capacitances in the model
session changed nothing, and the open timer's model writer put about 8 ps on
every port; writing the models with each input timed alone brought them
within 1.4 ps.

Two checks still fail on layout d and stand in ``tb/pending``:

- ``check-floorplan-final``: histogram 2 faces its pins east, and its logic
  lies 12.0 um west of its middle, over the 10.2 um allowed. The floorplan
  chose the side from its trial placement, which has no spare banks, and the
  placement with the banks drew lane 2's histogram logic west (43.6 um mean
  at the stitch, 41.1 um on the final layout, against 59.2 um on release
  1.2).
- ``check-views``: the shift hand-off SDC gives the 88 ``pclk`` ports a setup
  slack at SS 4.96 ps from the block's own constraints, over the 3 ps allowed
  a shift reference. The nearest ``pclk`` buffer ahead of every clock gate
  arrives 4.96 ps from the register at the mean arrival (2.11 ps on release
  1.2).

Two trials of the floorplan stage were tried on histogram 2 outside the
record: a second trial placement with the banks in place put its logic
11.7 um east of its middle, and a trial that is timing- and routability-driven
like the flow's own placement put it east as well, so neither would have
turned the pins west. The floorplan's trial does not foresee where the flow's
placement draws that logic. For the ``pclk`` reference, the register at the
mean arrival stands behind the report unit's clock gate, whose path carries
more derated cells: at SS its late arrival comes 34.1 ps after its early one,
and the latest late arrival of a buffer ahead of every gate is 204.2 ps
against the register's 209.1 ps. No such buffer matches its late edge, so
separate references for the early and the late edge would not help either.
Both faults need a change to the layout, and so a new record.

Revision pairs
--------------

The eight pairs stand in the report unit. Synthesis keeps both cells of each
pair (16 tie cells kept), and detailed placement moves each open cell beside
its driver, 0.16 to 0.76 um apart on layout d. ``make spare-cells`` reads
the revision 0x01 from the driving cells. The locked testbench reads ``ID``
as 0x54580104, and the equivalence proof and the sign-off's ``rtl`` and
``equiv`` checks pass with the pairs and the spares in the netlist.

What was not run
----------------

Layouts a to c were judged with ``signoff run --only`` on their timing and,
for a, placement, structure, crossings and equivalence; c also had the whole
run that failed on crossings. The chip-level trial and the power tables were
run on layout d after ``signoff-06`` (see the README). The spares' use in an
ECO was not tried, and the release run and the further DRC draws of release
1.3 were not run.

trial-01: the hand-off views in a chip-level trial
==================================================

A small top stands in for the front-end chip around the block and uses the
block only through its committed views: the LEF to place and route, the
Liberty models to time. The run is ``make trial``, ``make trial-case`` and
``make trial-flat`` on commit cf4a00c, with the views of release 1.1
(commit 7de4c6f). The layout took about 30 s at four threads, the whole trial
about a minute, and the flat timing about three minutes.

.. image:: ../doc/trial.png
   :width: 200

Arrangement
-----------

Four instances of ``txpm`` stand in one column in orientation N, at
x = 34.56 um and 129.6 um apart from y = 15.12 um, on a die of 242.784 by
533.52 um. The block's grid and static drop were judged for the chip's bumps
on a 21.6 um grid, one rail to a row, filled as a checkerboard, so an
instance lands on bumps of its own rails only where its origin moves by a
multiple of 43.2 um. The die is 115.83 um high, and 129.6 um is the smallest
such multiple above it, which leaves a channel of 13.77 um for the north
edge's APB, alarm, clock and reset wires and the next instance's scan wires.
The channels routed, the tightest global-routing cell at 77%.

.. list-table::
   :header-rows: 1

   * - neighbour
     - what it holds
     - where it stands
   * - crest-factor reduction bank
     - 129 flops on ``clk`` driving ``s_axis_tdata`` and ``s_axis_tvalid``
     - against the west edge, each flop in the row of its pin
   * - DAC interface bank
     - 129 flops on ``clk`` taking ``m_axis_tdata`` and ``m_axis_tvalid``
     - against the east edge, each flop in the row of its pin
   * - radio controller bank
     - 8 flops on ``clk`` taking the alarms
     - in the channel north of the instance, 1.08 um above the alarm pins
   * - APB stage
     - one register stage on ``pclk`` driving the shared bus and a select for
       each instance, and the selected ``prdata``, ``pready`` and ``pslverr``
       back, registered
     - placed by the placer, mostly in the top channel
   * - ``scan_en``
     - a root buffer and one buffer for each instance
     - south of each instance's pin
   * - pin buffers
     - a BUFx4f for each input pin whose driver stands more than 5 um away
       or serves another instance (252: APB, scan and resets)
     - 1.5 um outside the edge, at the pin

The scan chains run from the top's ``scan_in[c]`` through instances 0 to 3 to
``scan_out[c]``. The top was synthesized from SystemVerilog in ``trial/``
around the SS model, which the layout and timing read as a cell.

Supply
------

Pads 24 um across on the Pad layer stand on the bump grid wherever a whole
pad lies on the die, 72 for VDD and 60 for VSS, and V9 arrays join each pad
to every M9 shape of its net beneath it. The check reads each port of each
supply pin of each instance in the LEF and fails when none of its shapes has
a V9 array of its own net under a pad of that net.

.. code-block:: text

   trial: supply VDD 72 pads, 348 V9 arrays
   trial: supply VSS 60 pads, 216 V9 arrays
   trial: supply 108 of 108 instance supply ports joined to a pad

The top's own cells have rails in every row and a mesh on M5 to M9 at the
sides of the die; their drop was not analysed.

Routing and the LEF
-------------------

With the committed LEF, whose obstructions cover M1 to M9 over the whole
die, pins included, the router reached every pin of every instance. The
layout has no open net and no violation in the router's own check:

.. code-block:: text

   trial: router check: 0 violations, 0 wiring faults

Two other LEFs of the same layout were tried first. With each pin's
obstruction cut back by the layer's spacing and out to the edge, the router
placed via landings on the layers next to the pin inside the openings and
ended with 3,833 violations (3,508 spacing, 324 shorts, one cut spacing), all
against the obstructions. With openings of exactly the pins' size it ended
with 8. The committed LEF therefore keeps the pins covered, and the
integration notes say what another router needs.

``make trial-case`` moves ``s_axis_tvalid`` 2 um in from the west edge in a
copy of the LEF (``tests/cases/trial_pin_off_edge.py``). The trial then
fails on that pin at each of the four instances and on nothing else:

.. code-block:: text

   trial: FAIL u_txpm_0/s_axis_tvalid is not reached
   ...
   trial: FAIL 4 faults, tables in build/trial-case/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge

Clock trees
-----------

Each tree comes from one root port. The Liberty models hold the block's own
insertion (195.5 ps at SS and 123.0 ps at FF from the pin to the registers'
mean), so the banks that launch into the block were asked for a quarter
period of latency against the instances' clock pins and those that capture
from it for 60 ps, and the tree builder gave about 0.7 of each. In the first
run the launching banks were clocked 42 ps (SS) and 19 ps (FF) before the
block's registers, the stream inputs' outside minimum fell to -1.9 ps at FF,
and the trial failed on it, though the top's hold slack was +13.0 ps. Delay
buffers on each clock net of the launching banks followed, two and then
three once the pin buffers had made the inputs' edges sharper.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - instances' clock pins
     - launching banks, after the pins
     - capturing banks, after the pins
   * - ``clk``
     - SS
     - 332.3 to 355.2 ps
     - +206.9 ps
     - +36.3 ps
   * - ``clk``
     - FF
     - 214.1 to 224.4 ps
     - +130.9 ps
     - +22.7 ps
   * - ``pclk``
     - SS
     - 235.0 to 255.6 ps
     - +221.1 ps
     - +50.8 ps
   * - ``pclk``
     - FF
     - 151.5 to 163.5 ps
     - +138.8 ps
     - +32.9 ps

Slack by interface
------------------

The top was timed in the open timer with the models and its own extraction,
at SS and FF, in ``func`` and in ``shift``. The outside delay that a
neighbour uses is the budget less the difference between the top's slack and
the model's slack with the specification's budget, moved by the block's
insertion so that it counts from the block's registers. The outside minimum
is the same on the hold side, which the block's own timing took as 0.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup slack
     - hold slack
     - outside delay used / budget
     - outside minimum
   * - stream in
     - SS
     - +553.2 ps
     - +85.2 ps
     - 162.2 / 311 ps
     - +29.2 ps
   * - stream in
     - FF
     - +693.2 ps
     - +24.5 ps
     - 95.7 / 311 ps
     - +7.3 ps
   * - stream out
     - SS
     - +458.1 ps
     - +161.2 ps
     - 186.4 / 356 ps
     - +65.4 ps
   * - stream out
     - FF
     - +633.7 ps
     - +86.5 ps
     - 119.6 / 356 ps
     - +46.9 ps
   * - alarms
     - SS
     - +443.7 ps
     - +235.4 ps
     - 137.4 / 444 ps
     - +82.8 ps
   * - alarms
     - FF
     - +620.8 ps
     - +128.4 ps
     - 96.3 / 444 ps
     - +58.3 ps
   * - APB in
     - SS, FF
     - +2,644.3, +3,665.9 ps
     - +330.9, +102.8 ps
     - 830.6, 456.4 / 2,000 ps
     - +127.3, +64.7 ps
   * - APB out
     - SS, FF
     - +3,725.9, +4,224.8 ps
     - +398.7, +148.8 ps
     - 634.2, 378.0 / 2,000 ps
     - +208.2, +122.7 ps
   * - ``rst_n``
     - SS, FF
     - 
     - not checked
     - 536.1, 276.9 / 889 ps
     - 
   * - ``presetn``
     - SS, FF
     - 
     - not checked
     - 466.8, 282.5 / 5,000 ps
     - 
   * - scan in, scan out, ``scan_en`` (shift)
     - SS, FF
     - 
     - 
     - 833.8, 908.2 / 3,000 ps at most
     - +24.5 ps at least

The top's own worst paths: setup +238.8 ps and hold +85.2 ps in ``func`` at
SS, +446.5 ps and +24.5 ps at FF; in ``shift`` hold +25.6 ps at SS and
+14.5 ps at FF. The tester is taken to change ``scan_in`` and ``scan_en``
1 ns after its clock edge at the chip's pins, and the chip's own stream,
alarm and APB ports stand for registers on the same trees, whose hold
belongs to the chip.

The stream-input hold with the real neighbour and tree is +85.2 ps at SS and
+24.5 ps at FF (``u_txpm_1/s_axis_tdata[14]``), where the block alone with an
outside minimum of 0 has a few picoseconds at FF. The neighbour's
clock-to-output and wire give the block's inputs 7.3 ps more than that
minimum at FF.

Flat against the models
-----------------------

``make trial-flat`` times the same routed top in ``func`` with each
instance's final netlist and extraction read under its path, and compares
every block port's slack (the scan and reset ports aside) with the
Liberty-based timing, against the 4 ps that the integration notes state for
the views.

.. code-block:: text

   corner  mode  pins  worst setup difference (ps)  at                      worst hold difference (ps)  at
   ss      func  1412  -2.9                         u_txpm_2/m_axis_tvalid  -2.5                        u_txpm_2/s_axis_tdata[31]
   ff      func  1412  -2.3                         u_txpm_3/m_axis_tvalid  -1.9                        u_txpm_3/s_axis_tdata[31]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt

The first two attempts timed both sides in the open timer and failed by up to
54 ps and then, with the block's extraction read before the top's, 103 ps.
That timer, given each instance's extraction under its path, joined neither
extraction to the other on the nets through the instance pins: 988 drivers
stayed unannotated and 1,496 in part. The router's timer joins them, and
with the Liberty-based side timed there as well the two agree within the
views' tolerance; the interfaces above are still judged in the open timer.

Not checked
-----------

The top's own supply drop, antennas, fill and any rule beyond the router's
own check were not run, and the 16 instances of the chip were not placed
together. The flat comparison covers ``func``; ``shift`` and the reset and
scan ports were timed with the models only.

.. list-table::
   :header-rows: 1

   * - figure
     - first runs on the views of release 1.1
     - this run
   * - router violations
     - 0
     - 0
   * - stream-in outside minimum at FF
     - -1.9 ps (fail)
     - +7.3 ps
   * - stream-in hold at the top, FF
     - +13.0 ps
     - +24.5 ps
   * - flat against models, worst
     - 54.2 ps in the open timer (fail)
     - 2.9 ps in the router's timer

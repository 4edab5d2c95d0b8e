signoff-07: clock gates sized for the shift reference, and histogram 2's pin side
==================================================================================

The first release build of 1.3 (run ``candidate-1.3``, commit 022d8b9) signed
off, but two of the project's own checks failed on its layout. The hand-off
SDC of mode ``shift`` counted the ``pclk`` port budgets from a buffer
4.96 ps from the register at the mean arrival, over the 3 ps that
``make check-views`` allows a shift reference, and histogram 2's logic lay
12.0 um from its middle on the side away from its pins, over the 10.2 um
that ``check-floorplan-final`` allows. This record covers the fix of the
first, the attempts on the second, and the sign-off run ``signoff-07`` that
renewed the record on the new layout (commit ec9d061).

Shift reference
---------------

The register at the mean ``pclk`` arrival is a register-file flop behind one
of the report unit's 77 byte gates. Those gates drive their eight flops
directly, and an ICGx1 gives them 59 ps of slew at SS and a late arrival
44.5 ps after its input against an early one 34.1 ps after it. The
register's late arrival came 34.1 ps after its early one, while no buffer
ahead of every gate spread more than about 29 ps, so no buffer matched both
edges. Sizing a leaf buffer was tried first on the extraction of the
candidate layout, with the open timer: the buffer nearest the register
(``clkbuf_leaf_13_pclk``) as BUFx4f, BUFx6f and BUFx8 in LVT and SLVT came
no nearer than 4.4 ps. Sizing the gates instead narrows the register's own
spread, and the register at the mean arrival is chosen again from the new
arrivals:

.. list-table::
   :header-rows: 1

   * - report unit gates (what-if on the candidate layout)
     - register at the mean arrival, SS early and late
     - nearest buffer ahead of the gates
   * - ICGx1, as built
     - 174.99, 209.12 ps
     - 4.96 ps
   * - every gate ICGx2
     - 175.48, 204.78 ps
     - 1.82 ps
   * - every gate ICGx3
     - 175.99, 205.49 ps
     - 1.34 ps
   * - every gate ICGx4
     - 177.82, 207.78 ps
     - 3.64 ps
   * - gates that drive flops directly, ICGx2
     - 175.86, 205.31 ps
     - 1.73 ps
   * - gates that drive flops directly, ICGx3
     - 175.83, 205.28 ps
     - 1.88 ps

The clock-tree stage now sizes each gate that drives flops with no buffer
between to ICGx2, after the builder has made the tree, so the tree itself is
the candidate's. On the rebuilt layout that is 27 gates, all of ``pclk``,
for 0.4 um2 more. The flow's reference stage
puts ``pclk_shift_reference`` 2.27 ps and ``clk_shift_reference`` 2.56 ps
from their registers, and ``make check-views`` passes the ``shift`` SDC with
its worst port 2.56 ps (hold at SS) from the block's own constraints.

Histogram 2's pin side
----------------------

Histogram 2 stands on the north row with its pins east, toward delay line 2.
On the final layout the cells on its read-data pins sit against its west
edge (6.9 um west of its middle), and the cells on its address pins lie 24 to
30 um west, beside the bin pipeline; only the write-data buffers sit near the
pins. The floorplan turns each memory's pins toward its logic from a trial
placement, which puts this logic east. Four attempts were made on it:

.. list-table::
   :header-rows: 1

   * - attempt
     - histogram 2's logic
     - result
   * - second trial with the spare banks in place (run ``spare-01``)
     - +11.7 um in the trial
     - pins stay east
   * - trial timing- and routability-driven like the flow's placement
     - east in the trial
     - pins stay east
   * - each memory pin counted once in the trial, at the middle of its net's
       cells, since repair leaves one buffer on each pin
     - +1.2 um in the trial
     - pins stay east, layout as before, -12.0 um
   * - a gap one pin channel wider (20 um) wherever two pin channels face
       each other, so that every gap keeps 8 um of open rows
     - -10.0 um on the final layout
     - passes by 0.2 um, but see below

The wider gaps moved the four histograms 6 um west. The logic still sat at
histogram 2's west edge, so the room on its pin side did not draw it there.
The clock tree builder then made a tree one level shallower (mean arrival
179.3 ps at SS, against 194.0 ps), and the project's clock check failed on
it: port-register skew 31.7 ps against the 30 ps allowed, and 76.0 ps of
slew at TT on a memory clock buffer's input against 60 ps. Setup at SS fell
to +36.1 ps at sign-off (``--only slack``) and the spare reach in the wider
gap to 19.3 um. That layout was not taken, and the third attempt changed no
memory's side, so neither change was kept.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's slack check, own checks)
     - gates ICGx2
     - gates ICGx2 and wider gaps
   * - setup at SS
     - +40.7 ps
     - +36.1 ps
   * - hold at FF
     - +5.5 ps
     - +6.7 ps
   * - histogram 2's logic from its middle
     - -12.0 um (fails)
     - -10.0 um
   * - port-register skew
     - 15.9 ps
     - 31.7 ps (fails)
   * - clock slew at TT
     - passes
     - 76.0 ps (fails)
   * - global-route wire
     - 428,707 um
     - 437,508 um
   * - shift reference
     - 2.27 ps
     - 1.85 ps

``check-floorplan-final`` therefore stays open in ``tb/pending``, with the
best layout that passes everything else released.

Sign-off
--------

Run ``signoff-07`` rebuilt the block from synthesis in the working checkout
(commit ec9d061, ``build/`` on an empty cache folder) with
``make signoff SIGNOFF_FLAGS=--record POWER_RUN=signoff-07``, in 28 minutes.
The synthesized netlist equals the candidate's (51,174 cells), and the flow
up to the clock tree is the candidate's too, since the floorplan did not
change. Every check of the sign-off command passed except ``rebuilt``, which
compares the views built from this layout with the committed ones; the
Liberty models of the new layout were then committed (``make views-commit``),
and the LEF and both SDCs were already equal. The record was renewed:

.. code-block:: text

   FAIL  rebuilt      3 of 5 items passed
         fail views/txpm_ff.lib: 1 entries differ from build/views/txpm_ff.lib: (its groups)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8809.7 wire_length_um=3.145e+05 power_mw=107.56 period_ns=0.889 setup_slack_ns=0.040701 hold_slack_ns=0.005486 ...

.. list-table::
   :header-rows: 1

   * - figure
     - candidate-1.3
     - signoff-07
   * - setup at SS
     - +42.4 ps
     - +40.7 ps
   * - hold at FF, func and shift
     - +5.2 ps
     - +5.5 ps
   * - cell area, with the spares
     - 8,805.78 um2
     - 8,809.75 um2
   * - routed wire
     - 315.2 mm
     - 314.5 mm
   * - power at TT, workload stream window
     - 107.46 mW
     - 107.57 mW

After the sign-off run, ``make trial`` failed on the new views: the outside
minimum of lane data into instance 1 came out 1.0 to 2.5 ps below 0 at FF
(129 ports). The trial's top tree came out one path depth range later than
on the candidate's views (latency 545.7 to 769.7 ps against 418.2 to
639.3 ps, depth 17 to 24 against 10 to 18), and the instances' clock pins
spread over 19.1 ps at FF against 6.7 ps, so instance 1's stream-input hold
at the top fell from +28.3 ps to +16.0 ps. The trial converts each port's
slack from the model's pin-referenced budget to the specification's
register-referenced one with the block's insertion, and that setting was
still release 1.1's (123.0 ps at FF). This layout's is 117.9 ps at FF and
188.4 ps at SS for ``clk``, and 116.8 ps and 184.7 ps for ``pclk``
(``make clock-tree`` with a BUFx4 on the pin, less that driver's delay), and
the trial now takes those.

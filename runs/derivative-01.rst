derivative-01: why each lane lay beside the other lane's memories
================================================================

Release 1.3's picture shows each lane's logic beside the other lane's
memories in its row. This record gives the cause, found on release 1.3's
floorplan rebuilt at global placement, the three floorplans designed against
it, each taken through the clock tree and global route, and the one taken for
release 2.0 (commit d910b29). The figures come from ``make lane-figures``
(``scripts/lane_figures.py``) on the DEF of each stage: cells without a
hierarchical name take their lane and unit from their neighbours, and the pin
point of a memory is the middle of the signal pins on its pin edge.

Cause
-----

Release 1.3's floorplan, rebuilt from its commit, at global placement (its
``3_1_place_global.def``). Distances are from each unit's centroid to the pin
point of each memory of the lane's row, in um.

.. list-table::
   :header-rows: 1

   * - lane, unit
     - centroid (um)
     - own histogram
     - partner's histogram
     - own delay line
     - partner's delay line
   * - 0 input and peak
     - 12.6, 18.8
     - 46.6
     - 24.3
     - 63.7
     - 86.0
   * - 0 histogram pipeline
     - 38.4, 40.0
     - 42.0
     - 26.2
     - 59.0
     - 81.3
   * - 0 delay line
     - 64.6, 12.9
     - 11.2
     - 33.6
     - 8.0
     - 30.3
   * - 1 input and peak
     - 97.3, 26.0
     - 71.1
     - 48.7
     - 15.4
     - 37.8
   * - 1 histogram pipeline
     - 54.3, 32.5
     - 34.7
     - 18.7
     - 58.0
     - 35.7
   * - 1 delay line
     - 97.1, 17.4
     - 62.3
     - 40.0
     - 6.6
     - 29.0
   * - 2 input and peak
     - 13.1, 97.9
     - 45.4
     - 23.0
     - 62.4
     - 84.7
   * - 2 histogram pipeline
     - 34.2, 69.4
     - 52.6
     - 30.3
     - 69.7
     - 92.0
   * - 2 delay line
     - 61.2, 101.1
     - 6.0
     - 28.4
     - 11.0
     - 33.4
   * - 3 input and peak
     - 78.3, 81.3
     - 60.6
     - 38.3
     - 36.1
     - 27.3
   * - 3 histogram pipeline
     - 42.8, 76.6
     - 29.9
     - 36.8
     - 76.2
     - 53.8
   * - 3 delay line
     - 89.4, 100.1
     - 55.6
     - 33.2
     - 6.1
     - 19.6

The other units (target and look-ahead minimum, smoother, gain multiply and
output) of every lane lie at x 118 to 155 um, near the output pins.

Three things together put the lanes beside the wrong memories.

- Nothing held a lane to its pins. The input registers were free to leave
  them, and lanes 1 and 3 took their input registers and peak path to the
  middle of the die (x 97.3 and 78.3 um, 80 to 97 um from their pins; in the
  final layout lane 1's input registers stood at x 79.8 um). In each row one
  lane filled the corners by the pins and the other the middle, and which lane
  went where came from the placer's spreading, not from the memories.
- The histogram pipelines of both lanes of a row gathered in one place, at x
  34 to 54 um between the rows, where the report unit and the mean unit read
  and feed them. Each lay beside whichever histogram was nearest, so lanes 0,
  1 and 2 were nearer the partner's histogram (5 of 8 checks pass).
- The floorplan turned each memory's pins toward the cells that a trial
  placement put beside it. Those were often the other lane's: histograms 1 and
  0 both faced the gap where both lanes' pipelines lay. The final placement
  need not repeat the trial, which is how histogram 2 came to face away from
  its logic by 12.0 um.

The delay-line logic is small and lay at its own memory's pins in every lane.

That the memory order itself was not the cause shows in candidate P1 below:
with the nesting of each row reversed, lanes 0 and 1 traded places with it
(lane 1 at the corners, lane 0 in the middle), and two histogram checks still
failed.

Candidates
----------

Each candidate places the memories by plan in the floorplan script, with the
same order and orientations, and differs in what holds the logic during
global placement. A gap that one memory's pins face is 14 um, one that two
face is 30 um, one that no pins face is the two halos. Each was taken through
the clock tree and global route on revision 2's netlist. Column R is release
1.3's floorplan on the same netlist. R, P1 and P3 size the tree's buffers from
65 ps at SS, P2 from 80 ps (see below).

- P1, planned rows. In each row the outer lane's histogram (lane 0 south,
  lane 3 north) stands first with its pins west toward the corner that its
  input pins pull its logic into, and its delay line stands east of the
  middle with its pins east toward its gain and output. The inner lane's
  histogram and delay line face each other across one channel that opens
  toward the inner lane's band. The mean memory closes the north row with its
  pins west toward the mean and report units. Each stream register is placed
  in the row beside its pin and fixed, as the port budgets assume.
- P2, P1 with lane bands. Every cell of a lane (by name, and by its
  neighbours for gates) is held in a region: the outer lane along the core
  edge, the inner lane in a 13 um band beyond it and down its channel. The
  mean memory faces east onto a 10 um column kept for the shared units.
- P3, P1 with memory units held at their pins. Each lane's histogram pipeline
  and delay-line logic is held in a 12 um strip on its own memory's pin side,
  as tall as its cells need at a density of 0.6. The rest of the lane is free.
  The histogram's increment and forwarding must close within about 490 ps
  after the memory's read, which is the timing reason for the strip.

The regions serve global placement alone and are removed before the database
is saved.

.. list-table::
   :header-rows: 1

   * - figure
     - R
     - P1
     - P2
     - P3
   * - wire at global placement (HPWL)
     - 241,810 um
     - 238,918 um
     - 308,021 um
     - 256,187 um
   * - HPWL after legalisation and repair
     - 280,905 um
     - 277,850 um
     - 342,195 um
     - 295,938 um
   * - placed setup at SS
     - +29.0 ps
     - +12.3 ps
     - +19.0 ps
     - +28.1 ps
   * - global route wire, overflow
     - 439,220 um, none
     - 427,529 um, none
     - 500,726 um, 2 gcell edges
     - 445,247 um, none
   * - after the tree: setup SS, hold FF
     - +29.6, +5.2 ps
     - +27.0, +5.3 ps
     - +4.5, +5.3 ps
     - +31.1, +5.3 ps
   * - mean clk arrival SS, FF
     - 188.6, 116.0 ps
     - 189.1, 116.7 ps
     - 193.1, 119.5 ps
     - 191.8, 118.6 ps
   * - mean pclk arrival SS, FF
     - 192.2, 123.3 ps
     - 181.4, 112.2 ps
     - 194.4, 124.2 ps
     - 188.1, 117.2 ps
   * - port-register skew (limit 30 ps)
     - 33.1 ps
     - 10.9 ps
     - 19.0 ps
     - 22.0 ps
   * - worst clock slew at TT (limit 60 ps)
     - 55.0 ps
     - 53.0 ps
     - 64.3 ps
     - 58.2 ps
   * - memory pin sides (check-floorplan)
     - all pass
     - all pass
     - mean memory fails
     - all pass
   * - lane-figures
     - 6 of 8
     - 6 of 8
     - 6 of 8
     - 8 of 8
   * - cells nearest their own lane's memories, lanes 0 to 3
     - 17, 57, 13, 41%
     - 64, 16, 14, 21%
     - 97, 47, 51, 36%
     - 68, 53, 25, 37%

The memory-side figures are from the tree's layout. Every memory in P1 and P3
has its logic on its pin side or within 2.0 um of its middle on the other
side, at least 8.2 um inside the check's allowance of 10.2 um. The clock figures are the
flow's and ``make clock-tree``'s after the tree, with estimated wires.

P1 kept the wire short, but the lanes still chose their places by spreading:
lanes 0 and 3's histogram pipelines lay nearer the partner's histogram, and
lane 1's cells lay mostly beside lane 0's memories. P2 put every lane in its
own band (97% of lane 0's cells nearest its own memories) at 23% more wire;
the thin inner bands and the shared units squeezed into the middle cost 25 ps
of setup after the tree, two gcell edges overflowed, six clock pins went over
60 ps at TT, and the inner lanes' histogram pipelines still lay far from their
memories, in their bands. P3 holds only the units that serve the memories,
keeps the placed setup of R, and passes every check, for 5.4% more wire than
R after legalisation and 1.4% more at global route.

P3 was taken. A fourth arrangement, P3 with each lane's input and output
units also held in strips at their pins, was tried at global placement only:
it left the same 8 of 8 but 13% more wire than R and +4.9 ps of placed setup,
so it went no further.

What failed on the way
----------------------

- The first route of P3 left 643 violations, all on the pins of histograms 0
  and 3, which face west at x 26.784 um. There an M5 track runs 12 nm inside
  the pin edge, too close for a via. The floorplan now moves a memory one site
  east while an M5 track lies less than half a pitch inside its pin edge, and
  the route of the moved floorplan left none.
- With the tree's sizing from 80 ps at SS, P3's tree had one buffer of a
  gated branch at 60.9 ps at TT, while no pin at SS was over 75 ps. The tree
  now sizes from 65 ps at SS, which gave 58.2 ps.
- P2 and P3 first stopped in the clock-tree stage: repair had put an inverter
  pair on a scan input, and the scan reorder, which followed buffers only,
  found no first flop in two chains. The reorder now passes inverters too.

The derivative at global placement
----------------------------------

The floorplan taken (P3 with the track rule, commit d910b29), at global
placement:

.. list-table::
   :header-rows: 1

   * - lane, unit
     - centroid (um)
     - own histogram
     - partner's histogram
     - own delay line
     - partner's delay line
   * - 0 input and peak
     - 109.0, 21.8
     - 86.9
     - 68.0
     - 22.2
     - 41.0
   * - 0 histogram pipeline
     - 19.6, 23.3
     - 13.6
     - 32.5
     - 84.3
     - 65.5
   * - 0 delay line
     - 100.8, 11.6
     - 79.4
     - 60.5
     - 8.7
     - 27.5
   * - 1 input and peak
     - 60.3, 38.3
     - 35.7
     - 54.6
     - 39.7
     - 58.6
   * - 1 histogram pipeline
     - 54.6, 24.4
     - 16.2
     - 35.1
     - 31.6
     - 50.4
   * - 1 delay line
     - 67.7, 14.3
     - 24.7
     - 43.6
     - 8.3
     - 27.2
   * - 2 input and peak
     - 8.0, 77.6
     - 58.9
     - 40.1
     - 91.9
     - 110.8
   * - 2 histogram pipeline
     - 54.2, 92.1
     - 15.1
     - 34.0
     - 31.3
     - 50.1
   * - 2 delay line
     - 63.9, 102.1
     - 21.4
     - 40.3
     - 12.2
     - 31.0
   * - 3 input and peak
     - 97.5, 88.6
     - 80.8
     - 61.9
     - 16.1
     - 34.9
   * - 3 histogram pipeline
     - 19.1, 92.8
     - 13.8
     - 32.7
     - 84.5
     - 65.7
   * - 3 delay line
     - 101.1, 104.0
     - 79.4
     - 60.5
     - 8.6
     - 27.5

Every histogram pipeline and delay line is 18.8 to 18.9 um nearer its own
memory than the partner's. The input and peak units of the outer lanes still lie east of
the middle (lane 0 at x 109.0 um, lane 3 at x 97.5 um), so their 32-bit
sample runs about 100 um from the input registers at the west edge; only the
units that serve the memories are held, and holding the input units as well
cost the wire and setup given above.

The sign-off of this floorplan (run ``derivative-02``) turned the outer
lanes' histograms east and changed the clock tree; the release's own figures
stand in the specification's floorplan section and in run ``derivative-02``.

synth-01: first synthesis at full size
======================================

The first synthesis of the complete RTL at ``LANES`` = 4 (commit fda4056)
mapped to ASAP7 LVT and SLVT at SS, with registers kept by name.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 53,404
   * - registers
     - 11,113
   * - LVT / SLVT
     - 47,775 / 5,620 (10.5% SLVT)
   * - cell area
     - 10,384 um2

The plan estimated about 48,500 synthesized cells. The report unit is the
main excess: it keeps three copies of the 576-bit register file (APB side,
holding register and core side), about 7,100 cells against 2,500 planned.
Keeping registers by name costs about 5% more.

The sizing rule sets ``LANES`` nearest 50,000 cells. Four lanes give 53,404
synthesized and 56,258 placed (``place-01``); three lanes would remove about
12,000 cells and land near 41,000. ``LANES`` stays at 4, which also matches
the shared memory's 64 block sums for each of four lanes.

The synthesis estimate before placement showed -108 ps on histogram
write-data paths, with ideal wires by fan-out. Placement with repair cleared
them (``place-01``: WNS +50.8 ps), so no RTL change followed.

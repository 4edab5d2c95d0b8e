derivative-02: the first sign-off of the derivative, the shift reference and the spare reach
============================================================================================

The floorplan taken in run ``derivative-01`` was built to the final layout
and signed off with ``make signoff SIGNOFF_FLAGS=--record`` (commit c322f1f).
The sign-off command passed, and two of the project's own checks failed. This
record gives both causes, the fixes, and the recorded run on the fixed layout
(commit 35d3e08).

First layout
------------

::

    SIGNOFF PASS txpm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check-views: sdc shift FAIL ... 372 ports on a shift reference ahead of the gates 3.0 ps
    final: pclk_shift_reference is clkbuf_leaf_19_pclk (ungated), 6.61 ps from the register at the mean arrival
    spare-cells: FAIL reach: u_mean.u_ram.u_macro_3423 at (123.4, 80.6) is 21.4 um from the nearest spare xor2, over 20 um

Setup at SS was +39.7 ps, hold at FF +6.2 ps, the wire 332,129 um and the
power on the workload 107.9 mW. ``check-floorplan-final`` and
``lane-figures`` passed, and the own checks were stopped after the failures
above, since the layout was to change.

Shift reference
---------------

The hand-off SDC of mode ``shift`` counts the ``pclk`` budgets from a buffer
ahead of every clock gate, whose arrivals must lie within 3 ps of those of the
register at the mean arrival. The tree builder had put a BUFx8 behind 49 of
the report unit's byte gates, each gate driving eight flops within 3 to 9 um,
to balance them against the rest of the tree. The gated registers, and with
them the register at the mean arrival, came about 6.6 ps after every buffer
ahead of the gates at SS (late 204.2 ps at the register against 196.5 ps at
the latest ungated leaf, by the flow's estimate).

Two fixes were tried on the rebuilt layout:

.. list-table::
   :header-rows: 1

   * - clock tree
     - ``clk_shift_reference``
     - ``pclk`` reference
   * - as built (first layout)
     - 1.81 ps
     - shift reference 6.61 ps
   * - the balancing buffers behind gates of at most 10 flops removed
       after the tree (51 buffers)
     - 3.73 ps
     - 0.77 ps, ungated, so no shift reference is needed
   * - every clock gate sized to ICGx2 before the tree
     - 2.20 ps
     - 0.81 ps, ungated

Removing the buffers put the ``pclk`` reference ahead of the gates, but the
register at the mean ``clk`` arrival, behind a lane's ICGx1, then had its late
arrival at SS 3.7 ps after every buffer ahead of the gates. Behind an ICGx1 a
register's late arrival comes well after its early one, because the 5% derate
acts on the gate's own delay. Sized to ICGx2 before the tree, the gates are
faster, and the builder balances the tree against them as they stay. It then
adds no buffer behind the byte gates, and the sizing of gates that drive flops
after the tree has nothing left to do, so both post-tree steps were dropped.

Spare reach
-----------

The floorplan keeps spare banks out of the mouth of each gap between
memories, where its wires leave the row. The mouth ran from the end of the
shorter memory to the end of the taller one, 4 um beyond each. With the mean
memory (42 um tall) 30 um east of delay line 3 (28 um tall), that kept a box
of 30 by 22 um clear below delay line 3, and the tie cells at the mean
memory's pins, at y 80 um, were 20.1 to 21.4 um from the nearest spare of ten
kinds. The mouth is now 4 um either side of the shorter memory's end, where
the gap opens. Past it only the taller memory's side stands, with its own pin
channel. The rebuilt floorplan has 99 banks (104 in the first layout), and the
worst reach is 19.3 um.

Second layout
-------------

``signoff run signoff/txpm.toml --record`` on the fixed layout (commit
35d3e08) gave:

::

    SIGNOFF PASS txpm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=8857.7 wire_length_um=3.3137e+05 power_mw=107.85
      period_ns=0.889 setup_slack_ns=0.03498 hold_slack_ns=0.006641 ...

Beside it, on the same layout, ``make check-views`` passed 11 of 11 (its case
failing as it must), and ``make trial trial-case``, ``spare-cells`` (worst
reach 19.3 um), ``clock-tree`` (port registers 17.2 ps from the mean, clock
slew 59.8 ps at TT), ``check-floorplan-final``, ``lane-figures`` (8 of 8),
``slvt-share``, ``smoother-slack``, ``scan-shift`` and ``scan-enable``
passed. CI on that commit then failed its floorplan check (below), so this layout
was not released.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - fixed layout
   * - setup at SS (sign-off)
     - +39.7 ps
     - +35.0 ps
   * - hold at FF (sign-off)
     - +6.2 ps
     - +6.6 ps
   * - wire
     - 332,129 um
     - 331,370 um
   * - standard-cell area
     - 8,832.2 um2
     - 8,857.7 um2
   * - power on the workload at TT
     - 107.9 mW
     - 107.8 mW
   * - ``pclk`` reference ahead of the gates
     - 6.61 ps (shift reference)
     - 0.81 ps
   * - worst spare reach
     - 21.4 um
     - 19.3 um

The clock slew at TT is 0.2 ps inside its 60 ps. It is read on the final
layout with the extracted wires, and the sign-off's own slew check, against
Liberty's limits, passes with room.

Outer histograms turned east
----------------------------

CI judges the memory pin sides on the scan-stitched global placement, where
the nets at a memory's pins are not yet buffered and count every load. There
the loads of histograms 0 and 3, facing west onto their pipeline's strip,
lay 22.9 and 22.3 um east of their middle, because the report and mean units
that read and feed the histograms stand east of them:

::

    check_floorplan: FAIL  hist0 pins face west, its logic lies +22.9 um from its middle (550 pins)
    check_floorplan: FAIL  hist3 pins face west, its logic lies +22.3 um from its middle (565 pins)

On the final layout, after repair had buffered those nets at the pins, both
passed at -12 um. Both histograms now face east onto a 14 um gap that holds
their pipeline's strip, and every memory passes at global placement (hist0
+26.3 um, hist3 +26.1 um, pins east) and on the final layout.

The new tree's root net ran 332 um from the root buffer to its farthest
load, which read 62.7 ps at TT on the final layout (2 pins over 60 ps), and
sizing the tree's buffers from 55 ps at SS left it at 62.7 ps, since the
root buffer is the largest and the slew is the wire's. The builder now aims
at 50 ps instead of 60 ps and divides that net, and the worst clock pin reads
48.7 ps at TT.

The recorded run on this layout (commit 0917f6a), ``signoff run
signoff/txpm.toml --record``, renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS txpm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=8839 wire_length_um=3.2999e+05 power_mw=107.66
      period_ns=0.889 setup_slack_ns=0.035548 hold_slack_ns=0.006544 ...

CI on commit 0917f6a passed 9 of 9 in 14.2 minutes. ``make own-checks`` on
the same layout passed every check and failing case, among them
``check-views`` (11 of 11), ``check-floorplan-final``, ``lane-figures`` (8 of
8), ``hold-census`` (1,359 cells against 2,482) and ``spare-cells`` (104 banks,
2.11% of the standard-cell area, worst reach 17.1 um, revision 0x02), and
``make power-report`` gave the standard cells 8,652.73 um2 without the spare
cells (limit 8,690) and 33.463 mW at TT with them (limit 33.65). On the
second layout the same report had read 33.654 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (revision 2)
     - derivative (commit 0917f6a)
   * - setup at SS (sign-off)
     - +40.7 ps
     - +35.5 ps
   * - hold at FF (sign-off, func and shift)
     - +5.2 ps
     - +6.5 ps
   * - wire
     - 315,507 um
     - 329,986 um (+4.6%)
   * - standard-cell area
     - 8,809.8 um2
     - 8,839.0 um2
   * - power on the workload at TT
     - 107.6 mW
     - 107.7 mW
   * - lane-figures
     - 5 of 8 (release 1.3's layout)
     - 8 of 8
   * - memories with their logic on the pin side
     - 8 of 9 (histogram 2 12.0 um on the far side)
     - 9 of 9
   * - worst clock pin slew at TT
     - 53.9 ps
     - 48.7 ps
   * - port registers from the mean arrival
     - 15.9 ps
     - 16.7 ps

The wire is longer by 4.6%: the histogram pipelines and delay-line logic now
stand at their own memories rather than where the lanes' other logic and the
report unit drew them, and the outer lanes' input units lie east of the
middle, about 100 um from their input registers at the west edge.

DRC windows
-----------

The recorded run's DRC deck judged 44 of the die's 216 windows. Four seeded
draws on the same layout (``signoff run signoff/txpm.toml --only drc --seed
N``, seeds 1 to 4, two at a time with nothing else running) each passed and
judged 44 windows, and together with the recorded run they judged 131
(``scripts/drc_windows.py``). The draws stopped there for time; the release
run and its draws are still to come. The 85 windows never judged, with the
share of each over a memory (29 of them at least half over one), are::

   0.6 (0%), 0.7 (0%), 0.8 (0%), 1.3 (0%), 1.7 (0%), 1.9 (0%), 1.10 (0%), 1.11 (0%)
   2.0 (20%), 2.2 (23%), 2.3 (13%), 2.5 (0%), 2.9 (23%), 2.11 (20%), 3.0 (57%), 3.1 (64%)
   3.2 (64%), 3.5 (0%), 3.7 (0%), 3.9 (64%), 3.10 (64%), 3.11 (57%), 4.1 (0%), 4.2 (0%)
   4.8 (0%), 4.9 (0%), 5.0 (77%), 5.1 (87%), 5.2 (87%), 5.4 (0%), 5.10 (87%), 5.11 (77%)
   6.5 (0%), 6.7 (0%), 6.11 (0%), 7.6 (0%), 7.11 (0%), 8.0 (0%), 8.2 (0%), 8.3 (0%)
   8.7 (0%), 8.8 (0%), 8.9 (0%), 8.11 (0%), 9.0 (77%), 9.1 (87%), 9.2 (87%), 9.9 (87%)
   9.10 (87%), 9.11 (77%), 10.1 (86%), 10.2 (86%), 10.3 (1%), 10.9 (86%), 10.10 (86%), 10.11 (76%)
   11.0 (1%), 11.1 (1%), 11.3 (0%), 11.6 (0%), 11.7 (0%), 11.9 (1%), 11.11 (1%), 12.3 (0%)
   12.6 (0%), 12.9 (0%), 13.2 (0%), 13.3 (0%), 13.7 (0%), 13.10 (0%), 13.11 (0%), 14.1 (0%)
   14.8 (89%), 14.9 (89%), 14.10 (89%), 15.2 (0%), 15.7 (39%), 15.8 (85%), 15.9 (85%), 15.10 (85%)
   15.11 (75%), 16.6 (0%), 16.7 (0%), 17.0 (0%), 17.9 (0%)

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

Recorded run on the fixed layout
--------------------------------

``signoff run signoff/txpm.toml --record`` on the fixed layout (commit
35d3e08) renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS txpm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=8857.7 wire_length_um=3.3137e+05 power_mw=107.85
      period_ns=0.889 setup_slack_ns=0.03498 hold_slack_ns=0.006641 ...

Beside it, on the same layout, ``make check-views`` passed 11 of 11 (its case
failing as it must), and ``make trial trial-case``, ``spare-cells`` (worst
reach 19.3 um), ``clock-tree`` (port registers 17.2 ps from the mean, clock
slew 59.8 ps at TT), ``check-floorplan-final``, ``lane-figures`` (8 of 8),
``slvt-share``, ``smoother-slack``, ``scan-shift`` and ``scan-enable``
passed. The remaining own checks ran in the release run.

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

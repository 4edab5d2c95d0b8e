reference-01: a weaker leaf size for the shift reference of clk
================================================================

On release 2.1's layout the ``shift`` SDC counted the ``clk`` budgets from
``clkbuf_leaf_131_clk``, the buffer ahead of every clock gate nearest the
register at the mean arrival, and ``make check-views`` failed on it:

::

    check-views: sdc shift FAIL ... ff 742 slacks, worst -3.10 ps setup, +1.71 ps hold, tolerance 2.0 ps (284 ports on a shift reference ahead of the gates 3.0 ps)

No buffer ahead of the gates lay within 3 ps of that register at both SS
and FF (run ``copy-01`` gives the cause). The register at the mean is an
ungated lane register at SS and one behind the report unit's gate at FF, and
the ungated leaves' outputs came 3.1 ps or more early at FF.

Sizes tried
-----------

The reference session (the open timer, one corner a session, on the ECO
stage's netlist and the extraction that the final stage reads) was run by
hand with other masters in place of the nearest leaves, and the register
read again. Against BUFx8, the faster sizes of the tree (BUFx4f, BUFx6f,
BUFx12f) and BUFx10 bring the output earlier at both corners. An LVT BUFx8,
which keeps the footprint and the wires, adds 6.8 ps in early arrival at SS
and 3.1 ps in late arrival at FF on leaf 131, and no ungated leaf lies early
enough at SS to take that. BUFx5 and BUFx4, narrower than every buffer of
the tree, add a little:

.. list-table::
   :header-rows: 1

   * - buffer, size
     - SS early / late
     - FF early / late
     - worst
   * - ``clkbuf_leaf_131_clk``, BUFx8 as built
     - +0.04 / -2.64 ps
     - -1.71 / -3.10 ps
     - 3.10 ps
   * - ``clkbuf_leaf_44_clk``, BUFx8 as built
     - +1.28 / -1.04 ps
     - -1.70 / -3.19 ps
     - 3.19 ps
   * - ``clkbuf_leaf_131_clk``, BUFx5
     - +1.42 / -0.42 ps
     - -1.25 / -2.34 ps
     - 2.34 ps
   * - ``clkbuf_leaf_2_clk``, BUFx4
     - +1.82 / -0.44 ps
     - -0.88 / -2.42 ps
     - 2.42 ps
   * - ``clkbuf_leaf_59_clk``, BUFx5
     - +1.87 / -0.03 ps
     - -1.06 / -2.50 ps
     - 2.50 ps

A size moves early arrival at SS about 1.8 times as far as late arrival at
FF, so a continuous delay on leaf 131 would reach 2.0 ps at best. BUFx5
reaches 2.34 ps, and the slew at its 23 flops reads 37.1 ps at SS.

Fix
---

The reference session now times every buffer within 10 ps of the register
with BUFx5 and BUFx4 in its place and records the slew at its loads. Where
no buffer as it stands lies within ``flow(reference_tolerance)`` (2.0 ps) at
both corners, the final stage puts in the size that lies nearest within the
tree's slew aim of 65 ps at SS, at the buffer's own origin, fills the sites
that it frees, and routes the buffer's input and output nets again. The
stages up to the ECO round are unchanged: ``6_1_eco.def`` equals release
2.1's.

Run
---

``make signoff SIGNOFF_FLAGS=--record POWER_RUN=reference-01`` on commit
7504178, with the Liberty models of this layout already in ``views/`` (they
were committed with the renewed record as 372142e), in a copy of release
2.1's build folder. Every stage from synthesis on ran again, because the
flow's settings had changed, and synthesis and the stages up to the ECO
round gave the files of release 2.1 (``1_synth.v`` 7044ac05...,
``6_1_eco.def`` e1701e49...).

::

    final: clk_shift_reference is clkbuf_leaf_131_clk (ungated, BUFx8_ASAP7_75t_SL resized to BUFx5_ASAP7_75t_SL), 2.34 ps from the register at the mean arrival
    check-views: sdc shift PASS ... port slacks against the block's own constraints at ss 742 slacks, worst -1.39 ps setup, -1.40 ps hold and ff 742 slacks, worst +2.04 ps setup, +0.97 ps hold, tolerance 2.0 ps (284 ports on a shift reference ahead of the gates 3.0 ps)
    check-views: PASS 11 of 11 views and corners pass
    SIGNOFF PASS txpm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final stage's routing of the two nets ended with 0 violations. The
buffer's output reads 0.3 to 0.6 ps later on the final extraction than the
session's estimate, since the input net was routed again.

One own check failed: ``copy-order-case``, whose planted fault is a patch of
``txpm_report_apb``. The comment beside the copy logic had grown by the
core-reset case in the same change, so one hunk no longer applied and the
case failed as "not on the planted fault". The patch was made again against
the current file (commit d4b90d9), and ``make copy-order-case`` then failed
the check on the planted rule alone, as it should. The other 28 own checks
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - reference-01
   * - ``shift`` SDC against the block's constraints, ``clk`` ports, SS
     - +2.64 ps setup, -0.85 ps hold
     - -1.39 ps setup, -1.40 ps hold
   * - the same at FF
     - -3.10 ps setup, +1.71 ps hold
     - +2.04 ps setup, +0.97 ps hold
   * - ``check-views``
     - 10 of 11
     - 11 of 11
   * - setup at SS, hold at FF, sign-off
     - +42.4 ps, +5.8 ps
     - +42.4 ps, +5.8 ps
   * - wire
     - 324,730 um
     - 324,730 um
   * - power on the workload at TT
     - 107.767 mW
     - 107.765 mW
   * - standard cells without spares, with spares at TT
     - 8,654.03 um2, 33.576 mW
     - 8,653.97 um2, 33.574 mW
   * - mean clk insertion at SS, TT, FF
     - 189.0, 141.1, 116.2 ps
     - 189.0, 141.1, 116.2 ps
   * - port-register skew, clock slew at TT
     - 15.5 ps, 49.5 ps
     - 15.5 ps, 49.5 ps
   * - hold census, SLVT share
     - 1,343, 13.8%
     - 1,343, 13.8%
   * - trial, worst hold of the top at FF
     - +33.0 ps
     - +32.7 ps
   * - flat trial, worst difference at SS and FF
     - -1.3, -1.0 ps
     - -1.3, -1.0 ps

The LEF and both SDC views are equal to release 2.1's. The Liberty models
changed and were taken into ``views/``. The trial's settings keep release
2.1's insertion, which is unchanged at 0.1 ps.

Not run on this layout: further DRC draws beyond the run's own sample.

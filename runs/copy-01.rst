copy-01: one configuration copy for each register write
========================================================

Release 2.0 folded two register writes into one configuration copy when the
second completed before the first copy's request had risen. A write waited
only while the request was about to rise or was high and unacknowledged. A
write in the copy-start cycle, or in the cycles after a waiting write while
the acknowledge fell, changed the register file before the core copied it,
so the earlier value never reached the lanes. A disable and an enable of
ENABLE written back to back in a pause therefore never restarted the lane,
and the later write reached the lanes 1 pclk + 3 to 4 clk after its access
phase, under the stated minimum.

Fix
---

In ``txpm_report_apb`` a write to a RW register now waits while an earlier
write is marked, its copy started or its request high and unacknowledged,
unless the core is in reset. The copy start no longer waits for the previous
acknowledge to fall, and the request does, so a write right behind a write
that itself waited keeps 4 wait states. A write that completes as the core
leaves reset holds the copy start back one cycle, which keeps the minimum
latency. The revision stays 2 (specification, section "Revision 1").

The locked bench's ``lanes`` run writes lane 3's disable and enable back to
back with ``apb_psel`` held high, in a pause, and expects the restart. On
release 2.0's RTL it failed:

::

    BENCH FAIL lanes: cycle 4614 lane 3 m_axis_tdata expected 00000000 got d640fad4 (beat 4612, valid 1)

All twelve bench runs pass on the changed RTL. ``make copy-order`` (new) runs
the block with a crossing model in place of every synchronizer and holds
every write to its own load, in order, within the latency and wait-state
bounds of the interface description:

::

    copy-order: PASS 15713 writes, 15713 loads, at most 4 wait states (0: 1279, 1: 2591, 2: 2653, 3: 2366, 4: 6824), latency 11779 to 13605 ps, 9 of 9 runs clean
    copy-order-case: PASS the check fails on the bad input

Its failing case restores release 2.0's rule and fails on
``write 1 (LOOKAHEAD of lane 2 = 0xeb8a207f at 111.700 ns) never loaded``.

The register file's crossing waiver gave "held stable from the request until
the synchronized acknowledge returns", which an APB reset breaks: it changes
the file one pclk period after a request rises. The waiver now gives that
reason and the bound it rests on (the request's 889 ps and four clk periods,
4,445 ps, against the pclk period less its uncertainty, 4,850 ps), and the
specification states the clock periods that keep it.

Layout
------

``make signoff SIGNOFF_FLAGS=--record`` on commit afdd8f8, with the floorplan
and scripts of release 2.0, rebuilt the block from the changed netlist
(51,165 cells synthesized, 226 fewer). Routing ended with no overflow and no
violation. The sign-off command passed every check but ``rebuilt``, since
the Liberty models had changed, and renewed ``runs/signoff.csv``.

::

    final: ss       setup   37.0 ps, total 0.0 ps; hold   22.9 ps, total 0.0 ps
    final: ff       setup  272.6 ps, total 0.0 ps; hold    7.2 ps, total 0.0 ps
    final: clk_shift_reference is clkbuf_leaf_131_clk (ungated), 3.10 ps from the register at the mean arrival
    figures: ... cell_area_um2=8840.2 wire_length_um=3.2473e+05 power_mw=107.77 period_ns=0.889 setup_slack_ns=0.04244 hold_slack_ns=0.005821 ...
    SIGNOFF FAIL txpm (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    own-checks: 27 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - copy-01
   * - setup at SS, sign-off
     - +35.5 ps
     - +42.4 ps
   * - hold at FF, sign-off
     - +6.5 ps
     - +5.8 ps
   * - wire
     - 329,986 um
     - 324,730 um
   * - power on the workload at TT
     - 107.7 mW
     - 107.8 mW
   * - standard cells without spares, with spares at TT
     - 8,652.73 um2, 33.463 mW
     - 8,654.03 um2, 33.576 mW
   * - mean clk insertion at SS and FF (``make clock-tree``)
     - 190.6 ps, 116.6 ps
     - 189.0 ps, 116.2 ps
   * - mean pclk insertion at SS and FF
     - 199.2 ps, 125.5 ps
     - 189.5 ps, 119.2 ps
   * - port-register skew, clock slew at TT
     - 16.7 ps, 48.7 ps
     - 15.5 ps, 49.5 ps
   * - hold census
     - 1,359
     - 1,343
   * - mutants, all and control
     - 100%, 85% (survivors 92, 98, 107)
     - 100%, 90% (survivors 92, 107; 98 set aside by rule)

The LEF and both SDC views are unchanged. The Liberty models were taken from
this run, and the trial's settings take its insertion (the trial passes).
The workload in the bench starts 355 ns later, because the configuration
writes before it now wait for their own copies.

Shift reference
---------------

``check-views`` failed on one view, and ``check-views-case`` with it, since
the check no longer passes without its planted faults:

::

    check-views: sdc shift FAIL ... ff 742 slacks, worst -3.10 ps setup, +1.71 ps hold, tolerance 2.0 ps (284 ports on a shift reference ahead of the gates 3.0 ps)

The check reads the block's own shift constraints with ``scan_en`` free, so
the register at the mean arrival is taken over every register. At SS that is
an ungated lane register, and at FF a register behind the report unit's gate
(``u_report.u_core.cfg_op_hold[61]``). The buffers ahead of every gate that
lie within 3 ps of the FF register (leaves 72 to 82) lie 7 to 10 ps late at
SS, and every other one lies at least 3.1 ps early at FF in late arrival.
The best over both corners, ``clkbuf_leaf_131_clk``, lies 0.04 / -2.64 ps
(early / late) from the SS register and -1.71 / -3.10 ps from the FF one. A
leaf's output comes before its own registers by the wire that joins them:

.. list-table::
   :header-rows: 1

   * - late arrival (open timer, the extraction that the final stage reads)
     - SS
     - FF
   * - ``clkbuf_leaf_131_clk`` output
     - 186.37 ps
     - 113.16 ps
   * - one of its registers (``g_lane[0].u_lane.u_alarm.gain_count[6]``)
     - 187.40 ps
     - 114.31 ps
   * - the register at the mean
     - 189.02 ps (a lane register)
     - 116.26 ps (``cfg_op_hold[61]``)

The sign-off's own shift timing takes a register behind the same gate at FF
(``u_report.u_core.cfg_win_len[97]``), so the check reads the constraints as
the sign-off does. No fix was tried in this run. The miss stands in
``tb/pending``.

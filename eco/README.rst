Revision 2 testbench
====================

Revision 2 changes what a lane disable does to the lane's alarms
(specification, "Alarms" and "Restarts"). While the applied enable is low,
both hold counters and both alarm outputs are held at 0, and after an enable
the lane takes no alarm event of a sample from before its restart sample r.
``ID`` reads 0x54580204. The testbench and the reference model in ``tb/`` and
``model/`` remain those of revision 1 and are not edited. Revision 2's bench
is the patch ``eco/bench.patch``, which ``make eco-source`` applies after
``eco/rtl.patch`` to the copy in ``build/eco/src`` that
``signoff/txpm_eco1.toml`` reads.

Model and scoreboard
--------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model/txpm_model_pkg.sv``
     - ``step()`` takes the overpower event of sample n (in step n + 13) and
       the gain event (in step n + 16) only when n is at or after the last
       enable restart, that is when ``samples_since_enable()`` is at least 13
       or 16. The count starts again at an enable and at a core reset, where
       it equals the step index as before.
   * - ``model/txpm_model_selftest.sv``
     - four checks at the enable of sample 100 in the restart test: no event
       of sample 99 (steps 112 and 115), both events of sample 100 (steps 113
       and 116)
   * - ``tb/txpm_tb_pkg.sv``
     - the scoreboard, which holds the hold counts, clears both counts of a
       lane in every cycle in which it clears the lane's output register for
       the disable
   * - ``tb/txpm_bench_pkg.sv``
     - expected ``ID`` 0x54580204
   * - ``tb/txpm_runs_pkg.sv``, ``design.json``
     - the run ``disable``, added as ``+test=disable``, the twelfth run

Nothing else in the model changes. The self-test fails on the revision 1
model with two mismatches (the events of sample 99) and passes on the patched
one.

The disable run
---------------

Every lane runs at LIMIT 29400, SCALE 0, L = 20, attack and release shifts 0,
OP_THRESH 29700 and GAIN_THRESH -600. A loud sample (magnitude 30000, log
30459) is over OP_THRESH and has a target of -1059, so the gain falls under
GAIN_THRESH in its own step. Quiet samples have magnitude 2000, and no half
point between a loud and a quiet sample reaches LIMIT. With the release shift
at 0 the gain is back at 0 in the first step of a group without a loud sample,
and an enable starts new groups, so a quiet stream after an enable raises no
event of its own.

.. list-table::
   :header-rows: 1

   * - lane
     - OP_HOLD
     - GAIN_HOLD
     - role
   * - 0
     - 65535
     - 3000
     - raised together with lane 1 and never disabled
   * - 1
     - 65535
     - 65000
     - disabled in mid-hold with the stream running
   * - 2
     - 0
     - 2
     - loud stream, disabled with the stream running, then enabled on a
       quiet stream
   * - 3
     - 3
     - 6
     - restarts on a loud sample, then a disable is aimed at each cycle after
       an event

.. list-table::
   :header-rows: 1

   * - case
     - how the run makes it
   * - alarm disabled in mid-hold
     - lanes 0 and 1 take 100 loud beats, then quiet ones. About 300 cycles
       later lanes 1 to 3 are disabled with the stream running, and both
       alarms of lane 1 must be 0 from the cycle in which its output is first
       0.
   * - another lane runs on
     - lane 0's overpower alarm stays high to the end of the run, and its gain
       alarm stays high for 3001 cycles from its last event, through the
       disables and enables of the other lanes.
   * - samples in flight at a disable
     - lane 2 is loud up to the disable, so the side chain holds loud samples
       and the last step takes an event. The sticky bits are cleared, the lane
       is enabled on quiet samples and takes 100 beats, and no alarm and no
       sticky bit may rise.
   * - loud restart sample r
     - lane 3 restarts on the samples loud, quiet, quiet, loud. The overpower
       event of r at step r + 13 must raise the alarm, and step r + 16 takes
       the overpower event of r + 3 and the gain event of r together.
   * - disable in the cycle of an event
     - lane 2's last step, and lane 3 with the applied enable low from the
       cycle after the step of the event (k = 1)
   * - disable as the count expires
     - lane 3 with the applied enable first low in the last cycle of the
       overpower hold (k = 4) and of the gain hold (k = 7)

The copy of an ``ENABLE`` write lands in a cycle that the bench learns only
afterwards, from the scoreboard. For lane 3 the bench stops the stream after
16 beats, writes the disable and then sends one beat, timed from the previous
copy's latency so that the applied enable is first low k cycles after the
cycle of the step that takes both events. The run repeats this until every k
from 1 to 8 has been reached, at most 24 times, and fails if one is missing.
With seed 1 it takes ten tries.

The scoreboard compares every cycle of the stream output and of both alarms
of every lane with the model, and ``STATUS`` is read after each part. The run
also reads the recorded alarms where each case needs them high, so that no
case passes because the stimulus missed it.

Copies of the revision 2 alarm unit with one fault each were built outside
the repository, and every one fails the run.

.. list-table::
   :header-rows: 1

   * - fault
     - first mismatch
   * - hold counters not cleared while disabled
     - lane 1 overpower alarm still high after its disable
   * - alarms cleared one cycle late
     - lane 1 overpower alarm still high after its disable
   * - no restart of the compares at an enable
     - lane 2 overpower alarm rises after the enable on quiet samples
   * - events presented in the restart step taken
     - lane 2 overpower alarm rises after the enable
   * - compare registers kept at the restart
     - lane 2 overpower alarm rises after the enable
   * - step count set to 2 at the restart (takes sample r - 1)
     - lane 2 overpower alarm rises after the enable
   * - step count set to 0 at the restart (misses sample r)
     - lane 0 overpower alarm late after the first enable

Survivor 98
-----------

The mutant holds the load enable of ``older_part[2]`` in lane 3's look-ahead
minimum at 1. In the mutated netlist that load follows the reset assignment,
so during a core reset the register takes ``quad[2]`` instead of 0. Outside a
reset the two designs are the same. ``span`` and every ``group_min`` are
cleared at the first edge of the reset, after which ``quad[2]`` (the minimum
of ``selected[9]`` to ``selected[12]``, 0 beyond the span) reads 0, so from
the second edge on the mutant loads 0 as well. ``rst_n`` is held for at least
8 clk cycles (specification, "Resets"), so the core reset lasts well over two
edges of the lane's clock, whose gate it enables. Every reset therefore ends
with the register at 0, and the mutant changes no output from reset. Even a
reset of one edge would only pass the stale minimum into ``older`` for one
step, which is never a group boundary, so the minimum would still not change.
The sign-off proof of this mutant ran out of time.

A simulation outside the repository ran the module beside a copy with the
mutation over 400,000 random steps with random targets, restarts and
look-aheads, three seeds each with resets of at least 2 edges and of at least
1 edge. It found no step with a different minimum. ``older_part[2]`` differed
only in the cycle after a reset's first edge, and ``older`` only after resets
of one edge. No test is added.

The revision 2 draw numbers the delay line's read-enable fault (mutant 108 of
the release draw) as 107. Survivors 92 and 107 are as ``tb/README.rst``
describes.

Locked bench on the revision 2 RTL
----------------------------------

The bench of ``tb/`` and ``model/`` was run on the revision 2 RTL with
``eco/bench.patch`` empty (``--out build/eco-bench-locked``).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - why
   * - ``workload``, ``histogram``, ``lookahead``, ``lanes``
     - pass
     - no disable meets an alarm in its hold or an over-threshold sample in
       flight, so both revisions give the same outputs
   * - ``rate``, ``rate +seed=2``, ``apb``
     - fail
     - ``ID`` reads 0x54580204, expected 0x54580104
   * - ``reset``, ``reset +seed=2``
     - fail
     - ``ID`` in the first access after reset
   * - ``transfer``, ``transfer +seed=2``
     - fail
     - "the APB slave never answers after presetn", because the run waits for
       the revision 1 ``ID``

With only ``ID_VALUE`` changed in a copy of the locked bench, every run passes
except ``reset`` and ``reset +seed=2``. These fail at ``presetn`` in traffic,
where the copy of the reset values disables the lanes while alarms are in
their hold (lane 1's overpower alarm, and lane 2's gain alarm with seed 2)
and revision 2 clears them.

Results
-------

The runs were made from the repository root with the commands below. For
release 1.3's RTL, ``COPY`` is a folder outside the repository that holds a
copy of ``build/eco/src`` with ``rtl/`` replaced by the checkout's ``rtl/``
and ``design.json`` pointing at it::

   make eco-source
   signoff run signoff/txpm_eco1.toml --only design,bench --out build/eco-bench-rev2 -j 4
   signoff run signoff/txpm_eco1.toml --only design,bench -D eco_dir=COPY --out build/eco-bench-rev1 -j 4
   signoff run signoff/txpm_eco1.toml --only coverage,mutants --out build/eco-bench-mut -j 6

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=disable``
     - other runs
   * - release 1.3 (revision 1)
     - fails with "copy of the write of 00000001 to 0004: no cycle in
       1584..1604 matches; nearest, from cycle 1586: cycle 1588 lane 1
       alarm_overpower expected 0 got 1"
     - ``workload``, ``histogram``, ``lookahead``, ``lanes`` pass, the seven
       others fail on ``ID``
   * - revision 2
     - pass, 7433 cycles
     - all 11 pass

The simulator, run on the same file list with ``+test=disable``, gave the same
two results. Seeds 2 to 12 of the run also pass on revision 2.

Run times on revision 2, each run alone from the sign-off's build, one after
the other on the shared machine:

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
   * - ``workload``
     - 1.53
   * - ``rate``
     - 1.08
   * - ``reset``
     - 0.31
   * - ``transfer``
     - 1.91
   * - ``histogram``
     - 1.77
   * - ``lookahead``
     - 0.23
   * - ``lanes``
     - 0.13
   * - ``apb``
     - 0.60
   * - ``rate +seed=2``
     - 1.37
   * - ``reset +seed=2``
     - 0.30
   * - ``transfer +seed=2``
     - 2.31
   * - ``disable``
     - 0.28
   * - total
     - 11.8

Coverage on revision 2 is 99.555% of lines (895 of 899) and 99.487% of
branches (388 of 390), missing only the gain multiply's saturation as before.
The mutants check caught 30 of 30 over all modules (2 proved equivalent, 1
set aside) and 17 of 20 in control logic (2 proved equivalent), with survivors
92, 98 and 107. It names ``disable`` as the run that caught three of them, one
of which is in the new restart of the step count.

Not covered
-----------

A hold counter frozen instead of cleared while the lane is disabled cannot be
seen at the ports, because an alarm rises only on an event and every event
loads the counter. The gate-level simulation, and the other sign-off checks
of ``txpm_eco1``, were not run for this bench.

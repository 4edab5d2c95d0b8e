eco1-01: revision 2 in metal on release 1.3's layout
====================================================

Revision 2 clears a disabled lane's alarms and takes no alarm event of a
sample from before an enable (specification, sections Alarms, Restarts and
Revision 2). It was made with ``eco/alarm_eco.tcl`` on release 1.3's final
database (commit e96b033, run ``release-1.3``, final DEF SHA-256
3817a05e...0b15e7), from commit 36887bc, and signed off as ``txpm_eco1`` at the base layout's settings with
``--record``. The sign-off ended in SIGNOFF PASS, 29 checks passed, with lock
not applicable because that run stood in a scratch copy of the checkout.

Change
------

The script found the core reset's buffer tree (591 nets from
``u_core_reset.reset_q``), and in each lane the 34 hold registers, ``over``,
``under``, the four bits of the step count, the applied enable and the enable
restart register. Tracing the fan-in of the changed registers gave 6 to 7
reset inputs a lane on gates that only those registers use. In every lane the
step strobe's AND2 (``_073099_``) also takes the core reset and feeds 1,710
other registers, so it keeps the core reset; the equivalence proof confirms
that the result does not depend on it.

.. code-block:: text

   eco: lane 0 alarm_clear   | spare_51_nor2_1 | nor2 | 11.4 | A:net1868 B:_009927_ Y:alarm_clear_n_0
   eco: lane 0 alarm_clear   | spare_43_inv_1  | inv  |  3.7 | A:alarm_clear_n_0 Y:alarm_clear_0
   eco: lane 0 compare_clear | spare_43_nor2_1 | nor2 |  9.2 | A:net1730 B:_023624_ Y:compare_clear_n_0
   eco: lane 0 count start   | spare_43_ao21_0 | ao21 |  8.5 | A1:_023624_ A2:net1727 B:_032727_ Y:count_start_0
   eco: lane 0 over event    | spare_51_ao21_0 | ao21 |  9.4 | A1:_010520_ A2:_010520_ B:_023624_ Y:over_masked_n_0
   eco: lane 0 under event   | spare_33_ao21_0 | ao21 | 14.0 | A1:_010519_ A2:_010519_ B:_023624_ Y:under_masked_n_0
   eco: revision bit 0       | ...g_revision\[0\].u_revision.g_high.u_low | TIELOx1 | H:_017151_ | L:_017151_
   eco: revision bit 1       | ...g_revision\[1\].u_revision.g_low.u_high | TIEHIx1 | L:_017399_ | H:_017399_
   eco: 23 spares used
   eco: 84 nets change their connections
   eco: 0 violations left

The log's full table also lists each cone input moved (``_088594_/A1:
net2050 -> alarm_clear_n_0`` and so on) and the same six gates for lanes 1 to
3. Lane 3's cones take the alarm clear term active low only, so it needs no
inverter.

.. list-table::
   :header-rows: 1

   * - spare kind
     - used
     - purpose, in each lane
   * - nor2
     - 8
     - alarm clear (core reset or not enabled), compare clear (core reset or
       enable restart), both active low
   * - inv
     - 3
     - alarm clear active high, for lanes whose cones take it so
   * - ao21
     - 12
     - bit 0 of the step count set at the restart; the restart ORed into each
       compare's functional load

Each spare is the nearest free one of its kind to the centre of the pins that
it serves, measured from the cell's centre (3.7 to 20.7 um). No buffer was
needed: a clear term drives at most seven pins, and the sign-off's worst slew
on a new net is 0.240 ns at SS on ``spare_71_ao21_0/A1``, against 0.32 ns.
No delay cell was needed for hold either.

Routing and masks
-----------------

Only the 84 nets whose connections changed lost their wiring (23 new nets and
61 existing ones, among them the reset-tree nets that lost or gained pins, the
applied enable and restart nets, and the banks' tie nets), and the router
routed them in an incremental round in 2 s, with no violation left. Against
the base DEF one other net, ``_034206_``, was moved by the router without a
change of its connections. The sign-off counts 83 nets rerouted (the two
open nets of the revision pairs carry no wire), within the goal of 84 + 50 =
134.

``make eco-masks`` compares the merged GDS with release 1.3's layer by layer:

.. code-block:: text

   mask_diff: 20/0 differs: 2.141 um2 added, 1.383 um2 removed
   mask_diff: 21/0 differs: 0.060 um2 added, 0.053 um2 removed
   ...
   mask_diff: 70/0 differs: 2.550 um2 added, 0.653 um2 removed
   mask_diff: 12 of 43 layers differ

The changed layers are M2 to M7 (20, 30, 40, 50, 60, 70) and V1 to V6 (21,
25, 35, 45, 55, 65). The base layers, M1, V0, M8, V8 and M9 are unchanged,
and ``frozen`` found 0 changes in base layers, placement, clock tree, ports,
pins, pin order, outline and M8, V8 and M9.

Timing
------

The new paths, in the flow's report on its own extraction (the same as the
sign-off's), at the worst of the four lanes:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - applied enable through the alarm clear to the hold registers
     - +138.0 ps
     - +85.1 ps
   * - enable restart through the compare clear and count start
     - +254.4 ps
     - +44.5 ps
   * - compares through the event masks to the hold registers
     - +277.6 ps
     - +52.0 ps

Shift gives the same hold figures. The sign-off's worst slack is unchanged in
its paths: setup at SS +40.7 ps (base +40.7 ps), hold at FF +5.22 ps in
``func`` and ``shift`` (base +5.49 ps), both on
``s_axis_tdata[111]`` into lane 3's input register, a path that the change
does not touch.

Function
--------

``equiv`` proved the final netlist equal to the resynthesized revision 2 RTL,
6 of 6 items, and ``rtl`` and ``gatesim`` passed, the latter with the twelve
runs of the revision 2 bench on both netlists. The bench's new ``disable`` run
fails on revision 1 and passes on revision 2:

.. list-table::
   :header-rows: 1

   * - design
     - ``make`` target
     - result
   * - revision 1 RTL
     - ``eco-base-case``
     - fails: cycle 1588 lane 1 alarm_overpower expected 0 got 1
   * - release 1.3 final netlist
     - ``eco-base-netlist-case``
     - fails the same way
   * - revision 2 final netlist
     - ``eco-netlist-disable``
     - passes

Coverage is 99.6% of lines and 99.5% of branches, and the mutants 100% (30 of
30) and 85% (17 of 20 in control logic), with survivors 92, 98 and 107
(the release's 108 under a new number). The testbench's README and
``eco/README.rst`` give the reasons.

What failed on the way
----------------------

The first version of ``eco/eco.mk`` stamped the base's final DEF with the
base flow's own stamp rule. Make then walked the base's chain of stages from
the eco target and rebuilt the placement stages of the base's build folder
twice, with identical results, before the runs were stopped. The eco rules
now keep stamps of their own and name no target of the base flow, and the
sign-off target builds the base first. The first run of the report script
stopped on a property name, and the script's output variable was taken over
inside the lane loop, so that the first layout was written under a wrong
name; both were fixed before this run.

Not run in this record: the project's own checks on this layout, the power
report and the DRC window draws, which the release run covers.

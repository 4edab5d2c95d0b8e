release-1.2: the release sign-off with the hold cells taken back
================================================================

Release 1.2 is commit 77eef51. It was cloned beside the working checkout, so
that the lock check compared the locked limits, testbench and model, with
``build/`` linked to an empty cache folder, and built and judged by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release POWER_RUN=release-1.2

The run took 56 min 55 s of wall time, the sign-off command about 20 minutes
of it at ``-j 8``. It ended in SIGNOFF PASS at the release
bars, and the views were rebuilt equal to the committed ones. The trial and
its failing case passed, every own check passed and failed on its bad input
(21 of 21), the view check passed 11 of 11, the power report passed, and the
trial's flat timing agreed with the models within 2.0 ps. The clone was
unchanged at the end, since ``make signoff`` writes under ``build/`` alone.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.036118 ns, g_lane[1].u_lane.in_sample[2] to ...u_peak.g_component[0].half[12]
         hold/func/FF  0.003176 ns, g_lane[1].u_lane.u_delay.previous_sample[5] to ...u_delay.u_ram.g_macro.u_macro/wdata_in[5]
         hold/shift/FF 0.003176 ns, the same path
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.021364 ns (at most 0.04445); slew/func/TT 41.743 ps (at most 60)
   PASS  ir           drop/VDD 0.69243 %, drop/VSS 0.749 % (at most 2)
   PASS  mutants      2 of 2 items passed (100% of all, 90% of control)
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txpm: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   trial: router check: 0 violations, 0 wiring faults; supply: 108 of 108 instance supply ports joined to a pad
   trial: PASS, tables in build/trial/run/trial.txt
   trial-case: PASS the trial fails on the pin off the edge
   scan-shift: PASS 8 chains, lengths 1319 1319 1320 1319 1319 1320 1319 1320, on 6_final.v
   port-skew: PASS worst 24.9 ps from the mean arrival, at most 30 ps
   smoother-slack: PASS setup slack SS +44.9 ps, FF +383.7 ps
   check-views: PASS 11 of 11 views and corners pass
   check-floorplan-final: PASS
   hold-census: PASS 1258 cells, limit 2482
   own-checks: 21 passed, 0 failed
   power-report: release-1.2: 107.5 mW at TT over the workload's stream window 1,030.8 to 20,188.7 ns (74.2 mW in the macros), 23.9 pJ per sample
   power-report: standard cells of release-1.2: 8,604.07 um2 and 33.316 mW, release-1.1: 8,875.09 um2 and 33.734 mW
   trial-flat: ss  func  1412  -2.0  u_txpm_0/m_axis_tdata[85]  -1.4  u_txpm_0/s_axis_tdata[36]
   trial-flat: ff  func  1412  -1.2  u_txpm_0/m_axis_tvalid  -1.0  u_txpm_0/s_axis_tdata[79]
   trial-flat: PASS, tables in build/trial/run/trial-flat.txt

The synthesized netlist is the one of releases 1.0 and 1.1 (SHA-256
854b7562...). The final DEF equals that of run ``signoff-05`` in the working
checkout (SHA-256 178a76bb...), so the layout is the one whose figures ``signoff-05``
recorded and whose hold cells ``runs/hold-01.rst`` counts.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - release-1.2
   * - cells that serve hold alone (census)
     - 4,964 (355.08 um2)
     - 1,258 (119.94 um2)
   * - of them on scan links
     - 2,657, lockup latches included
     - 32, lockup latches included
   * - of them at memory inputs
     - 436
     - 33
   * - of them at the ports
     - 904
     - 432
   * - of them in the report unit
     - 607
     - 742
   * - of them elsewhere
     - 360
     - 19
   * - lockup latches
     - 8
     - 2
   * - placed cells
     - 60,208
     - 55,837
   * - standard-cell area
     - 8,875.09 um2
     - 8,604.07 um2
   * - standard-cell power at TT, workload stream window
     - 33.734 mW
     - 33.316 mW
   * - total power at TT (memories estimated)
     - 107.9 mW
     - 107.5 mW
   * - setup slack at SS
     - +30.4 ps
     - +36.1 ps
   * - hold slack at FF, func and shift
     - +6.0 ps, +5.4 ps
     - +3.2 ps, +3.2 ps
   * - SLVT share
     - 12.0%
     - 12.1%
   * - static drop, VDD and VSS
     - 0.69%, 0.75%
     - 0.69%, 0.75%
   * - port registers from the mean arrival
     - 22.1 ps
     - 21.4 ps
   * - clock-pin slew at TT
     - 41.2 ps
     - 41.7 ps
   * - wire length
     - 321.5 mm
     - 311.8 mm

The ports and the report unit hold 1,511 cells before and 1,174 after; the
report unit's share grows because the APB inputs' delay now stands ahead of
the fan-out, so the cells at the D pins of the registers that hold their own
value are placed by their own loop rather than by a port. Hold at FF fell
from +6.0 ps to +3.2 ps because the repair no longer pads ends that already
meet its 5 ps margin; the ECO stage takes the extracted layout back to that
margin, and the sign-off's own extraction reads about 2 ps less. The worst
hold path is a delay-line input of lane 1, whose memory clock could not be
moved above its gate.

Changes since release 1.1
-------------------------

The RTL, the synthesized netlist, the outline, the pins, the limits and the
constraints are unchanged. The layout changed in the scan stitch and the
clock-tree stage, each step judged on its own layout (``runs/hold-01.rst``):

- The chains take the flops domain by domain and, after the tree, leaf by
  leaf from the latest clock arrival to the earliest within a 3 ps window;
  the stage writes the final chain record ``4_1_cts.chains``, which the scan
  shift check reads, and the floorplan check runs on the final layout too.
  All ``pclk`` flops are on chain 5, and no synchronizer's first stage ends a
  chain or feeds a lockup latch.
- The memories are clocked from a net higher in their own branch, below
  their gate, up to 15 ps of input hold at FF and within their input setup
  slack at SS less the 10 ps margin.
- Each APB input that fans out has its hold delay once, behind its port
  buffer.
- Hold repair uses HB3xp67 and HB4xp67, freed before setup repair, pads no
  end that meets the margin, and the ECO stage takes every end of the
  extracted layout back to 5 ps.
- Clock buffers whose loads see more than 80 ps at SS are sized up a step.

DRC windows
-----------

The DRC deck judges 44 of the die's 216 windows in each run, drawn for the
layout, so the release run judged the same windows as ``signoff-05``. Six more
draws of the DRC check alone (``--only drc --seed 1`` to ``--seed 6``) ran on
the working checkout's build of the same layout (equal DEF) and all passed,
with 97,221 to 100,953 markers in the rules that stock blocks break too,
which are not judged. ``make drc-windows`` over the seven draws:

.. code-block:: text

   union: 155 of 216 windows judged; never judged: 61
   never judged: 0.8 1.3 1.10 1.11 2.0 2.2 2.3 2.5 2.6 2.9 2.11 3.0 3.1 3.2 3.5 3.9 3.10 3.11
       4.1 4.8 4.11 5.0 5.1 5.2 5.5 5.11 6.0 6.1 6.5 6.10 6.11 7.2 7.10 7.11 8.0 8.3 8.11
       9.0 9.1 9.2 9.9 10.2 10.3 10.11 11.0 11.1 11.6 11.11 12.3 12.7 12.8 12.9 12.10
       12.11 13.7 13.10 13.11 14.9 14.10 16.7 17.0

The 61 windows never judged on this layout stay unchecked.

What failed or was not checked
------------------------------

The recorded run ``signoff-05`` ended in SIGNOFF PASS, but its own checks
stopped on ``hold-census-case``: the case had planted just enough delay cells
to pass the limit by one, and some added buffers stopped counting once the
planted cells lengthened their paths, so the census passed at 2,480 cells.
The case now plants against the delay cells and latches alone (commit
eabff56), and the power report and the trial's flat timing of that layout
were run after it. The memories are abstract, typical-only views, so every
figure that rests on them is an estimate. The census judges each added buffer
alone (``runs/hold-01.rst``).

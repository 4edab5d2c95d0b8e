Caisson-TXPM power
==================

.. include:: power_tables.rst
   :start-after: .. part: figures
   :end-before: .. part: signoff

With a beat in every cycle of ``clk`` on all four lanes (|power-rate|), the
block draws |power-total| at TT, or |power-energy| per sample, and
|power-macro| of it is in the nine memories. The side chain, delay line and
gain stage of each lane run on the lane's gated clock, which passes only the
cycles that carry a beat, while the mean unit runs on the free clock and the
histogram, block sum and alarms take both. At the radio's 983.04 Msps the
flow estimates |power-flow-radio|, and averaged over the whole workload run,
configuration and register reads included, |power-flow-run|. The 16 instances
of the front-end chip draw |power-chip| at TT.

Every figure that includes the memories is an estimate. Their Liberty views
are abstract and typical-only, so the memories draw their typical power at
every corner, and the sign-off limits add a fixed allowance of 2.5 mW to each
1R1W macro and 1.5 mW to the single-port one (|power-allowance| in all) on
top of what Liberty states. Every table below that carries this allowance
says so in its title. The figures come from run |power-run| and its layout.

Workloads
---------

Two testbench runs give the activity (*Caisson-TXPM testbench*, Runs). The
``workload`` run sends a beat in every cycle on all four lanes, and its
``FIGURE samples_per_cycle`` reads 4.000, so the block takes 4.5 Gsample/s
at 1.125 GHz. The ``rate`` run sends the 983.04 Msps valid pattern. Both runs
configure the block before the stream and read it over APB, and the workload
run does most of its reads after the stream has stopped.

The stream window runs from the first beat to three cycles after the last.
For the workload run these are its ``FIGURE workload_start_ns`` and
``workload_end_ns`` lines (|power-window|). The rate run prints no such lines,
so its window is found from the beats at ``s_axis_tvalid`` by the same rule.
The stream window gives the sustained power, and the whole run, from time 0
to the end of the bench, gives the average that includes configuration and
reads.

Sign-off figures
----------------

The power check of ``signoff/txpm.toml`` runs the workload on the final
netlist without cell delays, with the parasitics that sign-off extracts
itself, at TT (0.7 V, 25 C) in mode ``func``. Its ``[power]`` section sets
``from_ns = "workload_start_ns"`` and ``to_ns = "workload_end_ns"``, so the
check counts the stream window alone and states it in a note of
``report.json``. ``make power-report`` fails when the check's note, the
bench's figures and the span of the check disagree, or when none of them
tells which span was counted.

.. include:: power_tables.rst
   :start-after: .. part: signoff
   :end-before: .. part: units

Internal, switching and leakage power leave out the allowance, which has no
such split, and the clock, sequential, combinational and macro groups add up
to the total with the allowance in the macros. The energy per sample is the
total divided by the workload's 4.5 Gsample/s. These figures include the
memories and are estimates.

Power by lane and unit
----------------------

The sign-off table ``power/instances.tsv`` gives the power of each instance
of the flat netlist. Registers, clock gates and memories keep their RTL names
(``g_lane[1].u_lane.u_gain...``) and go to the unit that the name gives, and
each memory's allowance goes to its unit. Below ``g_lane[k].u_lane``, log2 is
``u_log_peak`` and ``u_log_power``, gain includes the multiplier input
registers, the valid stages and ``out_data``, and lane control holds every
other lane register (the input register, the applied configuration, the
restart marks and the clock gate). The mean unit is ``u_mean`` and the report
unit ``u_report``, and the top-level rest holds the stream valid registers,
the reset synchronizers and the scan lockup latches.

Cells with generated names, the synthesized logic and the router's buffers,
are assigned by connectivity in the layout netlist. The buffers and inverters
reached from ``clk`` and ``pclk`` through the clock gates down to the clock
pins form the clock tree (|power-clock-cells| cells). Each of the other
|power-fanout-cells| such cells is followed forward to the registers, clock
gates, memories and output ports that it feeds, and is shared equally among
their units. Together they carry |power-fanout|.

.. include:: power_tables.rst
   :start-after: .. part: units
   :end-before: .. part: cells

The split adds up to the check's total, and its clock, sequential,
combinational and macro groups give the check's own figures back (the clock
group is the clock tree with the clock gates). The histogram and mean
memories draw about the same power whatever the stream does, while the delay
line and the side chain follow the beats. Every row that holds a memory is an
estimate.

Standard cells against release 1.2
----------------------------------

The table below sets the standard cells of this layout beside those of
release 1.2 by unit, with the lanes summed and the units split as above. Area
is counted as sign-off's ``cell_area_um2`` counts it, without fill, decap, tap
cells and memories, and power leaves out the memories and their allowance.
The spare cells are a unit of their own, owned by name and never shared into
a lane. Their outputs are open and their inputs tied, so they draw leakage
alone. The limits of release 1.3 are release 1.2's figures plus 1%: at most
8,690 um2 of standard cells without the spares, and at most 33.65 mW with
them. The power report fails above either.

.. include:: power_tables.rst
   :start-after: .. part: cells
   :end-before: .. part: flow

The flow's figures
------------------

These figures are the flow's, not the sign-off's. The router runs
``scripts/power_flow.tcl`` once for each corner on the final database
(``6_final.odb``) with the flow's final extraction (``6_final.spef``), the
corner's LVT and SLVT libraries and the memories' typical views under each
corner's name. The extraction has one corner, so SS and FF use the same wires
as TT. The session reads only the drivers and loads of
``constraints/txpm_common.sdc`` and defines no clock, because a defined clock
sets every pin behind it to the full clock rate, the lanes' gated clocks
included, and the simulated activity would be lost there.

The activity comes from a simulation of the final netlist (``6_final.v``) with
the kit's cell models and no delays, in the project's netlist setup
(``scripts/sim_models.py``), with the memories' behavioural models and
``+period_ns=0.889``. The simulator writes the activity of every net as SAIF,
and ``scripts/power_saif.py`` gives each pin the activity of its net. Glitches
and activity inside the memories are left out, as in the sign-off check.

.. include:: power_tables.rst
   :start-after: .. part: flow
   :end-before: .. part: chip

The flow's energy per sample divides the energy over the span by the samples
that the four lanes took in it, so the whole run's figure includes the idle
time around the stream. SS is 0.63 V at 100 C and FF 0.77 V at 0 C. The
memories' power is the same at every corner, since only their typical view
exists, so the spread between corners is that of the cells alone. All totals
and the macro column include the memories and are estimates.

Agreement of the two estimators
-------------------------------

Over the workload's stream window at TT the flow gives |power-flow-cells| of
cell and Liberty power against sign-off's |power-signoff-cells|
(|power-difference|), both without the allowance. Both annotate every pin
from simulations without delays of the same netlist and the memories'
figures agree, so the difference lies in the parasitics. The flow's
extraction holds more net capacitance than sign-off's, and its switching and
clock power stand |power-switching-difference| and |power-clock-difference|
above sign-off's.

Front-end chip
--------------

The front-end chip carries 16 instances of the block, and the figures below
are the block's times 16. They include the memories and are estimates for the
same reason as the block's.

.. include:: power_tables.rst
   :start-after: .. part: chip
   :end-before: .. part: end

Regenerating the tables
-----------------------

The figures of this document and its tables are those of
``doc/power_tables.rst``. ``make power-report`` writes the tables to
``POWER_DIR`` (``build/power/tables.rst``) from the sign-off output in
``SIGNOFF_OUT`` and the layout in ``FLOW_DIR``, with ``POWER_RUN`` naming the
run (by default the name of the sign-off output folder), and ``summary.txt``
there also gives the 983.04 Msps whole run. ``make signoff`` runs it but
changes nothing outside ``build/``, and ``make docs`` copies the tables of a
finished run into ``doc/power_tables.rst``, with the layout picture. The
target takes 10 to 15 minutes, nearly all of it in the four simulations of
the layout netlist. The simulations and the power sessions are kept while the
layout, the bench and their scripts are unchanged, so a new sign-off output of
the same layout takes under a minute. A missing file, figure, column or row, a
simulation that fails the bench or ends before its window closes, a session
that stops early, a pin share below 95%, a split that does not add up to the
sign-off total and a unit that only one side of the standard-cell table holds
all fail the target.

Release 1.2's side of the standard-cell table is read from
``doc/power_baseline.tsv``. ``make power-baseline`` writes it from the build
and sign-off run named by ``BASELINE_FLOW`` and ``BASELINE_SIGNOFF``, and
fails unless its totals give that run's placed cells, ``cell_area_um2`` and
power without the memories back.

Not covered
-----------

The radio's rate and the SS and FF corners rest on the flow's estimator
alone. The memories' power at SS and FF, glitch power and the power of scan
shift are not estimated. The memories' real views must replace the
allowance before any figure here is final.

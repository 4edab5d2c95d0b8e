Changes in metal
================

A change in metal alters the block on a layout whose base layers are already
made. It cannot add, remove, move or resize a cell, so it rewires the spare
cells of the layout (specification, section "Spare cells") and, for a new
function, the revision tie pairs, and the router routes again only the nets
whose connections change. A change of function takes the next revision
number (specification, section "Revision 1").

``eco/eco.mk`` builds a change on the base's final database under
``build/eco/``, and ``eco/own_checks.mk`` runs the project's own checks on the
result. The stage holds no change of its own. Release 1.4's change, which
the present layout no longer needs, stands in ``eco/release-1.4/`` outside
the build, with the commit at which it runs. A change is named by the
variables below, and with ``ECO_SCRIPT`` or ``ECO_RTL_PATCH`` empty the
targets that need them fail with ``eco: no change defined``.

Variables
---------

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - content
   * - ``ECO_SCRIPT``
     - empty
     - the change's layout script, which the router runs on the base's final
       database
   * - ``ECO_RTL_PATCH``
     - empty
     - the change's RTL, as a patch against the checkout
   * - ``ECO_BENCH_PATCH``
     - empty
     - the change's testbench and model, as a patch applied after the RTL
       patch; it may stay empty
   * - ``ECO_REPORT``
     - ``flow/report.tcl``
     - the timing report of the changed layout. A change with new paths names
       a script of its own that sources ``flow/report.tcl`` and then reports
       those paths
   * - ``ECO_DIR``
     - ``build/eco``
     - the stage's folder

The base is the layout in ``FLOW_DIR`` (``build/flow``), and it must be built
first, by ``make final`` or ``make signoff``. The stage keeps content stamps
of its own under ``build/eco/stamps/`` and names no target of the base flow,
because make would otherwise walk the base's chain of stages from a change
target and rebuild them. A missing base file stops the stage with
``eco: <file> is missing``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - function
     - output
   * - ``eco-source``
     - copies ``design.json``, ``rtl/``, ``tb/``, ``model/`` and ``sim/``,
       applies the RTL patch and then the bench patch to the copy, and points
       the copy's ``design.json`` and ``tb/files.f`` at it. The checkout is
       never patched
     - ``build/eco/src/``
   * - ``eco-layout``
     - synthesizes the patched RTL with the base's script and constraints,
       runs ``ECO_SCRIPT`` on the base's ``6_final.odb``, extracts the result
       with ``flow/extract.tcl``, runs ``ECO_REPORT`` on that extraction and
       merges the GDS with ``flow/gds.py``
     - ``build/eco/synth/1_synth.v``, ``build/eco/flow/6_final.*``
   * - ``eco-masks``
     - compares the base's GDS with the change's, layer by layer
       (``eco/mask_diff.py``)
     - ``build/eco/masks.txt``
   * - ``eco-own-checks``
     - every own check and failing case on the changed layout
       (``eco/own_checks.mk``)
     - ``build/eco/own-checks/``

The resynthesized netlist is only the reference of the equivalence proof,
since the layout changes in metal. The hand-off views of the change are
built apart, with ``make views FLOW_DIR=build/eco/flow
VIEWS_DIR=build/eco/views``, and must exist before ``make eco-own-checks``.

Change script
~~~~~~~~~~~~~

The script reads the base's database from ``FLOW_INPUT``, with the views in
``FLOW_VIEWS`` and the modes in ``FLOW_MODES``, and writes the database, DEF
and netlist ``FLOW_OUTPUT.odb``, ``.def`` and ``.v``. It should find its cells
and nets by name and take for each new gate the nearest free spare of its
kind. The spares and their tie nets are dont_touch, so the script clears the
flag on each spare and tie net that it rewires (integration notes, section
"Spare cells"). Only the nets whose connections change lose their wiring,
and the router routes them in an incremental round.

Its log, ``build/eco/flow/6_final.log``, must hold the change table that
``scripts/spare_cells.py`` and the hold census read. The table starts with a
header row and has one row for each cell that the change connects, six fields
split by ``|``:

.. code-block:: text

   eco: change | cell | kind | um | cut | joined
   eco: <purpose> | <cell> | <kind> | <distance> | <pin:net ...> | <pin:net ...>

The last field gives every pin that the change joins, with its net. Rows of
cells that are not spares, such as the revision tie cells, are read past. The
log must also
give the count in a line ``eco: <n> spares used``. The stage prints every log
line that starts with ``eco:`` and a number, such as the count of nets that
change their connections and of violations left.

Own checks
~~~~~~~~~~

``make eco-own-checks`` runs each target of ``make own-checks``, each failing
case and ``reset-x-layout`` on the change, and prints one line for each with
its verdict and time, then the count. It fails when one of them fails. The
checks read the change's layout database, final netlist and extraction, the
patched copy's RTL, the resynthesized netlist and the change's log by name,
while ``FLOW_DIR`` stays the base's. The change moves no flop and adds no
cell, so the chain record and the synthesized netlist of the hold census come
from the base. Each check runs in a make of its own with its own
``ECO_DIR``, so that no check reruns the change.

.. list-table::
   :header-rows: 1

   * - check
     - on the change
   * - ``reset-x-layout``
     - the reset bench on the change's final netlist, where its spares stand
   * - ``check-views``, ``check-views-case``
     - the views in ``build/eco/views/``, kept as they stand; they fail as a
       check that cannot run when a view is missing or does not come from
       ``build/eco/flow/``
   * - ``check-floorplan-final``
     - the change's final DEF, kept as it stands
   * - ``spare-cells``
     - the change's log as its change table and the copy's
       ``txpm_report_apb.sv`` as its revision (see `Spare-cell report`_)
   * - ``hold-census``
     - judges a spare that drives a load like any other cell, lists the
       spares used by kind with those counted, and fails when a spare that
       drives a load stands in no row of the change table, or one in the
       table drives none
   * - every other check and case
     - as in ``make own-checks``, on the change's files

A failing case whose patch takes changed lines as its context no longer
applies to the patched copy, and the case then fails as not on its planted
fault. The case's patch must be rewritten against the change's files
(*Caisson-TXPM design review*, finding Z1).

Mask listing
~~~~~~~~~~~~

``eco/mask_diff.py`` reads both merged GDS files and prints one line for each
layer whose merged shapes differ, with the area added and removed in um2 and
the layer's name from the kit's layer properties, then the count of layers
that differ. It fails when the two files have different database units. A
chip made with the base's layers takes the change with the masks listed.

Spare-cell report
~~~~~~~~~~~~~~~~~

Given the change's log (``SPARE_USED``), ``scripts/spare_cells.py`` reads the
change table and holds each spare that it names to the nets that the table
joins it to, and its output to a load. It lists the spares used by kind, with
the count left free and their banks, and each used spare with the net that it
drives, its loads and its change. The reach rule of 20 um holds the banks as
placed. The reach that the free spares leave is reported by region and not
judged, because a used spare is no fault of the banks. The revision read from
the tie pairs must equal the copy's RTL (``SPARE_RTL``). A log without a
change table, a row of another shape, a spare used twice or a count that
differs from the table makes the check fail as one that cannot run.

DRC windows
~~~~~~~~~~~

The sign-off's DRC deck judges a sample of the die's 216 windows in each run.
Given the change's final DEF and the base's, ``scripts/drc_windows.py`` also
lists the windows that hold a wire or via of a net whose wiring differs from
the base's, and those of them that the given runs never judged::

   $PYTHON_EXE scripts/drc_windows.py --def build/eco/flow/6_final.def \
     --base build/flow/6_final.def RUN_FOLDER [RUN_FOLDER ...]

``--def`` must come before ``--base``. ``make drc-windows`` gives no base, so
the listing of changed windows is run by hand.

A change also needs a sign-off configuration of its own, whose frozen start
is the base's final DEF and whose goals bound the nets rerouted. Release
1.4's (``signoff/txpm_eco1.toml``) is in its commit.

Release 1.4
-----------

Release 1.4 made revision 2 in metal on release 1.3's final database. In each
lane a spare NOR2 (with an INV where a cone took the term active high)
cleared the hold counters and alarm flops on the core reset or the lane not
enabled, a second NOR2 cleared the compares on the core reset or the pending
enable restart, one AO21 set bit 0 of the step count at the restart and two
more masked the compares' events in the restart's step. Bits 0 and 1 of the
revision moved to the other cell of their pairs. The change used 23 spares
(8 NOR2, 3 INV, 12 AO21) and no buffer or delay cell, 84 nets changed their
connections, 23 of them new, the router moved one other net, and the masks
of M2 to M7 and V1 to V6 changed (runs ``eco1-01`` and ``release-1.4``). Its
draw of the mutants check numbered the delay line's read-enable fault
(release 1.3's mutant 108) as 107, with survivors 92, 98 and 107.

Its change script ``eco/alarm_eco.tcl``, path report ``eco/report.tcl``, RTL
and bench patches ``eco/rtl.patch`` and ``eco/bench.patch``, the runner of
the ``disable`` run on revision 1 and on both final netlists
(``eco/disable_case.py``), the sign-off configuration
``signoff/txpm_eco1.toml`` and the views ``views/rev2/`` stand in commit
bac4483. The main line has taken revision 2 into ``rtl/``, ``tb/`` and
``model/`` and no longer holds them, so release 1.4 is rebuilt from that
commit::

   git checkout bac4483
   make signoff

This rebuilds release 1.3's database and signs it off as ``txpm``, then makes
revision 2 on it and signs that off as ``txpm_eco1``, each with its views,
trial, own checks and power report.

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

``make lookahead-planted`` runs the look-ahead minimum beside a renamed copy
with the mutant's change planted
(``tests/cases/lookahead_min_part_unreset.patch``, ``older_part[2]`` loading
``quad[2]`` in reset) on the same random targets, restarts and look-aheads.
It runs 400,000 steps, four seeds of 100,000, with core resets of 7 edges of
the lane clock, the shortest that a reset of 8 clk cycles gives, because the
synchronizer can miss the edge that ``rst_n`` falls on. The bench fails on
the first cycle in which the two minima differ, and also when
``older_part[2]`` never differs between the copies, so that a stimulus that
misses the planted change cannot pass. The run found no differing minimum.
``make lookahead-planted-case`` plants a change that does differ, ``active``
set by the reset (``tests/cases/lookahead_min_active_set.patch``), and passes
only when the bench fails on it. Both are part of ``make own-checks``.

Resets of one edge were also run by hand, through the bench's
``+reset_edges=1`` option, on seeds 1 to 8 (800,000 steps), with no differing
minimum. This one-edge run is not a make target.

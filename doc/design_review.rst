Caisson-TXPM design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later on the same terms. The
plan for release 1.1, which proves the hand-off views in a chip-level trial,
was reviewed by reading the views, constraints and integration notes of
release 1.0 (V1 to V5). The plan for release 1.2, which takes back the hold
cells, was reviewed by reading the closure and release records, the
constraints and the scan and clock-tree stages of release 1.1 (W1 to W5).
The plan for release 1.3, which adds spare cells and a revision that metal
can change, was reviewed by reading the release 1.2 records, the floorplan,
scan, clock-tree and extraction stages, the ``ID`` register and the sign-off
command's help on frozen designs and decks (X1 to X4). The plan for release
1.4, revision 2, a change in metal that clears a disabled lane's alarms, was
reviewed by reading the alarm unit, the lane's enable and restart logic, the
revision pairs, the sign-off configuration, the bench and the sign-off
command's help on frozen designs (Y1 to Y5). The plan for release 2.0,
revision 2 from the RTL on a new floorplan for a new tape-out, was reviewed
by reading the own checks' failing cases, the trial's settings and the
integration notes' clock table, the floorplan record of run signoff-07, the
specification's floorplan and its revision rule (Z1 to Z5).
Each finding below was shown with a failing case, and
the plan was corrected for it. The last column names the testbench run
(``+test=NAME``), the check or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` held at its minimum length with no stream: every clock gate
       stays shut, so gated registers never see an edge and leave reset at
       their power-up value (smoother state, delay-line pointers, alarms)
     - high
     - the synchronized core reset is a term of every clock-gate enable, and
       every enable term comes from a free-running register
     - ``reset``, ``transfer`` (random start state, minimum lengths), four-state reset
       simulation
   * - R2
     - the mean ring subtracts block sums that were never written after reset
       or after a mid-traffic reset, and the running sum is wrong for good
     - high
     - a fill count for each lane, cleared by reset and enable; the oldest
       word is read and subtracted only at a fill count of 64; unwritten
       words read as 0
     - ``histogram`` (mean over the first 80 blocks after each reset)
   * - R3
     - at L = 120 after reset, or after L is raised in service, the delay line
       sends unwritten or stale words as valid samples
     - high
     - a restart at every change of L and at enable; the gain stage sends 0
       for samples taken before the restart
     - ``lookahead`` (start-up at L = 120, changes of L both ways)
   * - R4
     - a disabled lane freezes its output register, an alarm hold counter
       stops with the stream, and the last histogram count of a window is
       never written
     - high
     - only the data pipeline is gated; the output register (cleared while
       disabled), alarm counters and the histogram read-modify-write run on
       the free clock
     - ``lanes`` (disable, alarm hold with the stream stopped), ``histogram``
       (window that ends as the stream stops)
   * - R5
     - a disabled lane never takes its new enable or configuration, because
       the copy waited for a step
     - high
     - the configuration is applied on the free clock in any cycle
     - ``lanes`` (reconfigure a disabled lane, enable it again)
   * - R6
     - the report unit's clock gate waits for a synchronizer that sits behind
       it, so the first histogram read after reset never completes
     - high
     - synchronizers and the in-flight flag are on the free-running branch;
       the gate covers only the holding registers
     - ``reset`` (reads in the first cycles after each reset)
   * - R7
     - a block end held through an idle cycle is taken twice by the mean unit
     - high
     - every signal from a gated lane register to free-running logic is
       qualified by the step strobe
     - ``rate`` (983.04 Msps pattern, idle cycles after block ends)
   * - R8
     - the side-chain depth left out the interpolator's two-step lead, so at
       L = 20 an inter-sample peak (x = -0.5, 0.8, 0.8, -0.5, half point
       0.9625) passed 2.7 dB over a -3 dBFS limit
     - medium
     - S counts from the entry of sample n, includes the lead and is 20
     - ``lookahead`` (L = 20 with an inter-sample peak)
   * - R9
     - port budgets, the port-register window and the placed cell count were
       misstated
     - low
     - corrected to 551, 506 and 418 ps inside the block, 30 ps, and about
       55,000 cells placed
     - placed timing reports and the cell count at placement
   * - C1
     - at L = 120 an isolated peak's target is released long before the peak
       reaches the multiplier (release shift 6 gives -0.21 octave after 100
       steps), so the peak leaves 2.4 dB over the limit
     - high
     - the smoother takes the minimum target over at least the last L - 19
       samples, built from groups of 8 within the side chain's 20 steps
     - ``lookahead`` (isolated peak at a long look-ahead)
   * - C2
     - at 983.04 Msps every cycle has a histogram read or write, so a report
       read never finds a cycle without an access and holds the bus for the
       whole window
     - high
     - a report read is granted whenever the read port is free and retried
       only if that cycle writes the same bin; after 128 cycles it ends with
       PSLVERR
     - ``apb`` (read under a full-rate stream), ``rate``
   * - C3
     - after an APB reset alone, a core read that was still waiting completes
       later and its data is taken as the answer to a new read
     - high
     - a low synchronized request cancels the waiting access and clears the
       acknowledge; the APB side starts a new request only after it sees the
       acknowledge low
     - ``reset``, ``transfer`` (APB reset during a waiting core read)
   * - C4
     - a disable and enable written during a stream pause are never applied,
       so old samples are sent when the stream resumes
     - high
     - the configuration is applied in any cycle, so the pause sees the
       disable and the enable is a restart
     - ``lanes`` (disable and enable during a pause)
   * - C5
     - the first counted histogram block used a mean of 63 block sums, and the
       first counted sample depended on the idle pattern
     - medium
     - block c uses the mean of blocks up to c - 2, counting starts only in
       blocks from 65 on, and the block index travels with the samples
     - ``histogram``, ``rate``
   * - V1
     - the ``func`` models time ``scan_in`` and ``scan_out`` but hold
       ``scan_en`` at 0, so no model has an arc for it, and a view check
       against flat timing with the same constant passes with the arc missing
     - medium
     - the models are written with ``scan_en`` free, and the view check fails
       when a signal pin of the LEF has no arc
     - ``make check-views`` and its case (``views_lib_no_scan_en.py``)
   * - V2
     - the block's final netlist and extraction are built by ``make signoff``
       and not committed, and CI stops at placement, so a flat trial in CI
       would fail or be skipped
     - medium
     - the trial in CI reads the committed views alone; the flat comparison
       runs in ``make signoff`` after the views and fails when a file is
       missing
     - ``make trial`` in CI, ``make trial-flat`` in ``make signoff``
   * - V3
     - an instance stacked at a pitch that only leaves room for the wires
       (say 121 um) lands off the bumps for which its grid and drop were
       judged
     - medium
     - the pitch is the smallest multiple of 43.2 um with room for the wires,
       129.6 um, and the trial places Pad bumps with V9 on each instance's M9
       pins and checks every one
     - ``make trial`` (``runs/trial-01.rst``)
   * - V4
     - every pin of the release 1.0 LEF lies under an obstruction of its own
       layer, so a bad input that buries one pin differs from nothing, and a
       cut-back LEF could leave the block's own wires uncovered unseen
     - medium
     - the trial's failing case moves a pin off the edge; the view check
       holds every routed shape under an obstruction with spacing
     - ``make trial-case``, ``make check-views`` and its case
       (``views_lef_uncovered_wire.py``)
   * - V5
     - one SDC serves every corner, and the flow's timer and the sign-off's
       differ in ``clk`` insertion by more than the 5.4 ps stream-input hold
       margin, so written-out insertion delays would move the budgets
     - medium
     - the budgets stay on ``-reference_pin``, on buffers that the flow
       names, and the view check compares each port's slack with the
       block's own constraints
     - ``make check-views`` (SDC parts) and its case
       (``views_sdc_far_reference.py``)
   * - W1
     - a scan order changed after the clock tree escapes the chain checks,
       because the floorplan check and the equivalence read the stitched
       database and the scan shift simulation takes its chains from the
       stitch record; the first-stage rule lived only in the stitch script
     - medium
     - chains are ordered by gate domain at the stitch; after the tree only
       flops within one chain change places, and the stage writes the final
       chain record, which the scan shift simulation reads; the floorplan
       check traces the chains of the final layout and holds the first-stage
       rule
     - ``make check-floorplan-final``, ``make scan-shift`` on
       ``4_1_cts.chains``, ``check-floorplan-first-stage-case``
   * - W2
     - in ``shift`` both clocks share one edge and the ``pclk`` root is
       delayed to the mean ``clk`` arrival, so a skew rule would drop the
       lockup latch between the trees, where the skew that matters lies
       between the chip's two trees
     - medium
     - a lockup latch stays at every change between the ``clk`` and
       ``pclk`` trees; skew decides only between gate domains of one tree
     - ``make check-floorplan`` and ``check-floorplan-final`` (lockup rule),
       ``check-floorplan-lockup-case``
   * - W3
     - a census by instance name rewards moving a delay into a script or
       renaming it; 53 APB inputs with about 150 ps each at FF would be
       about 265 cells counted nowhere
     - medium
     - the census counts every delay cell, every buffer added after
       synthesis that hold alone needs, and every lockup latch, by function
     - ``make hold-census`` and ``hold-census-case`` (renamed delay cells
       must be counted)
   * - W4
     - the before column taken from the closure record's layout (60,206
       cells) would differ from release 1.1's (60,208 cells, 8,875.09 um2,
       other worst hold paths)
     - low
     - the census was run first on the release 1.1 build
     - ``runs/hold-01.rst``
   * - W5
     - the memories' 50 ps hold is the same at every corner, while the
       buffers that make a clock offset are about 1.6 times slower at SS, so
       an offset sized at FF can break the histogram inputs' setup at SS
       (+64.9 ps)
     - medium
     - the offset is derived for each memory at SS and FF and capped by its
       input setup slack at SS less the repair's setup margin; some
       histogram input cells are expected to stay
     - the clock-tree stage's log, ``runs/hold-01.rst``
   * - X1
     - a change in metal cannot add a cell and is held to the same hold
       limit; a new ``pclk`` register bit needs about 120 ps of delay at FF,
       and a bank's seven logic cells in series give about 80 ps, so a set
       without delay cells could not close hold on one APB bit
     - high
     - banks hold HB4xp67 delay cells, four in the report unit's region and
       two elsewhere; the census skips unused spares; the integration notes
       give each kind's delay at FF and SS
     - ``make spare-cells``, ``runs/spare-01.rst``
   * - X2
     - a spare flop is a scan flop after the swap; placed before the stitch
       it stops the stitch (its clock reaches no port), placed after it the
       floorplan check finds scan flops off every chain
     - high
     - spare flops are on no chain; the stitch, the chain checks, the chain
       record and the scan shift simulation skip ``spare_*`` by name; the
       specification's scan section states the exemption
     - ``make check-floorplan-final``, ``make scan-shift``,
       ``make spare-cells``
   * - X3
     - in the gaps between a histogram and its delay line the two pin
       channels meet, and the write-data and read-data cells there lie 21 to
       28 um from the nearest open row above the halo, beyond the 20 um reach
     - medium
     - one bank stands at the foot of every gap, in the pin channel where the
       channels fill the gap; the mouths stay clear; the check gives the
       worst distance by region
     - ``make spare-cells`` (reach by region)
   * - X4
     - DRC windows are drawn by their signal wire, so windows over a memory
       are drawn rarely; about 40 draws would still leave some never judged,
       and draws beside a sign-off run contend for memory
     - low
     - draws run after the release run, two at a time, until two successive
       draws add no window or 16 have run; every window never judged is
       listed with the share of it over a memory
     - ``runs/release-1.3.rst``
   * - Y1
     - the compares run on the lane's gated clock, which stops while the lane
       is disabled, and only the core reset restarts their step count; a
       lane disabled with over-threshold samples in its side chain and
       enabled on a clean stream takes 13 overpower (16 gain) events of
       samples from before the disable, so with OP_HOLD at 65,535 the
       unmuted antenna reads as overpowered for 58.3 us; a test that only
       enables with no event cannot show it, since the model does the same
     - high
     - in revision 2 an enable restarts the compares' count at its restart
       sample, through the lane's enable-restart register, with no new flop;
       the revision 2 model takes no event of a sample before it
     - the ``disable`` run of the revision 2 testbench, which fails on
       revision 1
   * - Y2
     - resynthesis folds the new reset term into the input gates of the
       changed registers, of kinds (AO32, OA332, three-input gates) that no
       spare is, and a comparison of cones flags the 5,162 repair and sizing
       cells added after synthesis; the resynthesized revision bit has no
       cell of the base pair behind it
     - high
     - the change is designed at the function level: spares form each lane's
       clear terms and take the reset inputs of the changed cones, and the
       revision bits move to the other cell of their own pair; the
       resynthesized netlist is only the reference of the equivalence proof
     - ``equiv`` in the revision 2 sign-off, ``make spare-cells`` on the
       revision 2 layout
   * - Y3
     - revision 2 views under other names in ``views/`` match the base's
       globs, so the base's rebuilt check meets four Liberty files for two
       built ones
     - medium
     - revision 2's views are built into a folder of their own and committed
       in ``views/rev2/``, named only in the revision 2 configuration
     - ``rebuilt`` in both sign-off configurations
   * - Y4
     - the router's database is not readable by the sign-off's timer, so a
       frozen start on it is a check that cannot run
     - high
     - the frozen start is release 1.3's final DEF, whose SHA-256 the
       release record gives
     - ``frozen`` in the revision 2 sign-off
   * - Y5
     - the bench has eleven runs; the new directed test as a run of its own
       makes twelve, and a test for survivor 98 as another would make
       thirteen, over the limit of twelve
     - medium
     - every new case is in one new run, and the look-ahead run takes any
       test for survivor 98; the runs stay under 40 s together
     - ``design`` and ``bench`` in the revision 2 sign-off
   * - Z1
     - the reset check's planted fault no longer applies to revision 2's
       alarm unit: ``reset-x-case`` patches ``rtl/txpm_alarm.sv`` with
       ``tests/cases/reset_alarm_unreset.patch``, whose context is revision
       1's ``if (rst) begin``; in revision 2 the line reads
       ``if (rst || !enable) begin``, so the hunk fails and the case fails as
       not on the planted fault
     - medium
     - the planted fault is rewritten against revision 2's file in the change
       that takes the RTL (commit 8068856)
     - ``make reset-x-case`` ("reset-x-case: PASS the check fails on the bad
       input")
   * - Z2
     - the trial and the chip are tied to release 1.3's clock insertion: the
       trial's settings hold ``clk`` at 188.4 and 117.9 ps and ``pclk`` at
       184.7 and 116.8 ps at SS and FF, the stream inputs' outside minimum at
       FF is +2.6 ps, and one floorplan change on record moved the mean
       ``clk`` arrival at SS from 194.0 to 179.3 ps
     - high
     - the derivative's insertion at SS and FF is taken again into the
       trial's settings, and into the integration notes' clock table beside
       release 1.4's, as a change that the chip takes; the trial passes with
       it and its failing case still fails; the LEF and the port budgets stay
       equal
     - ``make trial`` and ``trial-case`` on the views of run ``derivative-02`` (pass, the case fails)
   * - Z3
     - a floorplan chosen at global placement cannot see the checks that
       failed before: the wider gap of run signoff-07 passed the memory-side
       check but failed port-register skew (31.7 ps against 30 ps) and clock
       slew (76.0 ps against 60 ps) at TT, and histogram 2's offset on the
       final layout, 12.0 um, differed in sign from every trial placement
     - medium
     - close candidates go through the clock tree before one is chosen; the
       side-by-side table gives each memory's offset, with at least 2.5 um of
       margin, the port-register skew, the clock slew and the mean insertion
     - ``runs/derivative-01.rst``
   * - Z4
     - the inner lanes' memories lie in the outer lanes' bands: the core is
       113.67 um high, so a quarter is 28.42 um; delay line 1 (y 1.08 to
       29.08 um) lies wholly in lane 0's quarter and delay line 2 (y 86.70
       to 114.70 um) wholly in lane 3's, so "in its band" and "beside its own
       memories" exclude each other
     - medium
     - any guide is drawn around the lane's own memories and its
       west-to-east path across its row's half, not as a quarter of the
       height; the target is measured on the units that serve each memory,
       and the specification's lane bands are rewritten to what the
       floorplan does
     - ``make lane-figures`` on the layout of run ``derivative-02`` (8 of 8)
   * - Z5
     - the revision rule contradicts itself: a fix made on both bases under
       "next free number" would read 3 on one base and 4 on the other
     - low
     - a later change of function takes the next revision number, and the
       same number on every base that carries it, in the specification and
       the integration notes
     - the documents; no check

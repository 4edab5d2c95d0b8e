Runs
====

Each run that decided something about the implementation has a record here,
named by the stage it reached and a number. The records give the commit of the
files used, with "uncommitted flow edits" where the flow scripts had changed
since it. Setup figures are at SS and hold figures at FF, over modes ``func``
and ``shift``. Before routing they rest on estimated wires, from the detailed
route on on extracted ones, and the sign-off runs give signoff's own figures.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow (gcell edges)
     - router DRC
     - utilization (cell area)
   * - ``synth-01``
     - fda4056
     - synthesis
     - -108 ps (estimate)
     -
     -
     -
     -
     -
   * - ``place-01``
     - 2660cf9
     - detailed placement, ideal clocks
     - +50.8 ps
     - 0
     -
     -
     -
     - 57.0%
   * - ``cts-01``
     - 2660cf9, uncommitted flow edits
     - clock tree and repair
     - +17.5 ps
     - 0
     - +5.1 ps (-124.3 ps before the fix)
     -
     -
     - 61.4%
   * - ``route-01``
     - 2660cf9, uncommitted flow edits
     - detailed route
     - +26.3 ps
     - 0
     - +7.0 ps
     - 0 (35 before the fix)
     - 0
     - 61.8%
   * - ``signoff-01``
     - fd72646, uncommitted flow edits
     - whole sign-off, fill and ECO
     - +37.6 ps
     - 0
     - +4.0 ps
     - 1
     - 0 (97 M7.W.2 markers in the deck)
     - 61.8%
   * - ``power-01``
     - fd72646 and a7d4127, uncommitted flow edits
     - supply grid and bumps
     -
     -
     -
     - 0
     - 0
     -
   * - ``signoff-02``
     - a7d4127, uncommitted flow edits
     - whole sign-off, fill and ECO
     - +36.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 59.9% (8,804 um2)
   * - ``signoff-03``
     - ac703b5
     - whole sign-off, fill and ECO, frozen outline
     - +29.9 ps
     - 0
     - +5.4 ps
     - 0
     - 0
     - 60.2% (8,859 um2)
   * - ``signoff-04``
     - 83ef4d9
     - whole sign-off from a fresh clone, release bars
     - +29.9 ps
     - 0
     - +5.4 ps
     - 0
     - 0
     - 60.2% (8,859 um2)
   * - ``closure-04``
     - 83ef4d9
     - timing by path class on the signoff-04 layout
     - +29.9 ps
     - 0
     - +5.4 ps
     -
     -
     -
   * - ``drc-01``
     - 83ef4d9
     - DRC check alone, fourteen further draws of windows
     -
     -
     -
     -
     - 0
     -
   * - ``release-1.0``
     - daf625b
     - release sign-off from a fresh clone, views and power tables
     - +29.9 ps
     - 0
     - +5.4 ps
     - 0
     - 0
     - 60.2% (8,859 um2)
   * - ``release-1.1``
     - 0986b07
     - release sign-off from a fresh clone, views, trial and power tables
     - +30.4 ps
     - 0
     - +5.4 ps
     - 0
     - 0
     - 59.7% (8,875 um2)
   * - ``trial-01``
     - cf4a00c
     - chip-level trial of four instances from the views of release 1.1
     - +238.8 ps (top)
     - 0
     - +14.5 ps (top, shift)
     - 0
     - 0
     -
   * - ``hold-01``
     - f28954c to 825b49c
     - seven layouts taking back the hold cells, timing, crossings, clock
       tree and census
     - +36.1 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - 58.9% (8,604 um2)
   * - ``signoff-05``
     - 1758cbf
     - whole sign-off of layout g, recorded (``--record``), views and trial;
       own checks stopped on the census case, power tables run after
     - +36.1 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - 58.9% (8,604 um2)
   * - ``release-1.2``
     - 77eef51
     - release sign-off from a fresh clone, views, trial, own checks and
       power tables
     - +36.1 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - 58.9% (8,604 um2)
   * - ``spare-01``
     - e427092 to a46b21e
     - four layouts with spare banks, revision pairs and the sign-off's
       extraction, timing, crossings and the spare check
     - +42.4 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 59.9% (8,806 um2)
   * - ``signoff-06``
     - f447e62
     - whole sign-off of layout d, recorded (``--record``); own checks, power
       tables and trial run after it on the same layout
     - +42.4 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 59.9% (8,806 um2)
   * - ``candidate-1.3``
     - 022d8b9
     - first release build of 1.3 from a fresh clone, views, trial, own
       checks (two open), power tables, and further DRC draws
     - +42.4 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 59.9% (8,806 um2)
   * - ``signoff-07``
     - ec9d061, and dev runs on it
     - whole sign-off of the layout with sized clock gates, recorded
       (``--record``); two floorplan attempts on histogram 2
     - +40.7 ps
     - 0
     - +5.5 ps
     - 0
     - 0
     - 59.9% (8,810 um2)
   * - ``release-1.3``
     - e96b033
     - release sign-off from a fresh clone, views, trial, own checks (one
       open), power tables, and further DRC draws
     - +40.7 ps
     - 0
     - +5.5 ps
     - 0
     - 0
     - 59.9% (8,810 um2)
   * - ``eco1-01``
     - 36887bc
     - revision 2 in metal on release 1.3's layout (23 spares, 84 nets
       changed, 1 moved), whole sign-off of ``txpm_eco1``, recorded
     - +40.7 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 59.9% (8,810 um2)
   * - ``release-1.4``
     - bac4483
     - release sign-off from a fresh clone of revision 1 (release 1.3's
       database) and revision 2 on it, views, trials, own checks (one open
       on each), power tables, and further DRC draws on revision 2
     - +40.7 ps
     - 0
     - +5.2 ps (revision 1: +5.5 ps)
     - 0
     - 0
     - 59.9% (8,810 um2)
   * - ``derivative-01``
     - d910b29
     - cause on release 1.3's floorplan at global placement; floorplans P1,
       P2 and P3 through the tree and global route, P3 taken (figures of P3
       after the tree; P2 overflowed on 2 gcell edges)
     - +31.1 ps
     - 0
     - +5.3 ps
     - 0
     -
     -
   * - ``derivative-02``
     - c322f1f, 35d3e08, 0917f6a
     - recorded sign-off of the derivative on three layouts: the first
       failed the shift reference and spare reach, the second CI's floorplan
       check at global placement; the third passed, recorded, own checks and
       power report
     - +35.5 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 59.5% (8,839 um2)
   * - ``release-2.0``
     - e84bafd
     - release sign-off of the derivative from a fresh clone, views, trial,
       own checks, power report and flat trial, all passed; further DRC
       draws
     - +35.5 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 59.5% (8,839 um2)
   * - ``copy-01``
     - afdd8f8
     - configuration copy repaired in the RTL; recorded sign-off on release
       2.0's floorplan, own checks (``check-views`` open), power report and
       flat trial
     - +42.4 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 59.5% (8,840 um2)
   * - ``release-2.1``
     - 60f8e8d
     - release sign-off of the repaired block from a fresh clone, views,
       trial, own checks (``check-views`` open), power report and flat trial;
       further DRC draws
     - +42.4 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 59.5% (8,840 um2)
   * - ``reference-01``
     - 7504178 (Liberty models renewed in the working tree)
     - final stage resizes the ``shift`` reference of ``clk``; recorded
       sign-off, views, trial, own checks (the copy-order case's patch
       failed to apply), power report and flat trial
     - +42.4 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 59.5% (8,840 um2)
   * - ``release-2.2``
     - 372142e
     - release sign-off from a fresh clone, views, trial, own checks, power
       report and flat trial
     - +42.4 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 59.5% (8,840 um2)

The flow's own figures for each stage are printed by ``flow/reports.tcl``
into the stage logs under ``build/flow/`` (lines that begin with the stage's
name). ``runs/signoff.csv`` holds the figures of the last recorded sign-off
run, against which signoff's ``record`` check holds later runs.

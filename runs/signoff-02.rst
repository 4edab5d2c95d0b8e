signoff-02: whole sign-off of the final layout
==============================================

The layout of commit a7d4127 (RTL with the byte-gated APB register file) with
uncommitted flow edits, built by ``make signoff SIGNOFF_FLAGS=--record`` from
synthesis to GDS, passed every check that applies. The run wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS txpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +36.1 ps
   * - setup slack, shift at SS
     - +4,547 ps
   * - hold slack at FF, func / shift
     - +5.1 ps / +4.9 ps
   * - mean clock arrival at SS, clk / pclk
     - 195.9 ps / 203.8 ps
   * - clock skew
     - 25.7 ps
   * - port registers from the mean arrival of clk (SS, TT, FF)
     - 10.9, 12.5, 13.4 ps (282 registers)
   * - clock-pin slew at TT
     - 40.0 ps
   * - power on the workload at TT
     - 78.2 mW (59.4 mW in the macros)
   * - static drop, VDD / VSS
     - 0.40% / 0.50%
   * - router markers, deck markers judged
     - 0, 0
   * - placed cells (no fill or taps), cell area
     - 59,456, 8,804 um2
   * - utilization (cells, taps and macros over the core)
     - 59.9%
   * - die, core
     - 173.7 x 115.8 um, 19,501 um2
   * - signal wire, vias
     - 321,290 um, 574,395

The flow's own extracted timing in ``6_final`` agreed with sign-off within
5 ps of setup (+31.6 ps) and 0.2 ps of hold (+4.8 ps), and its mean arrivals
within about 1 ps. The ECO stage found nothing to repair.

What was not checked
--------------------

The DRC deck runs on 44 of the die's 216 windows, a draw that ``--seed``
changes. Two more draws (``--only drc --seed 2`` and ``--seed 3``) passed as
well, so some windows have still not been checked. The memories have no
layout and only typical timing views, so paths through them, their power and
the drop at their pins are estimates. The hold margin at FF is 4.9 ps, which
the flow's target of 5 ps set; a later change that adds skew should keep that
in view.

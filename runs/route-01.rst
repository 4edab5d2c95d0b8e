route-01: global and detailed routing
=====================================

The first global route of the tree from ``cts-01`` (commit 2660cf9 with
uncommitted flow edits) used the platform's capacity adjustment of 0.25 on
every layer from M2 to M7. It ended with overflow against the adjusted
capacity, all of it on M6.

The 35 edges over capacity lay in one patch, the tightest gcell at (54.7,
105) um filled to 106% of what the detailed router could take. M6 was used to
30.3% over the die.

Cause
-----

The congested gcells lie over the lane 2 histogram memory (``hist2``, on the
north edge). The memories block M1 to M4, so over them M6 is the only
horizontal signal layer, and the nets from the side chain west of ``hist2`` to
its pins on the east edge cross it there. M5 to M7 were otherwise lightly used (12%, 30% and 14%), so the
0.25 adjustment, meant for pin access on the lower layers, was taking
capacity that the upper layers did not need to keep.

Fix
---

The adjustment stays 0.25 on M2 to M4 and is 0.10 on M5 to M7. Later
rebuilds with other placements still left one to seven gcell edges over
``hist2`` above the adjusted capacity, all with free tracks, so M6 now keeps
its whole capacity (0.0) and M5 and M7 keep 0.10. Every run since has routed
globally with no overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after the fix
   * - overflow (gcell edges)
     - 35
     - 0
   * - M6 usage
     - 30.3%
     - 25.1%
   * - setup WNS at SS, global-route wires
     - +22.7 ps
     - +26.3 ps
   * - hold WNS at FF
     - +7.0 ps
     - +7.0 ps

Detailed routing on M2 to M7 (pins on M1) with 8 threads then ended with no
violation after six iterations (4,997, 1,024, 327, 80, 34, 0), in about 30 s.
The router wrote the double-width trunk rule of the first tree as taper, since
the kit's width table allows no wider wire on the cut stacks, so the trunk
rule is now double spacing alone.

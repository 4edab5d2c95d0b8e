Release 1.4's change in metal
=============================

These files are release 1.4's change in metal, which made revision 2 on
release 1.3's layout (run ``eco1-01``). The present layout carries revision 2
from the RTL and needs none of them, so no build target or landing check
reads this folder. They run at commit bac4483, where they stand in ``eco/``
and ``signoff/`` under the same names (``git checkout bac4483``, then ``make
signoff``).

.. list-table::
   :header-rows: 1

   * - file
     - place at bac4483
     - content
   * - ``alarm_eco.tcl``
     - ``eco/``
     - the layout script, which the router runs on release 1.3's final
       database: spare cells form each lane's new reset term, and revision
       bits 0 and 1 move to the other cell of their pair
   * - ``rtl.patch``
     - ``eco/``
     - revision 2's alarm unit, lane enable and revision field, against
       release 1.3's RTL
   * - ``bench.patch``
     - ``eco/``
     - the ``disable`` run, the model's change and the bench's ``ID``,
       applied after the RTL patch
   * - ``disable_case.py``
     - ``eco/``
     - runs the ``disable`` run on a design and judges it, for the change's
       own checks and its failing case
   * - ``report.tcl``
     - ``eco/``
     - the timing report of the changed layout
   * - ``txpm_eco1.toml``
     - ``signoff/``
     - the sign-off configuration of the change, with its ``[frozen]`` table

signoff-03: whole sign-off on the frozen outline
================================================

Commit ac703b5 fixed the die and core at the RTL freeze and turned every
delay-line memory to face west, after the landing check found lane 0's delay
line facing east with its placed logic 10.4 um west of its middle. The layout
was rebuilt from synthesis in its own folder, with the sign-off target's
edit that passes the folder to signoff, by
``make signoff FLOW_DIR=build/final SIGNOFF_FLAGS=--record`` and passed every
check that applies, and the run renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.02985 ns, g_lane[1].u_lane.multiplier_amplitude[2] to ...u_gain.g_component[1].product[19]
         hold/func/FF  0.005444 ns, s_axis_tdata[39] to g_lane[1].u_lane.in_sample[7]
   PASS  ir           drop/VDD 0.40114 %, drop/VSS 0.50443 % (at most 2)
   SIGNOFF PASS txpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-02 (a7d4127)
     - signoff-03 (ac703b5)
   * - setup slack, func at SS
     - +36.1 ps
     - +29.9 ps
   * - hold slack at FF, both modes
     - +4.9 ps
     - +5.4 ps
   * - clock skew, port-register offset
     - 25.7 ps, 10.9 ps
     - 21.7 ps, 8.9 ps
   * - clock-pin slew at TT
     - 40.0 ps
     - 35.0 ps
   * - power on the workload at TT
     - 78.2 mW
     - 78.2 mW
   * - static drop, worst rail
     - 0.50%
     - 0.50%
   * - placed cells, utilization
     - 59,456, 59.9%
     - 60,206, 60.2%

Turning lane 0's delay line cost 6 ps of setup on the worst path, which now
runs from lane 1's gain register into its multiplier, and moved nothing else
outside the noise of a new placement. The DRC deck judged one draw of 44 of
the die's 216 windows in this run; the other windows were not checked here.
Paths through the memories rest on their typical-only views with the 10%
derate, so they are estimates.

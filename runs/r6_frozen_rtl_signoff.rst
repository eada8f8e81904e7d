r6: the frozen RTL through sign-off with the fitted parasitics
==============================================================

``make signoff`` with eight threads in a fresh clone of commit 0726e5a, with its own empty build folder, started at 13:28. The repair after routing ran at commit 70ebac2, pulled into the clone before its stage began: between the two commits only ``flow/eco.tcl`` among the flow's inputs changed (a setup loss in the hold pass reported, not fatal; clock gates balanced to 0.1 ns), so every earlier stage is that of a clean run of 70ebac2. RTL of commit 3ec6673 (frozen), fixed outline, fitted parasitics (run record c1), Metal5 straps across the rows and the trunk straps as the only supply pins (run record g2), leaf buffers, SRAM output buffers, ports buffered at placement, hold in every mode after routing.

.. list-table:: Flow's own timing and sign-off's, slow corner, func
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - TNS (ns)
     - Worst endpoints
   * - Placement repair (ideal clocks)
     - -0.574
     - -27.0
     - ``u_front.u_flow_ctx.aging``
   * - Tree and its repair
     - -0.992
     - -40.2
     - ``u_back.u_stats`` counters, ``u_front.u_flow_ctx.aging``
   * - Global route and its repair (sizing only)
     - -1.174
     - -344.8
     - 220 ``aging`` and 141 ``expired`` flags of the flow context, 36 statistics registers
   * - Detailed route, sign-off's extraction
     - -0.797
     - -196.9
     - the same
   * - Repair round 1, extracted again
     - -0.703
     - -170.3
     - the same
   * - Sign-off after round 2
     - -0.701
     - -169.8
     - ``u_back.u_mgmt.tick_cycles[0]`` to ``u_front.u_flow_ctx.aging[192]``, 517 of 15,453 endpoints

With the fitted parasitics the flow's estimate after global route was 0.38 ns pessimistic on the worst endpoint and 148 ns on the TNS, where run r2's was 1.8 ns optimistic. That fits run record c1, which found the fitted global-route estimate overestimating nets shorter than 50 um, but the nets of r6's paths were not compared one by one. Hold was -0.078 ns in shift at the fast corner after detailed routing, and the first repair round took every mode and corner to at least +0.047 ns. The repair rounds sized 47 cells and added 80, which moved setup by 0.1 ns, since the failing paths are long gate chains, not weak drivers on long wires.

The failing paths are logic, not wiring. The worst starts at the ``TICK`` setting register, passes the tick period's select, a 24-bit subtract and a compare (3.6 ns), and then the age step's broadcast to the 512 age and expiry flags (3.6 ns). The statistics registers behind their clock gates were clocked 0.29 ns before the mean and 0.47 ns before the register that feeds their adders, within the tree stage's tolerance of 0.25 ns then. Commit 6182310 registers the tick's last count and balances the gates to 0.1 ns in the tree stage (run p6).

Sign-off (``signoff run`` on ``final.odb`` and ``final.gds``) gave SIGNOFF FAIL with 26 checks passed. Slack fails on the setup above. Clocks fails only because three rows of the pending list, for run r2's clock-pin transition, have nothing left under them: the slowest register clock pin is 67.8 ps at the typical corner. The pending row for the shift-mode hold miss has nothing under it either. Electrical is open on one buffer output, ``place28837/X`` at 300.2 fF against 300, and every SRAM output is within its 64 fF. The record fails because the cell area, synthesized cell count, setup slack and excepted endpoints moved from run r2's record. The synthesized netlist of 3ec6673 holds 40,242 ``sg13g2_buf_1`` (90,822 cells in all) where those of run p4 and p6 hold about 11,000; the floorplan removes them, and its cell area differs from p4's by 1 %.

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - Figure
     - r6
     - r2
   * - Die
     - 2,270.88 x 1,629.18 um (3,699,672 um²)
     - 2,263.20 x 1,629.18 um (3,687,160 um²)
   * - Placed cells, logic cells
     - 60,296, 43,073
     - 59,081, 42,458
   * - Hold, worst
     - +0.047 ns (shift, typical)
     - -0.010 ns (shift, fast)
   * - Clock-pin transition, worst register
     - 67.8 ps
     - 291.6 ps
   * - Power, peak workload
     - 105.2 mW
     - 104.0 mW
   * - Static drop (five trunk straps per rail)
     - 3.40 mV (0.31 %)
     - 3.27 mV (0.30 %, every strap end fed)
   * - DRC, LVS, routing, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Utilization of the routed core
     - 59.4 %
     - 58.6 %

The own checks of ``make signoff`` passed: current density within the bar, utilization 59.38 % (at most 60 %), peak and msgrate power with their drop (105.2 and 97.9 mW; 0.225 and 0.315 % on VDD and VSS at the peak, 0.242 and 0.327 % for msgrate scaled to 105.2 mW), and the scan flush through all eight chains of the final netlist (6,683 scan flops, seven chains of 836 and one of 831)::

    current_density: Metal1    0.974  0.177 mA over 0.26 um at (1693.19, 721.98) on VSS, test=msgrate
    current_density: Metal5    0.177  0.595 mA over 2.40 um at (45.95, 587.37) on VSS, test=msgrate
    current_density: PASS every layer within 70 % of its DC limit

The Metal1 figure has no margin. Run record g2 took r2's channel spots from 0.94 to 0.54 on r2's placement, with every strap end fed as sign-off then did, and to 0.68 at worst with only the trunk straps fed. Here only the five trunk straps per rail feed the grid, and the worst element is again 0.26 um wide, the width of a cell's pin finger, within the east column's span. Whether it is such a finger link, which g2 found reading 1.7 times the rail's own density, was not looked at on this run.

The layout picture in ``runs/layout.png`` is that of this run, made by ``flow/picture.tcl`` on its ``final.odb``.

r10: capacitance margin at placement
====================================

``make signoff THREADS=7`` in a fresh clone of commit 828546b: run r8's flow with the repair before and after detailed placement keeping 5 % below the capacitance limits, since r8 ended with one ``sg13g2_buf_1`` output at 300.01 fF against its 300. The clone's pending list was emptied and its ``runs/signoff.csv`` was r8's before sign-off.

Placement repair (-0.334 ns), the tree's repair (-0.445 ns, then 17 buffers of useful skew at 14 registers) matched r8. Global route and its repair ended at -0.773 ns. After detailed routing sign-off's extraction gave -0.725 ns (TNS -3.04 ns). The first repair round sized and gave 5 buffers of useful skew to 4 registers (``start_remaining[29:31]``, ``arrival_total[31]``), but the next extraction read -0.594 ns, and the second round closed it by sizing alone.

::

   PASS  electrical   28 of 28 items passed, 168 s
   PASS  slack        60 of 60 items passed, 169 s
   FAIL  routing      5 of 6 items passed, 513 s
           fail rules/Metal_Spacing/Metal5: 2 in build/signoff/signoff_flow/routing/violations.txt: VDD and net27783 at 1464.480 1062.785 um, VSS and net33332 at 1433.760 359.705 um
   FAIL  drc          3 of 4 items passed, 574 s
           fail rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1433.76, 359.71) in current_fw, (1464.48, 1062.78) in current_fw
   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 14004, recorded as 13992 (within 0.02)
   SIGNOFF FAIL current_fw (not signed off): 27 passed; failed: routing, drc, record

Every load and transition is met, and setup (+0.026 ns) and hold (+0.053 ns) are met in every mode and corner. Power was 104.95 mW. The two Metal5 spacing markers lie between signal nets and the SRAM supply straps, where the detailed route of a repair round is known to leave wrong-way Metal5 jogs. The repair rounds route again every net named in the previous route's markers, but no round follows the last one.

A ``make signoff-record`` started in the clone while ``make signoff`` was still in its own checks emptied the sign-off folder, so the current density and power checks of that make failed on the missing report. The record was then run again alone, with the pending list of commit f1a6e0d (the two markers): SIGNOFF OPEN, 27 checks passed, routing and DRC open, and ``runs/signoff.csv`` now holds r10's figures. The current density and power checks run after it passed: current density 0.757 of its bar (Metal1, the same 0.26 um element as r8), peak 105.0 mW and msgrate 97.7 mW within the drop limit (0.369 and 0.401 % at most). Utilization (59.11 %) and the scan flush passed in the first make.

r8 stays the reference run. The next step is a last detailed route or a third round after the second, when the second leaves markers.

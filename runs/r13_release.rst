r13: release 1.0 from a clean checkout
======================================

Run r13 is ``make signoff THREADS=7`` in a fresh clone of commit 0778611 with an empty build folder and an empty pending list. The clone's ``runs/signoff.csv`` was still run r10's record, since r12's was committed later. It started at 01:59, reached GDS at 03:53 and ended at 04:14:

::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS current_fw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   current_density: PASS every layer within 70 % of its DC limit
   utilization: PASS 59.11 % of the core, at most 60.0 % planned for the routed core
   power_modes: PASS both runs within the drop limit at 105.0 mW
   scan_flush: 8 chains, 6707 of 6707 scan flops
   signoff: PASS build/signoff_flow

Its routed DEF is byte for byte that of run r12, and of the 124 figures in the two sign-off reports only the RTL simulation time differs (4.9 s against 5.5 s). The GDS files differ in their bytes, and were not compared shape by shape. ``signoff run --release`` on r13, in a folder of its own, ended SIGNOFF PASS.

The hand-off views, their damaged-copy checks, the layout picture and the integration figures were made from r13 (``make handoff``, ``make handoff-fails``, ``make picture``, ``make integration-figures RUN=r13``).

r12: signed off
===============

Run r12 is ``make signoff THREADS=7`` in a fresh clone of commit 104f73b with an empty pending list. Its make was stopped once detailed routing had finished, as the first repair round began, and commit 0778611 was pulled into the clone, which changes only the repair rounds' scripts (``flow/eco.tcl``, ``flow/eco_markers.tcl``, ``flow/route_markers.tcl``, ``mk/eco.mk``) and records. ``make signoff THREADS=7`` then ran again and redid the stages from the first repair round on, since their inputs' digests had changed and those of the earlier stages had not. Run r13 is the same make in a fresh clone of commit 0778611, from an empty build folder, and gave the same routed DEF (run record r13). ``signoff run --release`` passed on r12 as well.

Up to detailed routing r12 repeated r10 (placement repair -0.334 ns, 209 nets routed again in the first round, the same four markers of ``net27783`` after that round's route). The round's own session then obstructed the strap gaps of the markers and routed the net again:

::

   eco markers nets 1: net27783
   eco markers obstructions 4, wires taken out 1
   eco markers left 0
   eco markers nets 0:
   eco markers left 0

The second round's route left no marker. Sign-off:

::

   PASS  electrical   28 of 28 items passed, 170 s
   PASS  slack        60 of 60 items passed, 172 s
   PASS  routing      6 of 6 items passed, 389 s
   PASS  lvs          10 of 10 items passed, 522 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS current_fw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of the same make passed: current density 0.757 of its bar (Metal1, 0.138 mA over a 0.26 um element on VSS at (836.42, 721.98) um, test=peak), utilization 59.11 %, peak 105.0 mW and msgrate 97.7 mW with a drop of at most 0.401 % at 105.0 mW, and the scan flush through all eight chains (6,707 scan flops). ``make signoff-record`` afterwards ended SIGNOFF PASS with 29 checks passed and wrote ``runs/signoff.csv``, which differs from r10's record only in the last digits of hold slack, power and wire length.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Router markers, DRC (M5.b)
     - 2, 2
     - 0, 0
   * - Setup slack, slow corner (ns)
     - +0.026
     - +0.026
   * - Hold slack, fast corner (ns)
     - +0.053
     - +0.053
   * - Clock pin slew, typical (ps)
     - 60.5
     - 60.5
   * - Power, peak (mW)
     - 104.95
     - 104.95
   * - Static IR drop
     - 0.369 %
     - 0.369 % (3.99 mV)
   * - Placed cells
     - 60,405
     - 60,405

The worst setup path is unchanged from r10 (``u_front.u_flow_ctx.start_remaining``, 0.026 ns), so the margin against the slow corner stays thin.

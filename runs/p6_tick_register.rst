p6: the tick's last count registered, gates balanced to 0.1 ns
===============================================================

``make global_route`` and then ``make signoff FLOW_DIR=build/p6``, six threads, in the working tree at commit 6182310: the RTL frozen at 3ec6673 with the connection context's tick count limit registered, and the tree stage balancing clock gates to within 0.1 ns. Everything else is r6's flow. It ran beside r6, in the working tree rather than a fresh clone.

.. list-table:: Slow corner, func, against r6
   :header-rows: 1

   * - Stage
     - p6 worst (ns)
     - p6 TNS (ns)
     - r6 worst (ns)
     - r6 TNS (ns)
   * - Placement repair (ideal clocks)
     - -0.334
     - -25.4
     - -0.574
     - -27.0
   * - Tree and its repair
     - -0.445
     - -32.7
     - -0.992
     - -40.2
   * - Global route and its repair
     - -0.842
     - -12.3
     - -1.174
     - -344.8
   * - Detailed route, sign-off's extraction
     - -0.382
     - -1.64
     - -0.797
     - -196.9
   * - After repair round 1, extracted
     - -0.419
     - -1.51
     - -0.703
     - -170.3

The 361 age and expiry flags of the flow context and the statistics counters no longer fail. After detailed routing seven endpoints missed: ``u_back.u_pending.request_enable[0]`` and ``[1]``, ``u_back.u_pending.request_entry[63]``, ``u_front.u_flow_ctx.start_remaining[29:31]`` and one read-data register of a flow-context SRAM. The worst path runs from ``u_back.u_session.request_entry[25]``, whose output carries 238 fF, through an ``sg13g2_nand4_1`` that drives 123 fF with a 2.19 ns transition (1.81 ns of delay); the kit has no larger ``nand4``. Each repair round sized or added a few cells and gained 0.04 to 0.1 ns in its session, and the next extraction took part of that back. Hold met every mode and corner after round 1 (+0.050 ns in shift at the fast corner).

A trial on round 1's input, in a separate session, sized the weak drivers of the failing paths one step or put a buffer after those with no larger size. Sizing left the worst slack at -0.382 ns. A buffer inserted on a net that keeps its extracted parasitics made the estimate worse (-0.489 ns), so that was not taken into the repair stage.

Sign-off (``signoff run`` on p6's ``final.odb`` and ``final.gds``, in ``build/signoff/p6``) passed 27 checks: DRC 0, LVS, routing 0 markers, antennas, clocks (slowest register clock pin 60.4 ps), hold (+0.043 ns), power 104.7 mW, drop 0.37 % (3.96 mV), gatesim 24 of 24, equivalence, RTL match, coverage (99.9 % and 99.2 %) and mutants (87 %, 26 of 30, one more survivor than on 3ec6673; 95 % control). Setup missed by -0.365 ns on six endpoints, TNS -1.23 ns, from ``u_back.u_session.request_entry[25]`` to ``u_back.u_pending.request_enable[0]``. Electrical failed on one SRAM data input, ``u_back.u_policy.u_way_1.u_macro/A_DIN[2]``, at 0.715 ns against 0.595 at the slow corner, and on r6's capacitance rows, which p6 no longer needs. The record failed, since p6's figures differ from r6's in ``runs/signoff.csv``. The pending list was then rewritten for p6.

The own checks of ``make signoff`` passed on p6: current density within the bar (Metal1 0.728 of it, 0.133 mA over 0.26 um at (836.42, 721.98) on VSS at the peak), utilization 58.97 %, peak and msgrate power with their drop at 104.7 mW, and the scan flush through all eight chains.

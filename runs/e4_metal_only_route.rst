e4: trials of the metal-only route
==================================

Release 1.3's fix was routed on release 1.2's layout (``build/signoff_flow/base``, a copy of run r25's flow folder) with the scripts of the ECO stage run by hand or by ``make final``, at 6 threads. Every trial wired the same 18 spare gates and rerouted 48 nets. Its result was read by the router's rule check on the spliced DEF with every net regular (``drt::check_drc`` over the area of each changed net, ``flow/spare_final.tcl``), by the antenna check, and in e4a, e4e and the last trial by ``signoff run --only`` as well. None of these layouts was kept, and the figures of the last trial are those of run r27.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Scratch route
     - Spliced layout
   * - e4a
     - first route, Metal1 to Metal4
     - 2 markers after 64 iterations, 19 min
     - 114 markers in the boxes of 30 nets, against patches of held nets
   * - e4b
     - held nets with their patches
     - 5 markers after 64 iterations, 29 min
     - 1 short
   * - e4c
     - held nets of supply use
     - 2 markers after 64 iterations, 11 min
     - no marker, 2 nets over the antenna ratio, ``[frozen]`` failed Metal5 and Via4
   * - e4d
     - changed nets on Metal2 and Metal3 alone
     - global route overflowed by 1, detailed route refused (DRT-0352)
     - not made
   * - e4e
     - taps wired no higher than Metal4, route in two steps
     - 3 markers and 1 net over the antenna ratio, then 7 markers with that net rerouted, 45 min
     - 1 marker
   * - e4f
     - the session bits' nets keep their wiring
     - 88 markers after 9 iterations, stopped
     - not made
   * - e4g
     - held nets of supply use for the global route alone
     - 3 markers and 2 nets over the antenna ratio, then 7 markers with those rerouted, 32 min
     - 1 short
   * - e4h
     - every tap keeps its wiring, a branch from each tap's driver to its new load
     - 8 markers, 14 min
     - 4 markers at 3 branches
   * - e4i
     - taps of e4e, but bit 15 from a buffered complement that keeps its wiring, with a branch
     - see run record r27
     - see run record r27

e4a: the held nets lacked their patches. The editing session had extracted parasitics to choose the session bits' taps, and the extraction rewrote every wire of the database as ordered paths without its ``RECT`` patches, so the netlist DEF that it wrote had 554 of the start's 101,867 patches. The scratch route therefore saw the held nets without them and put vias of changed nets 0.125 um from them, for example a ``Via2`` of ``u_back.u_lookup.session_nonzero_quad_1`` under the Metal2 patch of ``_062644_`` at (1322.40, 352.65). The taps are now chosen in a session of their own (``flow/spare_taps.tcl``), which writes no layout, and the editing session's DEF keeps every patch but those of the changed nets.

e4b: with the patches held, the scratch route ended with five markers, all between a changed net and a held one:

::

   Metal Spacing  _039244_ / u_back.session\[12\]                       (1542.18, 217.22) Metal2
   Metal Spacing  net34032 / u_back.u_session.bypass                    (734.98, 201.92) Metal2
   Metal Spacing  clknet_7_87_0_fw_clk_regs / ..session_zero_octet_1   (1423.88, 230.90) Metal2
   Metal Spacing  net31911 / net34658                                   (1422.14, 236.24) Metal3
   Short          net34236 / net34652                                   (1422.62, 234.68) Metal3

The check of the spliced layout found only the short. The other four were not found by the same checker once every net was regular again. The marker at ``u_back.u_session.bypass`` lies at pin C of ``_130870_``, where the rerouted wire takes the access that release 1.2's wire had, beside the held ``Via2`` of ``net34032`` on pin B, which release 1.2's route and sign-off passed. Why the checker rates that configuration differently when the neighbour is special was not found. The global route of the changed nets saw none of the held wiring: it gave Metal2 633,053 tracks of resource, against 381,465 after the flow's adjustments in release 1.2's global route, and routed most of its Metal3 through the registers of ``u_back.u_lookup`` beside ``clkbuf_leaf_678_fw_clk_regs``, where the short and two of the markers lie.

e4c: the global router takes no capacity for the special wiring of signal nets, so the held nets were given supply use in the scratch session alone. Its resource on Metal2 fell to 315,613 and its routes grew from 17,618 um to 20,678 um. The detailed route began with 315 markers, against 806 in e4b. The spliced layout had no marker, but two spare inputs were over the antenna ratio on Metal3, at 300.1 and 298.5 of 200 (``net34672`` at ``spare_10_nor2/A`` and ``u_back.u_lookup.session_nonzero_quad_3`` at ``spare_09_nor2/B``). In both a long Metal3 wire reached the gate while it was joined to its driver only through Metal4. The global router's repair with jumpers alone found both and put in no jumper, since the layer above Metal3 in its direction is Metal5, which the route leaves out. ``signoff run --only equiv,structure,frozen`` on this layout passed equiv, with 6,772 of 6,772 registers' next states proved equal to the synthesis of release 1.3's RTL, and structure. ``[frozen]`` kept every cell in place and counted 48 rerouted nets, but failed two layers:

::

   fail layer/Metal5: 6 changes: net34654 (Via4_YX gone from 1647.84 199.08), net34658 (Via4_YX gone from 361.92 217.98), ...
   fail layer/Via4: 6 changes: ...
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=48

Six of the session bits' taps were buffer outputs whose release 1.2 wiring ran on Metal5, which the reroute below Metal5 took out. The taps are now chosen only among nets wired no higher than Metal4.

e4d: with the changed nets on Metal2 and Metal3 alone, the global route overflowed by one at the pins of ``spare_80_nor2`` (``net34660``, horizontal capacity 0 at (1833.3, 201.6)), and the detailed router refused its guides.

e4e: the route now runs in two steps: every changed net on Metal1 to Metal4, then each net that breaks the antenna rule again on Metal2 and Metal3, with the others held. One net, ``u_back.u_lookup.session_zero_pair_7``, went to the second step. The splice first took, for the nets held in that step, their entries of the step's DEF, which list them as supply nets, and the final session stopped on them (DRT-0305). It now takes from a later step only the nets listed beside its DEF. Spliced so, the layout had no antenna violation and one marker, between ``u_back.session\[15\]`` and the held ``net34243`` at (1635.74, 216.82) on Metal2. They reach pins A and B of ``_092691_`` (xnor2). The rerouted net took another access to pin A than release 1.2's wire, beside the held net's via on pin B. Bit 15 has no other tap wired no higher than Metal4.

e4f: to keep their old accesses, the session bits' nets kept their wiring and only the new spare input was to be routed. The global router skipped those nets, the detailed route held 88 markers from its fifth iteration on, and the trial was stopped.

e4g: the held nets were of supply use for the global route and of their own use again for the detailed route, whose pin access leaves supply pins out when it chooses how to reach the pins of a cell. The spliced layout then had a short at the same pins of ``_092691_`` (``u_back.session\[15\]`` and ``net34243``, (1635.74, 217.03) on Metal2), so that choice did not remove the conflict. It is kept in the stage, since it gave the same number of markers in the scratch route.

e4h: a tap only gains a load, so every tap kept its wiring of release 1.2, and a branch from its driver to the new load was routed as a net of its own in the scratch session and added to the tap's wiring by the splice. The taps were chosen among up to two buffers or inverters behind each register, an inverted one through a spare inverter, whatever their layers. The spliced layout had four markers at three branches, each beside the driver's pin: a short between ``net34666`` and the buffer input ``net34667`` at (1518.38, 222.25), and spacing between a branch and the old wiring of its own net at ``net34666``, ``net34652`` and ``_011603_``. The branch's access to the driver's pin is another than the old wiring's, and the two meet there.

e4i: bits 0 to 14 keep the taps of e4e, which were rerouted whole in e4e and e4g without a marker, and bit 15 alone is taken from ``net31915``, the buffered complement of its register behind ``_093108_`` and ``place31916``, through a spare inverter. That net keeps its wiring, which runs on Metal5, and gets a branch, which in e4h had no marker.

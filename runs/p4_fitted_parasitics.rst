p4: placement to global route with the fitted parasitics
========================================================

``make global_route`` in ``build/p4``, six threads, with the flow of commit 6dfdfd6 before its commit (``flow/rc.tcl``, margins of 0.2 ns at placement and after the tree and 0.1 ns at global route, leaf buffers, SRAM output buffers, ports buffered at placement) and an RTL taken while the SYN rule was being written, between commits fcbb86a and 3ec6673. The floorplan was still derived from that netlist (2,266.56 x 1,632.96 um). Timing is the flow's own, slow corner, func mode.

.. list-table:: Stage by stage
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - Worst endpoint
     - Notes
   * - Placement repair (ideal clocks)
     - -0.231
     - ``u_back.u_policy.u_way_1.read_data[22]``
     - the SRAM read path, which gains 0.8 ns once the SRAMs get their early clock; 541 SRAM outputs buffered at the pin, 277 ports buffered
   * - Tree and its repair
     - -0.513
     - ``u_back.u_stats`` counters
     - 54 leaf buffers for registers on clock nets wider than 200 um; hold +0.050 after repair
   * - Global route and its repair
     - -0.696 (TNS -27.5)
     - ``u_front.u_header.frame_port[1]``
     - hold -0.058 at the fast corner; overflow 0; 58.88 % of the core

Two causes stood out in the reports. The path to ``frame_port[1]`` runs from ``u_front.u_ingress.in_beat[88]`` through 45 ``rebuffer`` cells of ``sg13g2_buf_1`` in series, which global route's setup repair had added (none of them existed after the tree). The statistics counters behind their clock gates were captured about 0.3 ns early::

    u_back.u_stats.g_kind[0].g_port[5].count[31]$_DFF_PN0_/D    9.303    9.909   -0.606 (VIOLATED)

The clock-pin transitions are within bounds: the slowest register clock pin was 148 ps at the slow corner, and none of 6,763 exceeded 200 ps (run r2 had 292 ps at the typical corner on one register).

Changes that followed, tried on p4's tree in ``build/p5x``:

* Clock gates balanced in the tree stage (23 delay cells): the tree's repair then ended at -0.397 ns, at ``u_back.u_policy.in_range``.
* Removing the rebuffer chains after global route's setup repair crashed OpenROAD inside the incremental route (signal 11 in ``GlobalRouter::removeNet``). Global route's setup repair now sizes only, and a hold repair follows it.

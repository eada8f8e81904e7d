g1: global-route probes of the placed layout
=============================================

Run f2 stopped in global route with overflow that did not clear. Before the next full run,
global routing alone was tried on placed databases of the current RTL (commit 268e122), with
the adjustments of the global-route stage (0.45 on Metal2, 0.35 on Metal3, 0.1 above), 30
congestion iterations, ``-allow_congestion`` and three threads. No clock tree was built, so
the clock nets were routed as signals.

.. list-table::
   :header-rows: 1

   * - Placement
     - Routing settings
     - Overflow
     - Of which Metal5
     - Wire length (m)
   * - p3 (target density 0.60)
     - stage settings
     - 41
     - 37
     - 6.17
   * - p3
     - Metal5 adjustment 0
     - 121
     - 100
     - 6.03
   * - target density 0.45
     - stage settings
     - 595
     - 209
     - 7.08

The congestion report of the first probe puts every overflowed tile between x = 1,411 and
1,520 um and y = 684 and 1,253 um, on the west edge of the east SRAM column at the flow
context and policy rows. The nets through those tiles join logic in the spine with cells in
the east column's channels, for example::

    violation type: Horizontal congestion
        srcs: net:_18284_ net:_32474_ net:net30363 net:_34053_ net:u_front.u_flow_ctx.occupied\[181\]
        comment: capacity:4 usage:5 overflow:1
        bbox = (1418.4000, 849.6000) - (1425.6000, 856.8000) on Layer -

A count of the placed cells showed that global placement had filled every channel with spine
logic: 1,755 to 2,552 cells a channel, 27 to 46% of its area, most of them gates of the flow
context, policy and pending logic rather than the SRAMs' own read-data registers. Each of
their nets crosses the channel's mouth, where the SRAM pins' own wires already run.

A lower target density spread the cells further, lengthened the wire by 15% and overflowed
fourteen times as much, so it was dropped. Freeing Metal5 of its adjustment moved the
overflow but did not lower it. A further probe with lower adjustments in bands along the
column edges (``set_global_routing_region_adjustment``) reported Metal2 and Metal3
resources of 19.2 and 13.1 million against 0.33 and 0.53 million without it, so its figures
were not used.

Two full placements followed, each with its clock tree and the repair after it, and each
was routed globally by the stage itself (50 congestion iterations, adjustments 0.45, 0.35
and 0.1). Run f3 left the channels open, and run f4 covered the middle of each channel with a
soft placement blockage during global placement, leaving 20 um along each SRAM's pin edge for
the cells that serve its pins. Neither cleared its overflow: both went through a second round
of extra iterations, in which the router began to drop the clock nets' non-default rules::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_1_fw_clk_regs

and both were stopped there. Run f1 of the older RTL had routed globally with the same
settings after 11 extra iterations, with 5.0 m of wire against 6.2 m now, on a core 5%
smaller.

.. list-table::
   :header-rows: 1

   * - Placement, after the tree
     - Adjustments (Metal2, Metal3, above)
     - Extra iterations
     - Overflow
   * - f3, channels open
     - 0.45, 0.35, 0.1
     - over 50, stopped
     - not cleared
   * - f4, channel middles blocked
     - 0.45, 0.35, 0.1
     - over 70, stopped
     - not cleared
   * - f4, channel middles blocked
     - 0.35, 0.25, 0.05
     - 12
     - 0 (Metal3 48%, Metal2 41% used)

The adjustments only reserve room for pin access in the global router's model, so the flow
now uses 0.35, 0.25 and 0.05 together with the channel blockages. The picture of f4's
placement shows the channels empty apart from the bands along the pin edges, and the spine
correspondingly denser.

e1: repair after detailed routing
=================================

The repair stage after detailed routing (``flow/eco.tcl``, target ``eco`` in ``mk/eco.mk``) was tried on the routed database of run f1. ``build/eco_dev/13_detail_route.odb`` links to ``build/flow2/13_detail_route.odb`` (commit a1e7354, an older RTL), and the constraints are those of commit 6f15e11. The run used four threads::

    make FLOW_DIR=build/eco_dev -o build/eco_dev/13_detail_route.odb eco

The target first runs a partial sign-off (``--only parasitics``) on a folder in which ``final.odb`` links to the routed database. The stage reads the slow and fast SPEF from it, so that its timing before the repair equals sign-off's. The result was judged by a partial sign-off (``--only timing,routing,antenna``) on a folder in which ``final.odb`` links to the repaired database, and the same partial sign-off on the routed database gives the figures before the repair. The figures before differ from run f1's, since the constraints have changed since then. The clk_bus to clk_fw hold paths through the scan lockups are now false paths in the functional modes.

Repair
------

The stage works in the func mode, at the slow and fast corners. Its own lines after each step are below (slack in ns, pins over their slew, capacitance and fanout limits)::

    eco before slow max slack_ns -2.476
    eco before fast min slack_ns -0.025
    eco before tns_ns -53.648 hold_tns_ns -0.034
    eco before pins_over slew 131 fanout 2 capacitance 64
    eco drivers round 0 133
    eco drivers round 1 5
    eco drivers round 2 0
    eco design slow max slack_ns -0.929
    eco design tns_ns -33.924 hold_tns_ns -0.034
    eco setup slow max slack_ns -0.236
    eco setup tns_ns -5.281 hold_tns_ns -0.034
    eco hold slow min slack_ns 0.240
    eco hold fast min slack_ns 0.055
    eco cells added 468 resized 206 removed 0
    eco nets routed again 832

The session counts the antenna diodes on ``place21297`` as fanout, which sign-off does not. Of the 468 added cells, 329 are setup buffers, 46 hold buffers and 16 from repair_design. The rest are buffers beside drivers that have no larger size, and a copy of the tck root buffer.

The first trials showed three limits of the repair on a routed database:

* With the SPEF read and no parasitics source, repair_design and repair_timing cannot buffer (``RSZ-0075 makeBufferedNet failed``), and only resize.
* With global routing as the source, repair_design stops at once (``RSZ-0074 Failed to build tree from global routes ... found route to 1 pins, expected 2``), since the global routes restored from the database miss pins. The stage therefore sets placement as the source. A net keeps its extracted parasitics until the repair changes it.
* repair_timing stopped with ``GRT-0703`` when it removed a buffer, so setup repair runs with ``-skip_buffer_removal``.

repair_design by itself lowered the slew misses only from 131 to 91. The long nets that miss carry up to 0.6 fF/um in the extraction, mostly coupling, against 0.17 fF/um in the Steiner estimate, so repair_design finds nothing to buffer. The stage therefore sizes their drivers up, one step a round, while their pins are judged on the extracted parasitics, and puts a buffer beside a driver that has no larger size (o21ai_1, the SRAM outputs). Two rounds cleared every pin in the session.

The run also extracted the written database and timed it again. That report repeated the figures from before routing, since the extraction did not replace the SPEF read for the two corners, so it was taken out of the stage.

Routing
-------

The incremental detailed route does not converge. Pin access takes 3 minutes, and the router's markers fall from 5,062 after the first iteration to about 200 after eight (191 in the run recorded here). In an earlier trial they then stayed there (184 after 14 iterations, at about 3 minutes each), so the stage stops each route after eight iterations. All the markers lie over ``u_front.u_flow_ctx.u_sram_0``, between x = 437 and 579 um: shorts and spacing errors of changed nets with the SRAM's Metal4 supply pins and with the Metal5 straps of its macro grid. The nets are those of the parser's slowest paths (for example ``_12208_``, ``_12244_``, ``_29183_``, ``_29226_``), whose drivers and loads lie on both sides of the SRAM.

A trial that routed every net on TopMetal1 again as well (252 more nets) did worse, with 382 markers after 16 iterations.

The database after the first route was written as ``14_eco_routed.odb`` and judged at once. The antenna rounds that follow found 33 nets after that route, one after the first round and none after the second. Each of their routes starts its iterations afresh and disturbs the crossings again, so the router's own count of markers rose from 191 to 368 and then 540. Sign-off's checker, which leaves out the router's false markers, found 181 items after the first route and 160 in ``14_eco.odb``, all over ``u_sram_0``. Antenna repair on the global routes, ahead of a single detailed route, would save the two extra routes.

Metal5 shorts of net _29208_
----------------------------

``_29208_`` joins ``_65809_`` (a nor3 at y = 1121 um, below ``u_sram_0``) to ``_65810_`` (at y = 1275 um, above it). Its global route crosses the SRAM in a TopMetal1 column at x = 568.8 to 576 um. The detailed router took the track at x = 582.86 um instead, and between y = 1223 and 1248 um it dropped to Metal5 with two upright jogs, each across one of the 2 um horizontal straps (VSS at y = 1228.34, VDD at 1238.34) that the macro grid lays over the SRAM every 10 um. Pin access is not involved. In the repair stage, which routes the nets named in the first route's markers again, ``_29208_`` came out clean.

Over an SRAM, Metal1 to Metal4 are its obstructions and pins, and Metal5 runs horizontally between the straps, so TopMetal1 is the only upright layer. Its tracks are 2.28 um apart, while its width and spacing are 1.64 um each (3.28 um from one wire to the next), so only about every other track can be used. The global router, with an adjustment of 0.1 above Metal3, counts about 1.8 times the room there is. Crossings that do not fit end as wrong-way Metal5 jogs or in the Metal4 pins. The first route left one such net. The repair, which routes many crossing nets again among neighbours that keep their wires, leaves many.

The earlier stages should:

* give TopMetal1 a global-route adjustment of at least 0.5 in the global-route stage, so that crossings are spread or taken around the SRAMs,
* keep the parser's logic on one side of ``u_sram_0``, so that its slowest nets need not cross it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check (func unless named)
     - Before, 13_detail_route.odb
     - After the first route, 14_eco_routed.odb
     - After the antenna rounds and fill, 14_eco.odb
   * - Setup, slow (ns)
     - -2.476, 177 endpoints, TNS -53.65
     - -1.631, 125 endpoints, TNS -30.88
     - -1.629, 125 endpoints, TNS -30.10
   * - Hold, fast (ns)
     - -0.025, 2 endpoints
     - met
     - met
   * - Slew pins over, slow
     - 131
     - 6
     - 6
   * - Capacitance pins over, slow
     - 64
     - 1
     - 1
   * - Fanout pins over
     - 1 (tck root, 16 loads)
     - 0
     - 0
   * - Hold, shift, slow (ns)
     - -0.164 (scan_in[1]), output hold -0.495 at 122 of 276 ports
     - -0.167, output hold -0.487 at 123 ports
     - -0.169, output hold -0.487 at 123 ports
   * - Clock pin slew, typical (ps)
     - 265 at 3 pins
     - 269 at the same 3 pins
     - 269 at the same 3 pins
   * - Routing items (sign-off's checker)
     - 2 (Metal5 shorts of ``_29208_``)
     - 181 (39 shorts)
     - 160 (31 shorts)
   * - Antenna nets
     - 20
     - 33
     - 0

The functional hold misses and nearly all the electrical ones are gone. The setup figure in the session (-0.236 ns) did not hold: the worst path after routing, from ``u_front.u_flow_ctx.move_slot`` to ``arrival_total[12]`` (+2.148 ns before), now passes a chain of about 30 ``rebuffer`` cells (sg13g2_buf_1) that the setup repair strung in. The repair added 329 such cells to the 406 the database had. At 0.12 to 0.19 ns a stage the chain alone takes about 4 ns. The session timed the chain before legalisation. With every other cell locked, legalisation spread it over about 50 by 60 um, so its wires probably came out longer than estimated. The sign-off tool's closing notes (section "ihp-sg13g2, at size") describe the same trap. The next trial should keep buffering out of the setup repair (``-sequence`` without buffers, or ``-skip_buffering``), or remove such chains before legalisation, and time the database once more after legalisation.

The shift-mode misses are unchanged, since the stage repairs in the func mode, where scan_in has no hold check and the bus_out ports count from clk_bus. Two scan-enable fanout buffers (``fanout6562``, ``fanout7568``) are over their capacitance limit in the shift mode only, since scan_en is constant in the func mode. These need a repair in a session that reads the shift constraints. The stage leaves the mbist and shift modes to the partial sign-off: one session cannot read a second mode's constraints, since the port-budget procedure (at_mean_arrival) refuses a second input delay with a reference pin on the same port, even in a mode made by ``set_mode``. The three slow clock pins sit on a clk_fw branch (``clknet_7_0__leaf_fw_clk_regs``) whose driver lies 330 um away across two SRAMs, which is for the clock tree stage to mend.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Partial sign-off, parasitics
     - 1 min 42 s
   * - Partial sign-off, timing, routing and antenna, before
     - 9 min 25 s
   * - Stage, from reading the database to ``14_eco_routed.odb`` (repair about 7 min, pin access 3 min, eight route iterations)
     - 12 min
   * - Each antenna round (repair_antennas and a route of eight iterations)
     - about 10 min
   * - Stage in all
     - 32 min 6 s
   * - Partial sign-off, timing, routing and antenna, on 14_eco_routed.odb
     - 7 min 51 s
   * - Partial sign-off, timing, routing and antenna, on 14_eco.odb (``make eco-check``)
     - 7 min 6 s

Second trial
------------

The stage was changed after this trial: setup repair adds no buffers (``-skip_buffering``), the incremental global route holds back the global-route stage's shares (TopMetal1 half, since over an SRAM only every other track can be used), and a delay cell goes in front of each clock gate whose registers are clocked more than 0.25 ns before the mean arrival. On the same database the session gave::

    balance_clock_gates: mean 2.641 ns, 26 delay cells
    eco design slow max slack_ns -0.929
    eco setup slow max slack_ns -0.324
    eco hold fast min slack_ns 0.055
    eco cells added 165 resized 169 removed 0
    eco nets routed again 701

Its routed figures are not in this record.

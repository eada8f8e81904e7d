c1: estimated against extracted parasitics
==========================================

A study on run r2's databases, not a run of the flow. Placed setup was +0.06 ns in run p3, and run r2's own report after global route gave -0.70 ns (-0.52 ns after its repair there), yet sign-off's extraction of r2's detailed route (``13_detail_route.odb``) gave -2.501 ns. Each repair round after routing then reached +0.05 ns in its own session and lost 0.3 to 0.5 ns once extracted again. The 50 worst setup endpoints of the extraction were timed again, pin for pin, on the same database with the flow's placement estimate and its global-route estimate (OpenROAD sessions at four threads, slow corner, func mode).

.. list-table:: Worst slack on one database, by source of parasitics
   :header-rows: 1

   * - Parasitics
     - Worst slack (ns)
     - TNS (ns)
     - Failing endpoints
   * - Placement estimate, platform RC
     - -0.081
     - -0.53
     - 8
   * - Global-route estimate, platform RC
     - -0.701
     - -12.7
     - 66
   * - Placement estimate, fitted RC
     - -1.007
     - -164
     - 887
   * - Global-route estimate, fitted RC
     - -2.423
     - -177
     - 831
   * - Sign-off extraction
     - -2.501
     - -105
     - 403

On the 50 paths the platform's estimates were 2.23 ns (placement) and 1.47 ns (global route) too optimistic on average. The wire delay itself is small on every path. The gap lies in the driving cells: weak gates (``o21ai_1``, ``a22oi_1``, ``buf_1``) drive 150 to 260 fF once routed, which placement put at 27 to 95 fF.

Sign-off extracts with the kit's rules and scales every capacitance by 1.12 at the slow corner (0.88 at the fast one). A least-squares fit of the extraction over all 57,232 signal nets, with routed length per layer and cuts per cut layer, gave the values below (slow corner, fF/um and ohm/um).

.. list-table:: Layer values
   :header-rows: 1

   * - Layer
     - Platform C
     - Extracted C
     - Platform R
     - Extracted R
   * - Metal2
     - 0.169
     - 0.171
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.203
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.208
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.207
     - 0.68
     - 0.44
   * - TopMetal1 (LEF)
     - 0.109
     - 0.137
     - 0.010
     - 0.011

Cuts came out at 20 ohm (Via1 to Via4) and 3.9 ohm (TopVia1), against 2 and 0.4 in the platform's file. Taken one at a time on the global-route estimate, Metal5's capacitance moved the worst slack by -0.82 ns, the corner's 1.12 by -0.79 ns, and resistance with cuts by -0.12 ns, which leaves 0.08 ns to the extraction. With the fitted values the estimate after global route was 0.03 ns optimistic on average over the 50 paths (standard deviation 0.30 ns), and it is about 0.12 ns pessimistic on most other near-critical endpoints, since it overestimates nets shorter than 20 um.

At placement the Steiner estimate misses the detours round the SRAMs. All 463 nets routed more than 1.5 times their Steiner length (of 100 um and more) have a pin box over an SRAM, up to 3.7 times at the 99th percentile, while nets clear of the SRAMs detour by 3% in the median. SRAM address nets of the connection table are the worst (``flow_ctx.sram_address[4]``: 316 um Steiner, 1,036 um routed). No wire setting recovers that, and it is 1.5 ns on those paths. Layer use at global route is low (Metal2 40%, Metal3 50%, Metal4 18%, Metal5 19%, TopMetal1 4%), so the detours come from the SRAM columns, not from congestion.

Changes:

* ``flow/rc.tcl``, sourced in every session after the platform's file: the fitted layer and cut values, per corner with 1.12 and 0.88 on capacitance, and the placement wire RC of nets of 200 um and more (0.230 fF and 1.0 ohm per Steiner micron for signals, 0.195 fF and 1.2 ohm for clocks, slow corner).
* Setup margins: 0.2 ns at placement and after the tree, for the SRAM detours, and 0.1 ns at global route, where the estimate now matches.
* The repair rounds after routing estimate the nets that they change with the same values. With the platform's, nets over 200 um came out 24 to 39% short of their extraction, which fits the 0.3 to 0.5 ns lost after each round of r2, though no round was run again to confirm it.

Not checked: the fast-corner values against the fast SPEF, hold, and the fitted values in a run of the flow. The fit is in-sample, on one database.

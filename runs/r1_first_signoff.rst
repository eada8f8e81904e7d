r1: first full sign-off
=======================

``make global_route``, ``make detail_route`` and then ``make signoff`` in ``build/signoff_flow``, eight threads, on the RTL of commit 82ee3cb with the flow of commit b3f252a (one repair round after routing, before the two rounds of commit 88ffe2d). Every stage ran from an empty folder, from synthesis to GDS, and the sign-off ran in full.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup, func, slow (ns)
     - Hold (ns)
     - Notes
   * - Placement repair
     - +0.051
     -
     - two chained rebuffer cells removed
   * - Tree and repair
     - +0.052
     - +0.050
     - 19 chained rebuffer cells removed, 522 hold buffers; shift hold -0.752 before its own repair, +0.051 after
   * - Global route
     - -0.698, TNS -12.7
     - -0.059
     - overflow 0 after 6 extra iterations; statistics counters worst
   * - Detailed route
     -
     -
     - 0 markers after the first route; 72 antenna nets, then 0 after two rounds
   * - Repair after routing, session
     - -2.501 on sign-off's parasitics, then +0.053
     - +0.053 (fast)
     - 214 cells added, 202 resized, 755 nets routed again
   * - Sign-off
     - -0.653, 64 endpoints, TNS -8.8
     - -0.046 (shift, fast)
     - see below

The sign-off verdict was FAIL, with 26 checks passed and four failed::

    FAIL  electrical   18 of 28 items passed, 143 s
    FAIL  slack        56 of 60 items passed, 145 s
            fail setup/func/slow_1p08V_125C: -0.65292 ns (at least 0), u_mbist.bist_expected[1]$_DFF_PN0_/Q to u_front.u_flow_ctx.u_sram_2.bist_fail$_DFFE_PN0P_/D; 64 of 15353 endpoints miss, by 8.795 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.045657 ns (at least 0), scan_in[1] to u_back.u_session.u_half_0.read_data[16]$_DFFE_PN0P_/SCD; 4 of 21970 endpoints miss, by 0.07752 ns in all
    FAIL  clocks       24 of 27 items passed, 265 s
            fail slew/func/typ_1p20V_25C: 381.92 ps (at most 150), scan_lockup_0/GATE_N; 2 of 6705 pins over
    ERROR record       0 of 1 items passed, 0 s

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24 on the synthesized and the final netlist), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (no marker), antenna, power, ir, drc (main rules), lvs, corners, parasitics, constrained, exceptions, sdc, goals.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,263.20 x 1,629.18 um (3,687,160 um2)
   * - Utilization (cells and SRAMs over the core)
     - 58.4 %
   * - Placed cells, logic cells, registers
     - 58,509, 42,458, 6,688
   * - Wire length
     - 5.39 m, 459,327 vias
   * - Power at the peak workload (slow corner)
     - 103.4 mW, of which clock 29.0 mW and SRAMs 24.9 mW
   * - Static drop
     - 3.2 mV, 0.30 % (bar 1.6 %)
   * - Clock latency and skew, clk_fw, slow
     - 2.76 ns, 1.53 ns
   * - DRC markers, router markers
     - 0, 0

The failures and the fixes that followed (commit 88ffe2d, a second repair round that reads the first one's routed database):

* Setup: 64 endpoints, all BIST compare registers in the SRAM channels fed from the central BIST controller (``u_mbist.bist_expected``), and some statistics counters. The repair in the session had reached +0.053 ns by sizing alone, with the changed nets estimated from their Steiner trees; routed, they came out 0.7 ns slower. The second round repairs them on fresh parasitics.
* Hold in the shift mode at the fast corner: ``scan_in[1]`` into a chain, 4 endpoints down to -0.046 ns. ``scan_in`` had no port buffer.
* Clock slew: two lockup latches; ``scan_lockup_0`` hangs on a clk_bus trunk net (``clknet_3_4_0_bus_clk``) whose driver stands 800 um away. Each repair round now puts a buffer beside any latch whose clock slew exceeds 0.2 ns at the slow corner.
* Electrical: one SRAM input slew (``u_sram_0/A_DIN[59]``, 0.606 ns against 0.595), four capacitance misses (an SRAM output ``A_DOUT[22]`` at 77 fF against 64), and 17 ports without a buffer (``rst_fw_n``, ``s_axis_tready``, the scan ports and others), which each round now buffers.
* record: runs/signoff.csv had no row yet.

The first attempt of the repair stage stopped because the sign-off's extraction left two nets without parasitics: the clock tree stage had named the nets of its split buffers after the buffers (``clknet_0_tck_regs_split_0``), and the SPEF's name map then held one string for both. The repair now works on a copy of the routed database in which such nets are renamed.

r2: two repair rounds after routing, full sign-off
==================================================

``make eco`` and then ``make signoff`` in ``build/signoff_flow``, eight threads, from run r1's routed database (``13_detail_route.odb``, RTL of commit 82ee3cb), with the repair stage of commit 956134d: two rounds, each on sign-off's parasitics of the round before, with port buffers and latch clock buffers. The sign-off ran in full on ``final.odb`` and ``final.gds`` of this run. The bench used by that sign-off is the one of commit e283d55.

.. list-table:: Repair rounds, own lines (func, ns)
   :header-rows: 1

   * - Round
     - Before, sign-off parasitics
     - End of the session
     - Changes
   * - 1 (on the detailed route)
     - setup -2.501, TNS -105.1; 118 slew, 150 capacitance and 16 fanout pins over
     - setup +0.053, hold +0.052 (fast)
     - 24 gate delay cells, 537 port buffers, 1 latch clock buffer; 752 cells added, 204 resized, 1,296 nets routed again; 0 router markers after eight iterations, antenna nets 29, 1, then 0
   * - 2 (on round 1)
     - setup -0.513, TNS -7.7; 1 slew, 4 fanout, 4 capacitance pins over
     - setup +0.050, hold +0.067 (fast)
     - 6 port buffers; 15 cells added, 36 resized, 170 nets routed again; 0 markers

Round 1 added a buffer at 537 ports, not at the 17 that sign-off had named. Its rule skips a port only when the port's net reaches one buffer and nothing else, and most port nets of the routed layout also carry an antenna diode. The extra buffers are harmless to the function and to the checks, but they are cells that the ports did not need, and the rule is to count only the logic cells on a port net.

Sign-off gave FAIL, with 26 checks passed and four failed::

    FAIL  electrical   25 of 28 items passed, 173 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_back.u_pending.u_way_1.u_macro/A_DOUT[36] 64.87 fF (at most 64)
    FAIL  slack        57 of 60 items passed, 181 s
            fail setup/func/slow_1p08V_125C: -0.33033 ns (at least 0), u_mbist.bist_expected[0]$_DFF_PN0_/Q to u_back.u_session.u_half_1.bist_fail$_DFFE_PN0P_/D; 16 of 15352 endpoints miss, by 1.112 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.009704 ns (at least 0), u_mbist.done$_DFFE_PN0P_/Q to u_tap.u_done_sync.first$_DFF_PN0_/D; 1 of 21970 endpoints miss, by 0.009704 ns in all
    FAIL  clocks       24 of 27 items passed, 406 s
            fail slew/func/typ_1p20V_25C: 291.6 ps (at most 150), u_back.u_policy.u_way_2.read_data[44]$_DFFE_PN0P_/CLK; 1 of 6705 pins over
    ERROR record       (no row in runs/signoff.csv at the time)

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, constrained, exceptions, sdc, goals.

.. list-table:: Against run r1
   :header-rows: 1

   * - Figure
     - r1 (one round)
     - r2 (two rounds)
   * - Setup, slow (ns)
     - -0.653, 64 endpoints, TNS -8.8
     - -0.330, 16 endpoints, TNS -1.1
   * - Hold (ns)
     - -0.046 (shift, fast), 4 endpoints
     - -0.010 (shift, fast), 1 endpoint
   * - Clock pins over 150 ps at typical
     - 2 (lockup latches, 382 ps)
     - 1 (a register, 292 ps)
   * - Electrical items failed
     - 10 (slew, capacitance, 17 ports without a buffer)
     - 3 (one SRAM output at 64.87 fF against 64)
   * - Placed cells
     - 58,509
     - 59,081
   * - Power at the peak workload
     - 103.4 mW
     - 104.0 mW
   * - Static drop
     - 0.30 %
     - 0.30 % (3.27 mV)
   * - DRC and router markers
     - 0, 0
     - 0, 0

What is left, and why another sizing round is not the remedy:

* The 16 setup misses are all BIST compare registers in the SRAM channels, fed from ``u_mbist.bist_expected`` in the south band. Those nets cross up to half the die, and the repair sizes but adds no buffer, since buffers added on estimated wires formed a 30-cell chain on run f1. Each round reached +0.05 ns in its session and lost 0.3 to 0.5 ns once routed. The remedy is in the RTL (a registered copy of the expected data beside each SRAM, which moves the compare by one cycle) or in a repair that buffers those nets on their extracted parasitics.
* The clock slew at ``u_back.u_policy.u_way_2.read_data[44]`` is on a leaf net of the tree; the latch rule of the repair does not cover registers.
* ``A_DOUT[36]`` of a pending SRAM is 0.87 fF over its pin's limit.
* The shift hold miss of 10 ps is on the TAP's status synchronizer.

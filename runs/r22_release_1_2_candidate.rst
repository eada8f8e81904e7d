r22: release 1.2 candidate with the bus registers off the channel rows; two sign-off misses
===========================================================================================

``make signoff THREADS=7`` in a clean clone of commit ffddb0b: release 1.1's RTL, the spare
islands, each SRAM's Metal5 pattern ended at five pairs, the rails' via stacks out of the channel
mouths, and the 98 write-bus registers whose pins lie beside a channel placed over the nearer
SRAM's height. Its first sign-off, after three repair rounds, missed setup by 0.041 ns, and the
clone was given commit b509b57, which adds a fourth round; ``make signoff`` then went on from the
third round's routed database. Run r23, a second clean clone of the same commits at 7 threads,
wrote the same ``final.def``, byte for byte, after three rounds and again after four.

Layout
------

The grid stage printed ``pdn: 71 row straps, 7 moved clear of an SRAM pin edge, clearance 20.00
um`` and ``pdn: 12 channel mouths, 1314 via and pad shapes taken out``, the pin stage ``pins: 3
channels, 98 bus registers moved over an SRAM's height``. The spare stage placed 90 islands (9
proportional, 12 at the SRAM pin edges, 69 small) with 555 spare gates, 1.29 % of 43,107 logic
cells. Placement repair ended at -0.381 ns, the tree's repair at -0.472 ns (both on
``u_front.u_flow_ctx.start_remaining[31]``), and global routing converged after 6 extra
iterations, at -0.634 ns on its estimate (r18: -0.069, -0.101 and -0.445 ns). Detailed routing
left no marker.

.. list-table:: Repair rounds after routing, functional mode, slow corner
   :header-rows: 1

   * - Round
     - Setup before
     - Hold before (fast)
     - Setup after repair, estimated
     - Cells added, resized; gates with swapped inputs
     - Nets whose wires the round took out
     - Markers after the route
   * - 1
     - -0.724 ns
     - -0.144 ns
     - +0.057 ns
     - 91, 24; 5
     - 143
     - 0, no marker net, no obstruction
   * - 2
     - -0.040 ns
     - +0.051 ns
     - +0.067 ns
     - 0, 1; 1
     - 0
     - 0, no marker net, no obstruction
   * - 3
     - -0.006 ns
     - +0.051 ns
     - +0.067 ns
     - 0, 0; 1
     - 0
     - 0, no marker net, no obstruction
   * - 4
     - -0.041 ns
     - +0.051 ns
     - +0.067 ns
     - 0, 0; 1
     - 0
     - 0, no marker net, no obstruction

No route of a round left a marker, so the step that routes marker nets again under
obstructions named no net and made no obstruction in a strap gap.

In rounds 2 to 4 the worst endpoint was ``u_front.u_flow_ctx.u_sram_0.u_macro/A_ADDR[4]``, and
each round swapped the inputs of one gate on its path, which the repair judged on the old wires.
The routes then gave -0.006, -0.041 and -0.006 ns. The path runs from
``u_front.u_header.key_valid`` through ``_100444_`` (``sg13g2_nor2b_2``), placed north of
``u_front.u_flow_ctx.u_sram_2`` at (1666.6, 1297.8) um, whose net ``_020577_`` runs around the
SRAM's west end, through x = 1,287.8 um, to ``_100452_`` (``sg13g2_a22oi_1``) in the channel below
it at (1608.0, 1079.0) um: 258.7 fF at a transition of 1.66 ns, 1.45 ns of delay. The address is
then buffered across the spine to the west column's SRAM. ``sg13g2_nor2b`` has no larger drive,
and the rounds add no buffer.

The rounds' count of nets taken out was 0 in rounds 2 to 4 although a gate was resized or
swapped: comparing the databases before and after round 3 showed the two swapped nets with new
pins (``_020577_`` from ``A2`` to ``A1``, ``net40994`` from ``A1`` to ``A2``), and the routed DEF
has each ending on its new pin. The count therefore misses wires that the repair had already
taken out itself (floorplan notes, Repair after routing). The sign-off's routing and LVS checks
passed on the result.

Global-route probe
------------------

The probe with each signal layer's adjustment raised by 0.05 ran on the run's
``11_cts_repair.odb`` in a folder of its own, at 2 threads, beside the run:

::

   grt_probe raised: overflow 0 in 0 GCells
   grt_probe raised: PASS no overflow

The router needed 121 extra iterations and took the non-default rule off two clock nets on the
way (GRT-0273).

.. list-table:: Usage in the bands beside the SRAM columns, raised adjustments (share of capacity used, layer GCells full)
   :header-rows: 1

   * - Column edge
     - Metal2
     - Metal3
     - Metal5
     - Layer GCells full
   * - west column, west edge (x = 63.3 um)
     - 80.1 %
     - 59.8 %
     - 33.8 %
     - 887
   * - west column, east edge (x = 847.8 um)
     - 80.0 %
     - 77.8 %
     - 53.5 %
     - 801
   * - east column, west edge (x = 1,423.6 um)
     - 82.7 %
     - 79.4 %
     - 60.2 %
     - 1,496
   * - east column, east edge (x = 2,208.1 um)
     - 80.6 %
     - 61.2 %
     - 31.5 %
     - 1,226

The flow's own global route, with the stage's adjustments, ended without overflow after 6
extra iterations; its congestion report was not read for the bands.

Sign-off
--------

After four rounds ``make signoff`` ended ``SIGNOFF FAIL current_fw (not signed off): 29 passed;
failed: slack, clocks, record``:

::

   FAIL  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.006219 ns (at least 0), u_front.u_header.key_valid$_DFF_PN0_/Q
        to u_front.u_flow_ctx.u_sram_0.u_macro/A_ADDR[4]; 1 of 15503 endpoints miss
   FAIL  clocks       26 of 27 items passed
        fail port_skew/shift/slow_1p08V_125C/tck: 1.5209 ns (at most 1.2), u_bus.bus_out[46]$_DFF_PN0_/CLK
        at 1.355, mean 2.876; 322 of 6729 port registers over
   FAIL  record       22 of 23 items passed
        fail excepted_endpoints: 14032, recorded as 13988 (within 0.02)

The setup miss is the address path above. The clocks miss is new: in shift mode the write-bus
registers hang behind the bus clock mux, which the tree builder cloned, one copy for each half of
the bus, and they were clocked 1.52 ns before the mean of ``tck``'s port registers, against the
window of 1.2 ns; release 1.2's first layout (r18) passed this item. The record check compared
with release 1.2's r18 figures. DRC, LVS, routing, antennas, power, drop, electrical, structure,
equivalence, RTL, bench, coverage, mutants, gate simulation, crossings and ``[frozen]`` passed.

.. list-table:: Main figures against r18
   :header-rows: 1

   * - Figure
     - r22
     - r18
   * - Setup, slow corner
     - -0.006 ns (``A_ADDR[4]`` of ``u_sram_0``)
     - +0.050 ns
   * - Hold, fast corner
     - +0.051 ns (shift)
     - +0.052 ns
   * - Port skew, ``tck`` in shift, slow corner
     - 1.521 ns (window 1.2)
     - within the window
   * - Placed cells
     - 62,258
     - 61,619
   * - Utilization, routed
     - 59.96 %
     - 59.68 %
   * - Wire length
     - 5.57 m
     - 5.52 m
   * - Power, peak workload
     - 106.73 mW (clock 30.32 mW)
     - 106.12 mW
   * - IR drop at the peak
     - 0.262 % (2.83 mV)
     - 0.245 %
   * - Clock pin slew, typical
     - 56.2 ps
     - 72.9 ps

Own checks of ``make signoff`` on the final layout: current density passed, its worst element
0.949 of the bar (Metal1, 0.26 um at (1,464.47, 446.50) um on VDD, msgrate workload, in the pin
band below ``u_back.u_pending.u_way_0``; Metal5 0.344, TopVia1 0.113); utilization 59.96 %; both
workloads within the drop limit (peak 0.262 %, msgrate scaled to the peak's power 0.276 %); the
strap gap check passed at all twelve SRAMs, narrowest 7.00 um at the upright and 7.25 um at the
mirrored ones; the supply pins equal release 1.1's; the spare distance passed, worst register
147.2 um from an island (``u_bus.bus_out[36]``) and 765.7 um from a full one. The scan flush
check failed: the tree builder's copy of the bus clock mux (``clone_1_u_clk_bus_mux.u_cell``) read
as a clock root of its own, so 19 hops between the bus registers of the two copies were listed
as missing a lockup latch. A copy passes the same clocks as its original in every mode, and
``scripts/scan_flush.tcl`` now gives a copy's registers the original's root; run on r22's
netlist with that change the check passed (6,707 of 6,707 scan flops in eight chains, 90 spare
flops in none, ``SCAN FLUSH PASS``), and its failure cases still failed. The grid, strap gap,
supply pin and spare distance failure cases were not run on this layout. The run's own
``make grt-probe`` was stopped: a ``make`` of the closing commit given r22's flow folder had
refreshed the tree stage's digest there, so the probe target began to rebuild the tree's repair,
and the probe's result is the separate run above.

Cause and next step
-------------------

Commit 20f7864 changes two stages. The tree stage puts delay cells in front of each bus clock
mux's ``tck`` input until the registers behind it come within 0.15 ns of the others' mean
arrival at the slow corner (floorplan notes, Clock tree). The repair rounds no longer swap gate
inputs (floorplan notes, Repair after routing). Trial r24 ran the new tree stage on r22's
placement: four delay cells went in front of the cloned mux and three in front of the other,
and the estimated leads went from 1.467 and 1.181 ns to 0.062 and -0.036 ns. The functional repair after the tree then ended as r22's did (-0.472 ns on
``u_front.u_flow_ctx.start_remaining[31]``), since the delay cells sit on a path that only shift
mode uses, and the shift-mode hold repair ended at +0.050 ns on the estimate. The routed result
of that stage, and whether the address path meets setup without pin swaps, need a new build of
release 1.2 from a clean checkout.

Not done on this run: ``make signoff-record``, ``make signoff-release``, the hand-off, the
integration figures and the picture, since the sign-off failed.

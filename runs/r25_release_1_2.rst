r24b and r25: release 1.2 signed off on the new grid, bus places and tree stage
===============================================================================

Both runs build commit be1952a with ``make signoff THREADS=7``: release 1.1's RTL, the spare
islands, each SRAM's Metal5 pattern ended at five pairs, the rails' via stacks out of the channel
mouths, the 98 write-bus registers beside the channels placed over the nearer SRAM's height,
delay cells in front of the bus clock muxes' ``tck`` inputs after the tree, and four repair
rounds after routing that swap no gate inputs.

- Run r25 is a fresh clone of commit be1952a with an empty build folder.
- Run r24b is the clone of trial r24 given the same commit. Its stages up to placement repair had
  the digests of run r22, whose inputs are the same, and were not run again; the tree stage and
  every later stage were built on commit be1952a. Its tree stage's database is the same as r25's,
  byte for byte.

Both wrote the same ``final.def``, byte for byte (their GDS streams differ only in the date of
the header). The sign-off figures, the record, the release bars, the hand-off, the integration
figures and the picture below are r24b's.

Layout
------

The grid stage printed ``pdn: 71 row straps, 7 moved clear of an SRAM pin edge, clearance 20.00
um`` and ``pdn: 12 channel mouths, 1314 via and pad shapes taken out``, the pin stage ``pins: 3
channels, 98 bus registers moved over an SRAM's height``, and the spare stage ``spares: 90
islands (9 proportional, 12 channel, 69 coverage), 555 spare gates, 1.29 % of 43107 logic
cells``, as in r22. Placement repair ended at -0.381 ns and the tree's setup repair at -0.472 ns,
both on ``u_front.u_flow_ctx.start_remaining[31]``, as in r22; later clocks at 31 registers then
left -0.178 ns. The tree stage printed:

::

   cts: shift, slow corner: 160 registers behind clone_1_u_clk_bus_mux.u_cell at 1.547 ns, 6628 others at 3.014 ns, lead 1.467 ns
   cts: shift, slow corner: 160 registers behind clone_1_u_clk_bus_mux.u_cell at 2.952 ns, 6628 others at 3.014 ns, lead 0.062 ns
   cts: shift, slow corner: 162 registers behind u_clk_bus_mux.u_cell at 1.860 ns, 6626 others at 3.041 ns, lead 1.181 ns
   cts: shift, slow corner: 162 registers behind u_clk_bus_mux.u_cell at 3.076 ns, 6626 others at 3.041 ns, lead -0.036 ns
   cts: 7 delay cells in front of the tck inputs of 2 bus clock muxes

(the first and last line of each mux; four cells went in front of the copy and three in front
of the original). Global routing converged after 8 extra iterations, at -0.621 ns on its
estimate. Detailed routing left 29 markers after its seventh and eighth iterations, 4 after the
ninth and none after the eleventh.

.. list-table:: Repair rounds after routing, functional mode, slow corner, run r24b
   :header-rows: 1

   * - Round
     - Setup before
     - Hold before (fast corner, worst mode)
     - Setup after repair, estimated
     - Cells added, resized
     - Nets whose wires the round took out
     - Markers after the route
   * - 1
     - -0.038 ns
     - -0.009 ns
     - +0.050 ns
     - 58, 20
     - 107
     - 0, no marker net, no obstruction
   * - 2
     - -0.108 ns
     - +0.051 ns
     - +0.066 ns
     - 1, 2
     - 5
     - 0, no marker net, no obstruction
   * - 3
     - +0.072 ns
     - +0.051 ns
     - +0.072 ns
     - 0, 0
     - 0
     - 0, no marker net, no obstruction
   * - 4
     - +0.072 ns
     - +0.051 ns
     - +0.072 ns
     - 0, 0
     - 0
     - 0, no marker net, no obstruction

The first round sized up 14 drivers over their limits and routed four nets again for antennas.
Rounds 3 and 4 changed nothing. No route of a round left a marker, so the step that routes marker
nets again under obstructions named no net and made no obstruction in a strap gap. The address
path of r22 (``A_ADDR[4]`` of ``u_front.u_flow_ctx.u_sram_0``) is no longer among the worst.

Sign-off
--------

``make signoff`` in r24b ended ``SIGNOFF FAIL current_fw (not signed off): 31 passed; failed:
record; not applicable: rebuilt, levels``, with ``fail excepted_endpoints: 14002, recorded as
13988 (within 0.02)``, the record holding r18's figures, and every own check passed.
``make signoff-record`` on the same folder then wrote ``runs/signoff.csv`` and ended
``SIGNOFF PASS current_fw: 31 passed; not applicable: rebuilt, levels, record``, and
``make signoff-release`` passed with the release bars.

.. list-table:: Main figures against r18 and r22
   :header-rows: 1

   * - Figure
     - r24b
     - r22
     - r18
   * - Setup, slow corner (func and mbist)
     - +0.072 ns, ``u_back.u_stats.g_kind[1].selected[0]`` to ``g_port[4].count[30]``
     - -0.006 ns
     - +0.050 ns
   * - Hold, fast corner
     - +0.051 ns, ``u_back.u_pending.u_way_1.read_data[0]`` to the scan input of ``bist_expected[1]``, every mode
     - +0.051 ns (shift)
     - +0.052 ns
   * - Port skew, ``tck`` in shift, slow corner
     - 0.556 ns (window 1.2), ``u_back.u_lookup.service[4]``
     - 1.521 ns
     - within the window
   * - Placed cells
     - 61,873
     - 62,258
     - 61,619
   * - Utilization, routed
     - 59.81 %
     - 59.96 %
     - 59.68 %
   * - Wire length
     - 5.55 m
     - 5.57 m
     - 5.52 m
   * - Power, peak workload
     - 105.96 mW (clock 30.30 mW)
     - 106.73 mW
     - 106.12 mW
   * - IR drop at the peak
     - 0.267 % (2.88 mV, VSS); VDD 0.223 %
     - 0.262 %
     - 0.245 %
   * - Clock pin slew, typical
     - 59.1 ps
     - 56.2 ps
     - 72.9 ps
   * - Mutants, general and control draw
     - 27 of 30, 18 of 20 (one more proved equivalent)
     - 27 of 30, 18 of 20
     - not kept

``make signoff`` in r25 ended in the same way, ``SIGNOFF FAIL current_fw (not signed off): 31
passed; failed: record``, on the same ``excepted_endpoints`` of 14002. Of the 129 figures of its
report, 127 equal r24b's, the RTL simulation's run time differs, and the control draw of the mutant check gave 19 of 20 (95 %) where r24b's
gave 18 of 20. In r25 the check proved mutant 96 (``ports_low`` in ``fw_header`` never reset)
equivalent and drew mutant 111 in its place, which the bench caught; in r24b, as in r22, it
listed mutant 96 as a survivor (verification notes, Mutants). Both runs ran beside another run
of 7 threads.

r25's clone was then given commit 2efffd3, which adds this record, the renewed
``runs/signoff.csv`` and the documents and changes no design or flow file. Its ``make signoff``
built no stage again and ended ``SIGNOFF PASS current_fw: 32 passed; not applicable: rebuilt,
levels`` and ``signoff: PASS build/signoff_flow``, with every own check passing; its mutant check
gave 19 of 20 in the control draw again. ``make signoff-release`` then ended ``SIGNOFF PASS
current_fw: 32 passed; not applicable: rebuilt, levels`` there.

In both runs DRC, LVS, routing, antennas, power, drop, electrical, structure, equivalence, RTL, bench,
coverage, mutants, gate simulation, crossings, clocks and ``[frozen]`` passed.

Own checks of ``make signoff`` on the final layout, run r24b:

::

   current_density: Metal1    0.931  0.170 mA over 0.26 um at (1464.47, 446.50) on VDD, test=msgrate
   current_density: Metal5    0.349  1.174 mA over 2.40 um at (45.95, 587.37) on VSS, test=msgrate
   current_density: TopVia1   0.110  0.649 mA over 6 cuts at (1930.24, 338.32) on VDD, test=msgrate
   current_density: PASS every layer within 70 % of its DC limit
   utilization: PASS 59.81 % of the core, at most 60.0 % planned for the routed core
   power_modes: test=peak         106.0  0.223, 0.267           0.223, 0.267
   power_modes: test=msgrate       98.6  0.217, 0.261           0.233, 0.281
   power_modes: PASS both runs within the drop limit at 106.0 mW
   scan_flush: 8 chains, 6707 of 6707 scan flops, 90 spare flops
   SCAN FLUSH PASS
   strap_gaps: PASS 12 SRAM pin edges, each gap holds a Metal5 track
   supply_pins: PASS 10 supply pin straps equal those of signoff/frozen/release_1_1_pins.def
   spare_distance: worst 147.7 um from u_bus.bus_out\[36\]$_DFF_PN0_ to island 24 at (2235.00, 591.57)
   spare_distance: 21 full islands, worst 765.7 um from u_back.u_egress.m_axis_tvalid$_DFF_PN0_ to a full island
   spare_distance: PASS worst distance 147.7 um, at most 150 um
   grt_probe flow: PASS no overflow
   grt_probe raised: overflow 0 in 0 GCells
   grt_probe raised: PASS no overflow

The worst current density element is the same Metal1 rail piece as in r22, in the pin band
below ``u_back.u_pending.u_way_0``. The strap gap check gave 7.00 um at the six upright SRAMs and
7.25 um at the six mirrored ones. The failure cases of the own checks were not run on this
layout.

Global-route probe
------------------

``make grt-probe`` routed the tree's repair database with the global-route stage's adjustments
and again with each raised by 0.05. The flow's settings ended without overflow after 9 extra
iterations, the raised ones after 10 (r22: 121), and neither freed a clock net of its
non-default rule. The same probe, run on r24b's tree database at one thread beside the build,
printed the same ``grt_probe`` lines.

.. list-table:: Usage in the bands 50 um either side of each SRAM column edge (share of capacity used in the band, layer GCells full)
   :header-rows: 1

   * - Column edge
     - Settings
     - Metal2
     - Metal3
     - Metal5
     - Layer GCells full
   * - west column, west edge (x = 63.3 um)
     - flow
     - 77.4 %
     - 53.8 %
     - 28.1 %
     - 865
   * -
     - raised
     - 80.1 %
     - 62.3 %
     - 33.5 %
     - 929
   * - west column, east edge (x = 847.8 um)
     - flow
     - 79.1 %
     - 72.8 %
     - 46.5 %
     - 686
   * -
     - raised
     - 81.2 %
     - 78.5 %
     - 53.4 %
     - 714
   * - east column, west edge (x = 1,423.6 um)
     - flow
     - 80.4 %
     - 73.4 %
     - 52.9 %
     - 1,318
   * -
     - raised
     - 82.0 %
     - 78.5 %
     - 59.0 %
     - 1,293
   * - east column, east edge (x = 2,208.1 um)
     - flow
     - 79.0 %
     - 52.0 %
     - 25.7 %
     - 1,064
   * -
     - raised
     - 80.6 %
     - 60.5 %
     - 31.2 %
     - 1,125

Every band has GCells at 100 % on some layer under both settings, most at the first GCell column
outside an SRAM column edge; the worst single GCells of the raised route at the east column's
west edge are at (1368.0, 244.8) um on Metal2 and (1375.2, 720.0) um on Metal5. The east
column's west edge stays the fullest band.

Hand-off
--------

``make handoff`` and ``make handoff-fails`` passed on r24b's folder, and ``make
integration-figures RUN=r24b`` and ``make picture`` wrote ``doc/integration_figures.rst`` and
``runs/layout.png``.

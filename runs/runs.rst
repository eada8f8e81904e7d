Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner with 5% derates and the specification's uncertainty, hold at the fast corner. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 8 10 8 8 8 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
   * - p1
     - c8fd5b4
     - detailed placement, no timing repair, ideal clocks
     - -4.644
     - -2,805
     - -0.436
     - not run
     - not run
     - 45,180
     - 3,372,000
   * - p2
     - a174129
     - detailed placement, repair_design, ideal clocks
     - -1.102
     - -174.4
     - not run
     - not run
     - not run
     - not counted
     - 3,372,000
   * - f1
     - a1e7354
     - placement repair, 9_place_repair
     - -0.426
     - not read
     - -0.385
     - not run
     - not run
     - 47,684 placed
     - 3,372,000
   * - f1
     - a1e7354
     - clock tree and repair, 11_cts_repair
     - -0.387
     - -1.10
     - -0.745
     - not run
     - not run
     - 47,684 placed
     - 3,372,000
   * - f1
     - a1e7354
     - global route, 12_global_route
     - -1.165
     - -88.6
     - -0.756
     - 0
     - not run
     - 47,684 placed
     - 3,372,000
   * - f1
     - a1e7354
     - detailed route and GDS, sign-off extraction
     - -2.476
     - -53.7
     - -0.71
     - 0
     - 2 shorts
     - 47,647 placed, 12 SRAMs
     - 3,372,000
   * - f2
     - b9449ea
     - global route, stopped with overflow
     - not written
     - not written
     - not written
     - not cleared
     - not run
     - about 49,300 synthesized
     - not read
   * - p3
     - 268e122
     - placement repair, 9_place_repair, SDC of the next commit
     - +0.06
     - 0
     - -0.43
     - not run
     - not run
     - 54,975 synthesized, 42,510 without buffers
     - 3,554,000
   * - g1
     - 268e122
     - global-route probes of p3's placement, no tree
     - not timed
     - not timed
     - not timed
     - 41 to 595 (Metal5 mostly)
     - not run
     - 44,679 placed
     - 3,554,000
   * - f3
     - a009400
     - global route after the tree, stopped with overflow
     - +0.053 after the tree, chains removed by hand
     - 0
     - +0.042 (func)
     - not cleared
     - not run
     - 56,039 placed
     - 3,554,000
   * - f4
     - ef48c05
     - global route after the tree, stopped; cleared by lower adjustments in a probe
     - -0.501 after the tree
     - -23.3
     - -0.119 (func)
     - 0 at 0.35, 0.25, 0.05
     - not run
     - 56,861 placed
     - 3,554,000
   * - r1
     - b3f252a
     - GDS and full sign-off, one repair round after routing
     - -0.653 (BIST compare)
     - -8.8
     - -0.046 (shift, fast)
     - 0
     - 0 DRC, 0 router markers
     - 58,509 placed, 12 SRAMs
     - 3,545,085
   * - r2
     - 956134d
     - GDS and full sign-off, two repair rounds after routing
     - -0.330 (BIST compare)
     - -1.1
     - -0.010 (shift, fast)
     - 0
     - 0 DRC, 0 router markers
     - 59,081 placed, 12 SRAMs
     - 3,545,085
   * - p4
     - 6dfdfd6 (flow); RTL between fcbb86a and 3ec6673
     - global route, fitted parasitics
     - -0.696
     - -27.5
     - -0.058
     - 0
     - not run
     - 59,872 at global route
     - 3,558,866
   * - r6
     - 0726e5a, repair after routing 70ebac2; RTL 3ec6673
     - GDS and full sign-off, fitted parasitics, fixed outline
     - -0.701
     - -169.8
     - +0.047
     - 0
     - 0 DRC, 0 router markers
     - 60,296 placed, 12 SRAMs
     - 3,557,307
   * - p6
     - 6182310
     - GDS and full sign-off (global route: -0.842, TNS -12.3)
     - -0.365
     - -1.23
     - +0.043
     - 0
     - 0 DRC, 0 router markers
     - 60,049 placed, 12 SRAMs
     - 3,557,307
   * - s1
     - 70ef08b
     - synthesis trials only, netlists timed without wires
     - 6.55 ns arrival, flow as in p6
     - not read
     - not run
     - not run
     - not run
     - 55,488 to 97,509 synthesized
     - not placed
   * - r7
     - 70ef08b
     - global route, stopped with overflow after its repair
     - -0.907 at global route
     - -15.4
     - +0.052 (repair's own figure)
     - not cleared after repair
     - not run
     - not counted
     - 3,557,307
   * - r8
     - 4ed908e, repair after routing 031f0e8; RTL 6182310
     - GDS and full sign-off, useful skew after the tree and after routing
     - +0.056
     - 0
     - +0.049
     - 0
     - 0 DRC, 0 router markers
     - 60,391 placed, 12 SRAMs
     - 3,557,307
   * - r10
     - 828546b
     - GDS and full sign-off, capacitance margin at placement
     - +0.026
     - 0
     - +0.053
     - 0
     - 2 Metal5 spacing (M5.b)
     - not read
     - 3,557,307
   * - r10b
     - 828546b / 1b36ce5
     - r10's databases to detailed routing, repair rounds routing the marker nets again; stopped in the second round
     - not read
     - not read
     - not read
     - 0
     - 4 router markers (Metal5 spacing, one net)
     - not read
     - 3,557,307
   * - r10c
     - 828546b / 104f73b
     - as r10b, the gaps obstructed in the same session; stopped in the second round
     - not read
     - not read
     - not read
     - 0
     - 4 router markers (Metal5 spacing, one net)
     - not read
     - 3,557,307
   * - r12
     - 104f73b / 0778611
     - GDS and full sign-off, SIGNOFF PASS; the marker nets routed again in each repair round
     - +0.026
     - 0
     - +0.053
     - 0
     - 0 DRC, 0 router markers
     - 60,405 placed, 12 SRAMs
     - 3,557,307
   * - r13
     - 0778611
     - release 1.0: a fresh clone, GDS and full sign-off, SIGNOFF PASS, release bars passed
     - +0.026
     - 0
     - +0.053
     - 0
     - 0 DRC, 0 router markers
     - 60,405 placed, 12 SRAMs
     - 3,557,307

   * - e2
     - 2721bcc, scratch
     - functional ECO on r13's database, cells placed by nearness; equiv, fanout and frozen failed
     - +0.014
     - 0
     - +0.053
     - not read
     - 0 router markers
     - 60,430 placed
     - 3,557,307
   * - e3
     - scratch
     - as e2 with the other nets held as special wires, in five variants
     - not read
     - not read
     - not read
     - not read
     - 3 to 3,933 router markers, two stops (DRT-0300)
     - 60,432 placed
     - 3,557,307
   * - r14
     - 2721bcc / 3184359
     - release 1.1: release 1.0 rebuilt, functional ECO, GDS and full sign-off, SIGNOFF PASS with the record written
     - +0.026
     - 0
     - +0.053
     - 0
     - 0 DRC, 0 router markers
     - 60,432 placed, 12 SRAMs
     - 3,557,307

   * - r15
     - 3184359 / 1e29102
     - release 1.1 from a fresh clone: GDS and full sign-off, SIGNOFF PASS with the record check, release bars
     - +0.026
     - 0
     - +0.053
     - 0
     - 0 DRC, 0 router markers
     - 60,432 placed, 12 SRAMs
     - 3,557,307

   * - g3
     - r15's database, scratch
     - global-route probe of release 1.1's placement with the stage's and raised adjustments
     - not read
     - not read
     - not read
     - 0 after 17 and 42 extra iterations
     - not run
     - 60,432 placed
     - 3,557,307
   * - r16
     - fdad5f9
     - release 1.2 candidate: spares, row straps a track off the pin edges; stopped at global route
     - -0.356 after the tree
     - -33.5
     - not read
     - 10 after 50 iterations
     - not run
     - not counted
     - 3,557,307
   * - r17
     - f81219b
     - as r16 with the row straps out of the SRAM pin bands; stopped at global route
     - not read
     - not read
     - not read
     - 1 after 50 iterations
     - not run
     - not counted
     - 3,557,307
   * - r19
     - c4ad48d
     - as r18 with the SRAM straps every 40 um; stopped in detailed route
     - -0.398 after the tree
     - not read
     - not read
     - 0 after 50 iterations; raised probe 4
     - not run
     - not counted
     - 3,557,307
   * - p7
     - 0225e1f, scratch
     - as r18 with channels of 28 rows, pins not kept; stopped at the tree's repair
     - not read
     - not read
     - not read
     - raised probe on the tree database still over after 121 iterations, stopped
     - not run
     - not counted
     - not read
   * - p8
     - 74f38e6, scratch
     - as r18 with the rail via stacks removed at the channel mouths; to the tree's repair
     - -0.500 after the tree
     - -32.2
     - not read
     - raised probe 0 after 19 iterations
     - not run
     - not counted
     - 3,557,307
   * - r18
     - 214c965 / 59fb029
     - release 1.2: GDS and full sign-off, SIGNOFF PASS with the record written; strap-gaps and grt-probe fail
     - +0.050
     - 0
     - +0.052
     - 0 after 26 iterations; raised probe 1
     - 0 DRC, 0 router markers
     - 61,619 placed, 12 SRAMs
     - 3,557,307
   * - m1
     - f6c28ed, on r18's layout
     - the new grid's drop and current density on r18's routed layout, sign-off power and ir only
     - not run
     - not run
     - not run
     - not run
     - not run
     - r18's
     - 3,557,307
   * - r20
     - f6c28ed
     - release 1.2 candidate, five SRAM strap pairs and clear channel mouths; lost in detailed routing with its machine
     - not read
     - not read
     - not read
     - 0 after 11 iterations; raised probe 1
     - not run
     - not counted
     - 3,557,307
   * - r22
     - ffddb0b / b509b57
     - release 1.2 candidate, bus registers off the channel rows, four repair rounds; SIGNOFF FAIL on setup and the shift-mode port skew
     - -0.006
     - -0.006
     - +0.051
     - 0 after 6 iterations; raised probe 0 after 121
     - 0 DRC, 0 router markers
     - 62,258 placed, 12 SRAMs
     - 3,557,307
   * - r23
     - ffddb0b / b509b57
     - repeat of r22 from a clean clone at 7 threads, to its GDS; its sign-off was stopped
     - as r22
     - as r22
     - as r22
     - as r22
     - not run
     - same ``final.def`` as r22
     - 3,557,307
   * - r24
     - 20f7864, scratch
     - r22's placement through the new tree stage and its repair
     - see record r22
     - not read
     - not read
     - not run
     - not run
     - not counted
     - 3,557,307
   * - r24b
     - be1952a
     - release 1.2: r24's clone on the new commit, the tree stage onward built anew; GDS and full sign-off, SIGNOFF PASS with the record written, every own check passing
     - +0.072
     - 0
     - +0.051
     - 0 after 8 iterations; raised probe 0 after 10
     - 0 DRC, 0 router markers
     - 61,873 placed, 12 SRAMs
     - 3,557,307
   * - r25
     - be1952a
     - release 1.2 from a clean clone at 7 threads, to its GDS and sign-off; given commit 2efffd3 with the renewed record, SIGNOFF PASS with 32 checks and every own check passing, release bars passed
     - as r24b
     - as r24b
     - as r24b
     - as r24b
     - as r24b
     - same ``final.def`` as r24b
     - 3,557,307
   * - r26
     - 4051562, then e9b94ce
     - release 1.2's layout in the base folder from an empty build folder at 7 threads, then given the ECO commit and stopped in the ECO's scratch route
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``base/final.def`` the same as r24b's and r25's
     - 3,557,307
   * - r27
     - e9b94ce
     - release 1.3 candidate: metal-only ECO of 19 spare gates on release 1.2's layout (r25's base folder), GDS and full sign-off, SIGNOFF FAIL on setup and the record
     - -2.981
     - -20.81
     - +0.053
     - 0 in the scratch route's global route
     - 0 DRC, 0 markers in the spliced layout
     - 61,873 placed, none added or moved, 49 nets rerouted
     - 3,557,307
   * - r28
     - d7925e9
     - release 1.3: the zero test registered in a spare flop, metal-only ECO of 19 spares on release 1.2's layout (r25's base folder), GDS and full sign-off, SIGNOFF FAIL on fanout (the enable's net, 9 of 8) and the record
     - +0.065
     - 0
     - +0.0507
     - 0 in the scratch route's global route
     - 0 DRC, 0 markers in the spliced layout
     - 61,873 placed, none added or moved, 53 nets rerouted
     - 3,557,307
   * - r29
     - 436ce61
     - release 1.3: r28 with the enable's net within the fanout limit; 31 checks passed, the record failed on release 1.2's count of excepted endpoints; ``make signoff-record`` (SIGNOFF PASS) and ``make signoff-release`` (SIGNOFF PASS, 32 checks) then passed
     - +0.065
     - 0
     - +0.0507
     - 0 in the scratch route's global route
     - 0 DRC, 0 markers in the spliced layout
     - 61,873 placed, none added or moved, 53 nets rerouted
     - 3,557,307
   * - r30
     - 5422aef
     - r29's folder given the records and the renewed record file, no stage built again: SIGNOFF PASS, 32 checks, every own check passed
     - +0.065
     - 0
     - +0.0507
     - as r29
     - as r29
     - as r29
     - 3,557,307
   * - r31
     - 115f7cd
     - release 1.3 from a fresh clone with an empty build folder: release 1.2's base from synthesis to its ``final.def`` byte for byte, the ECO stage to r29's ``final.def`` byte for byte, SIGNOFF PASS with 32 checks, every own check passed
     - +0.065
     - 0
     - +0.0507
     - as r29
     - as r29
     - as r29
     - 3,557,307
   * - r32
     - df12b45
     - release 1.3: r29's fix with its scratch route kept two tracks from nine of release 1.2's nets (trial e11), main checkout, only the ECO stage and what follows built again: SIGNOFF PASS, 32 checks, every own check passed
     - +0.0704
     - 0
     - +0.0513
     - 0 in the scratch route's global route
     - 0 DRC, 0 markers in the spliced layout
     - 61,873 placed, none added or moved, 53 nets rerouted
     - 3,557,307
   * - r33
     - df12b45
     - r32 in r31's clone, whose base was built from an empty folder; the same ``final.def`` as r32: SIGNOFF PASS, 32 checks, every own check passed
     - +0.0704
     - 0
     - +0.0513
     - as r32
     - as r32
     - as r32
     - 3,557,307
   * - r34
     - 18b2d75
     - release 1.4's first RTL, from an empty folder; stopped after the tree, the tick's path to the 512 visit flags short
     - -0.769 (placement repair)
     - 
     - 
     - not run
     - not run
     - 
     - 
   * - r35
     - d5ec6cc
     - release 1.4, the tick limit and the epoch's end registered, from an empty folder: SIGNOFF FAIL, 29 passed, electrical (one fanout of 9) and record failed; own checks utilization, current density and spare distance failed
     - +0.050 (repair rounds)
     - 0
     - +0.051
     - 0
     - 0
     - 65,249
     - 3,557,307
   * - r36
     - 81c1395
     - release 1.4 with r35's misses mended (fanout split, FIRM spare islands, a fifth repair round), fresh clone at 12 threads: SIGNOFF FAIL, 29 passed, slack (three counter bits) and record failed; own checks current density (1.016, inside a cell's pin finger) and utilization failed
     - -0.016
     - -0.032
     - +0.0445
     - 0
     - 0
     - 65,377
     - 3,557,307
   * - r37
     - 9150216
     - release 1.4, r36's folder kept through the fifth repair round, a sixth round: SIGNOFF PASS with 31 checks after the record was renewed, release bars passed; own check utilization (61.72 %) failed
     - +0.026
     - 0
     - +0.0445
     - 0
     - 0
     - 65,384
     - 3,557,307
   * - t38
     - 3d52274, trial
     - global placement keeping no repair, placement repair stopped
     - -7.052
     - not read
     - not run
     - not run
     - not run
     - 58,237 placed
     - 3,557,307
   * - t39
     - 3d52274, trial
     - global placement's repair without the two largest buffers, 9_place_repair, func, ideal clocks
     - -0.304
     - -0.554
     - -0.348
     - not run
     - not run
     - 61,340 placed
     - 3,557,307
   * - t41
     - 3d52274, trial
     - r37's placement, tree of smaller buffers, 11_cts_repair (repair's figure)
     - -0.396
     - not read
     - not read
     - not run
     - not run
     - 64,708 placed
     - 3,557,307
   * - t42
     - 3d52274, trial
     - t39's placement with t41's tree, 11_cts_repair (repair's figure)
     - -0.444
     - not read
     - not read
     - not run
     - not run
     - 64,006 placed
     - 3,557,307
   * - r38
     - 2657a6e
     - release 1.4 from synthesis in a fresh clone, empty folder: sign-off failed clocks (``tck`` port skew in shift 1.2078 ns) and record; every own check passed, utilization 59.95 %
     - +0.051
     - 0
     - +0.0506
     - 0
     - 0
     - 64,904
     - 3,557,307
   * - r39
     - e0e58c2
     - release 1.4 from synthesis in a fresh clone, empty folder, useful skew bounded by the ``tck`` port skew: SIGNOFF PASS with 31 checks after the record was renewed, release bars passed, every own check passed (utilization 59.95 %)
     - +0.058
     - 0
     - +0.0504
     - 0
     - 0
     - 64,902
     - 3,557,307
   * - r40
     - a763b65
     - release 1.4 from synthesis, empty folder, a diode at every SRAM input and every gate on an SRAM output: SIGNOFF PASS with 32 checks, the record on r39's figures among them; strict antennas passed (worst 200.3, none over 220); own utilization check failed at 60.46 %
     - +0.053
     - 0
     - +0.0510
     - 0
     - 0
     - 68,004
     - 3,557,307

``runs/signoff.csv`` holds the main sign-off figures of release 1.4, written by ``make signoff-record`` in run r39's clone after that run's ``make signoff``, which failed only the record check among sign-off's checks, on run r37's figures; the record run ended SIGNOFF PASS with 30 checks, its own comparison left out, and the next ``make signoff`` there passed 31, the record among them. r37's figures before them were written by ``make signoff-record`` in run r37's clone in the same way. Release 1.3's figures were written by ``make signoff-record`` in run r33's clone after that run's ``make signoff``, which passed 32 checks, the record among them on r29's figures. r29's figures before them were written by ``make signoff-record`` in the main checkout after r29, which had failed only the record check on release 1.2's figures. Release 1.2's figures were written by ``make signoff-record`` in run r24b's clone after that run's ``make signoff``, which passed 31 checks and every own check and failed only the record check on r18's figures, and the record run itself ended SIGNOFF PASS with 31 checks passed, its own comparison left out. r18's figures were written by ``signoff run --record`` in that run's clone in the same way, release 1.1's in run r14's and release 1.0's in run r12's.

Records
-------

* :doc:`p1_first_placement`
* :doc:`p2_front_end_pipelining`
* :doc:`f1_first_route`
* :doc:`p3_placed_timing_met`
* :doc:`f2_stopped_in_global_route`
* :doc:`g1_global_route_probes`
* :doc:`e1_eco_trial`
* :doc:`r1_first_signoff`
* :doc:`r2_second_repair_round`
* :doc:`c1_parasitic_correlation`
* :doc:`p4_fitted_parasitics`
* :doc:`g2_grid_current_density`
* :doc:`r6_frozen_rtl_signoff`
* :doc:`p6_tick_register`
* :doc:`s1_synthesis_mapping`
* :doc:`r7_stopped_in_global_route`
* :doc:`r8_useful_skew`
* :doc:`r10_capacitance_margin`
* :doc:`r10b_marker_reroute`
* :doc:`r12_signoff_pass`
* :doc:`r13_release`
* :doc:`e2_functional_eco_trials`
* :doc:`r14_release_1_1`
* :doc:`r15_release_1_1_clean`
* :doc:`g3_global_route_margin`
* :doc:`r16_stopped_in_global_route`
* :doc:`r17_r19_grid_trials`
* :doc:`p7_wider_channels`
* :doc:`p8_mouth_via_stacks`
* :doc:`r18_release_1_2`
* :doc:`m1_grid_on_r18`
* :doc:`r20_bus_at_channel_mouths`
* :doc:`r22_release_1_2_candidate`
* :doc:`r25_release_1_2`
* :doc:`e4_metal_only_route`
* :doc:`r27_release_1_3_candidate`
* :doc:`r29_release_1_3`
* :doc:`r32_release_1_3_keepout`
* :doc:`r35_release_1_4`
* :doc:`r36_release_1_4`
* :doc:`r37_release_1_4`
* :doc:`t38_area_trials`
* :doc:`r38_release_1_4_area`
* :doc:`r39_release_1_4`
* :doc:`r40_sram_diodes`

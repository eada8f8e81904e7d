r29: release 1.3, the registered zero test on release 1.2's spares
===================================================================

Run r29 is ``make signoff THREADS=7`` on commit 436ce61 in the main checkout, whose ``build/signoff_flow/base`` is a copy of run r25's flow folder of release 1.2, as in run r27. The base's stage digests equal r25's, so no stage of release 1.2 was built again; the synthesis of release 1.3's RTL and the ECO stage ran in the run. Run r28 is the same command on commit d7925e9, one ECO change earlier.

The change against r27
----------------------

In r27 the zero test read the deciding register's session ID and joined the decision in the same cycle, and its tree over the small islands took 6.6 ns (run record r27). Release 1.3's RTL now finds the test from the issued operation's session ID and registers it with the deciding register (``session_given`` in ``fw_lookup``, commit dd416ce), so that the register always belongs to the deciding operation and the session run passes unchanged. The test has a cycle of its own, and the decision reads one register for it. The synthesis of this RTL gives ``session_given`` a flop whose D folds the enable ``odd`` into an a22oi over two nor4 of the issued session bits, and joins it to ``order_ok`` in one nand2.

The ECO stage (``flow/spare_taps.tcl``, ``flow/spare_eco.tcl``) takes the 16 issued session bits, builds the OR tree of spare NOR and NAND gates on them near the issued registers (x 1,259 to 1,372 um, y 210 to 293 um), and makes ``session_given`` from the spare flop nearest the changed gates, ``spare_62_flop``, which already sits on a leaf of the register tree. Its scan multiplexer is the enable: SCE on a net of ``u_back.odd`` and SCD on its own Q, so it holds in the odd cycle and takes D when odd is 0, as the deciding register does; RESET_B is on a net of the operation registers' reset. Its Q drives the inverter of ``session_unset`` and the picks' two NOR gates as in r27. The tree's root drives the flop's D across 549 um, which lies in the test's own cycle. Bit 8's register net reaches Metal5 and has no buffer behind it, so its tap keeps its wiring and gets a branch from the register's Q to its new load; every other tap is routed again whole.

Trials
------

Each trial ran the stage's scripts by hand in a folder of its own under ``build/eco14`` on the same base, the route at 7 threads. Timing was read from the stage's own extraction (the IHP rcx rules, as in ``flow/spare_taps.tcl``) on the spliced DEF in the functional mode, by a script of the trials that is not committed. On release 1.2's DEF that reading gives setup +0.252 ns and hold +0.046 ns, against sign-off's +0.072 and +0.051 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Scratch route
     - Spliced layout
     - Own reading
   * - e7a
     - a spare buffer (``spare_52_buf2``) beside the root for the 554 um to the flop
     - 6 markers
     - 14 markers, all one short spacing of the buffer's output against the held ``_015164_`` on Metal2 at (1290.34, 170.8)
     - test to D +3.792 ns
   * - e7b
     - no buffer; the root drives D
     - 4 markers
     - no marker, no antenna; its ``final.def`` is r28's byte for byte
     - worst +0.246 ns, test to D +3.599 ns, hold +0.046 ns
   * - e7c
     - e7b without islands 72 and 78, whose wires lay beside the nets that lost margin in r28 (below)
     - antenna rule broken on ``session_nonzero`` after both steps
     - 1 antenna violation, not kept
     - not read
   * - e7d
     - e7b with the enable's net within the fanout limit
     - 5 markers
     - no marker, no antenna; its ``final.def`` is r29's byte for byte (``d23a75d7...``)
     - worst +0.246 ns, test to D +3.601 ns, hold +0.046 ns

The scratch route's markers of e7b and e7d lay at taps of the issued bits beside held nets and at ``u_back.u_session.bypass`` beside ``net34032``, and the check of the spliced layout found none of them, as in trial e4b.

Run r28
-------

r28 ended SIGNOFF FAIL with 30 checks passed. ``electrical`` failed on fanout at every mode and corner: ``place34732/X`` drove 9 pins against the limit of 8, since the enable had been taken from the nearest net of ``u_back.odd``, ``net34731``, which had eight loads. The stage now takes the nearest such net with fewer than eight loads (``net34735``), and that is the only difference between r28 and r29. The record check failed on ``excepted_endpoints`` (below). Every other check and every own check passed.

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL, 31 checks passed and one failed:

::

   FAIL  record       22 of 23 items passed
        fail excepted_endpoints: 14004, recorded as 14002 (within 0.02)
   figures: ... power_mw=105.99 period_ns=7.5 setup_slack_ns=0.065246 hold_slack_ns=0.050749 timed_endpoints=74387 exceptions=36 excepted_endpoints=14004

The record holds release 1.2's figures. Two more endpoints are counted under exceptions, with the spare flop's four inputs now driven; which two was not traced. Every other check passed: equiv and rtl against the synthesis of release 1.3's RTL and the RTL, structure, crossings, bench, coverage, mutants (90 % general, 95 % control, the survivors those listed in the verification notes), gatesim, faults (six, the three of release 1.3 among them), electrical, slack, clocks, routing, antenna, DRC, LVS, grid, IR and power. ``make signoff-record`` then wrote ``runs/signoff.csv`` from r29's folder (SIGNOFF PASS, record not applicable), and ``make signoff-release`` passed with the release bars (Release, below).

``[frozen]`` compared the final layout with release 1.2's routed database and found no cell added, removed, resized or moved, the placement, base layers and clock tree unchanged, and no change on Metal5, Via4, TopMetal1, TopVia1, TopMetal2 or TopVia2. The 53 rerouted nets are the fix's:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Why
   * - ``u_back.u_lookup.issued[0]`` to ``[7]`` and ``[9]`` to ``[15]``
     - 15
     - taps of the issued session bits, each given a spare input, routed again whole
   * - ``u_back.u_lookup.issued[8]``
     - 1
     - tap of bit 8, its wiring kept and a branch from the register's Q added
   * - ``u_back.u_session.bypass``, ``_012339_``
     - 2
     - lose the picks' pins of ``_091956_`` (A1) and of ``_091644_`` and ``_091946_`` (C), gain a spare input each
   * - ``net34735``, ``net30412``
     - 2
     - a net of ``u_back.odd`` (behind ``place34736``) and one of the operation registers' reset (behind ``place30413``), each given a pin of ``spare_62_flop``
   * - ``spare_NN_low_0`` of islands 21, 26, 28, 32, 46, 52, 62, 65, 71, 72, 78, 85, ``spare_62_low_1``, ``spare_62_high``
     - 14
     - tie nets that lose the inputs of the spares used
   * - ``u_back.u_lookup.session_zero_pair_0`` to ``_7``, ``..._nonzero_quad_0`` to ``_3``, ``..._zero_octet_0`` and ``_1``, ``..._session_nonzero``, ``..._session_given``, ``..._session_unset``, ``u_back.u_session.pick_clear``, ``u_back.u_session.pick_bypass``
     - 19
     - new nets, one at the output of each spare used

No clock net is among them. ``reports/eco_spares.rpt`` lists each spare with its island and its distance from the cells it joins: the taps run 110 to 276 um from the issued registers to the first gates, the tree's hops 3 to 401 um, and the root 549 um to the flop. The flop stands 8 um from the inverter of ``session_unset``, and that inverter 12 um from ``spare_62_nor2``, which lies 23 and 31 um from ``_091946_`` and ``_091644_``, and 178 um from ``spare_28_nor2``, which lies 166 um from ``_091956_``.

Timing
------

Setup was +0.065246 ns at the slow corner in func and mbist, against release 1.2's +0.071704 ns, and +2.141 and +2.921 ns at the typical and fast corners; hold was +0.050749 ns (shift, fast), against +0.051302 ns. Both worst paths are release 1.2's own, with their cells and wiring unchanged. r28 had +0.065081 ns and the same hold figure, with the same wiring of the changed nets near those paths. A comparison of r25's and r29's sign-off reports and of the coupling capacitance between each net of those paths and the changed nets in r29's slow-corner SPEF shows where the margin went:

- Setup, from ``u_back.u_stats.g_kind[1].selected[0]`` to ``g_port[4].count[30]``: the output net of ``_094418_``, ``_015081_``, carries 17.68 fF against 16.80 fF, and its only coupling to a changed net is to the tap of ``u_back.u_lookup.issued[5]``, which runs from the issued registers to ``spare_78_nor2``. ``_094418_`` takes 4.0 ps longer, and the path 6.5 ps.
- Hold, from ``u_back.u_pending.u_way_1.read_data[0]`` to the scan input of ``bist_expected[1]``: the capture clock's branch net ``clknet_7_81_0_fw_clk_regs`` carries 372.94 fF against 372.12 fF and is coupled to the tap of ``issued[3]``, which runs to ``spare_72_nor2``. ``tck``, common to launch and capture in shift mode, is coupled to the tree's wires near island 78, and the capture clock arrives 2.5 ps later against 2.0 ps for the launch, so hold lost 0.6 ps.

Trial e7c left out islands 72 and 78 and broke the antenna rule on the tree's root, which then ran further; it was not tried again.

The same SPEF shows the fix's wires beside clock nets: ``u_back.u_lookup.session_nonzero_quad_0``, from ``spare_46_nand2`` to ``spare_85_nor2``, is coupled by 13.45 fF to the ``clk_bus`` input net ahead of the tree's root, and ``session_zero_octet_0`` by 0.96 fF; the input net ``tck`` by 2.48 fF to ``session_nonzero_quad_2`` and by less to four more, and branches of the ``tck`` tree by up to 2.12 fF. The mean clock arrival at the registers at the slow corner rose from r24b's to r29's by 16 ps for ``clk_bus`` (1.608 to 1.624 ns) and by 8 ps for ``tck`` in func (2.921 to 2.929 ns) (``doc/integration_figures.rst``). The sign-off's clock, skew and port checks passed on it. The stage's scratch route keeps the changed nets to the router's spacing from held clock wires and no further. Trial e8a, after r29, routed r29's changed nets again in the scratch session with an obstruction one track (0.48 um) wider on each side over every held clock wire on Metal2 to Metal5 (26,581 wires), by a copy of ``flow/spare_route.py`` that is not committed: its detailed route stayed at 19 to 20 violations from the 6th iteration on and was stopped in the 53rd, so its layout was not spliced, read or kept. Trial e8b kept the obstructions to the clock nets other than the tree's leaf nets (10,712 wires): its route ended after 64 iterations with 11 markers, and the spliced layout had 28 shorts between taps of the issued bits and held nets at their pins (``u_back.u_lookup.issued[2]`` against ``_008344_``, ``issued[5]`` against ``net30721``), so it was not kept either. Keeping the fix's wires off the clock nets is left for a later round.

The decision path through ``_091956_/Y`` (``make eco-paths``, ``scripts/eco_paths.tcl``, on the sign-off's parasitics) had +0.222 ns in r25 and +0.209 ns in r29, from ``u_back.u_lookup.session[13]`` to ``u_back.u_session.request_enable`` in both. Stage by stage, only the buffer behind the gate, ``place25750``, differs by more than 1 ps: 0.237 ns against 0.227 ns, with the same load, since the slew at ``_091956_/Y``, which the timer takes as the worst over the gate's input arcs, rose from 0.150 to 0.171 ns with A1 now driven by ``spare_28_nor2`` over 166 um. The test from the issued registers to ``spare_62_flop/D`` has +3.320 ns, its self-loop to SCD +6.523 ns, and every path through the spares in use +3.130 ns or more. At the fast corner hold through ``_091956_`` is +0.573 ns, the self-loop's +0.186 ns and the test's +0.426 ns.

Own checks
----------

``make signoff`` ran every own check on r29's layout, and each passed: current density (0.932 of the bar, Metal1, at (1464.47, 446.50), msgrate), utilization (59.81 %), both workloads' power and drop (106.0 mW, 0.267 %; msgrate 98.6 mW, 0.281 % scaled), scan flush (8 chains, 6,707 of 6,707 scan flops, 90 spare flops, and ``spare_62_flop`` named as a spare flop in functional use outside the chains), strap gaps (each of the 12 SRAM pin edges holds a Metal5 track), supply pins (10 straps equal to release 1.1's), spare distance (worst 147.7 um) and the global-route probe on release 1.2's placed database (no overflow with the stage's and the raised adjustments).

The failure cases were run on r29's layout after the sign-off: ``strap-gaps-fails``, ``supply-pins-fails``, ``spare-distance-fails`` (both its cases), ``utilization-fails`` and ``current-density-fails`` passed, each check failing on its broken copy, and ``grt-probe-fails`` passed on release 1.2's placed database in the base folder (overflow 20,634). ``power-modes-fails`` failed as in r27: with the msgrate power tripled to 295.9 mW the drop stays within the limit, so the check passes its broken copy. It stays in as a listed miss. ``handoff-fails`` was run on r29's hand-off (Release, below).

Release
-------

In r29's folder, after the sign-off: ``make signoff-record`` rewrote ``runs/signoff.csv`` with r29's figures and ended SIGNOFF PASS, 31 checks passed, the record not applicable; ``make signoff-release`` ended SIGNOFF PASS with 32 checks and the release bars. ``make picture`` wrote ``runs/layout.png``, with the spares in use and their nets highlighted. ``make mask-changes RUN=r29`` compared release 1.2's stream of the base folder with r29's: 7 of 34 layers changed, Metal1 to Metal4 and Via1 to Via3 (``doc/integration_masks.rst``).

``make handoff FLOW_DIR=build/signoff_flow`` first failed its SPEF check at every corner on ``spare_62_tiehi/L_HI`` and ``spare_62_tielo_1/L_LO``: the fix took every input off those two tie nets, and a net of one pin has no wire to extract. The check now takes a tie cell whose net has no load as it takes an open output, and names it (``check_spef: 0 drivers without parasitics, 1010 open outputs, 2 tie cells without a load``); an unannotated input port, which ``handoff-fails``'s damaged SPEF now gives, is a failure. Every hand-off check then passed, and ``make handoff-fails`` passed with each check failing on its damaged copy. The abstract has 544 pins, one obstruction and the size 2,270.88 x 1,629.18 um, each pin and the obstruction equal to those of r24b's hand-off of release 1.2; only the order of the pins in the file differs. ``make integration-figures RUN=r29`` wrote ``doc/integration_figures.rst``.

Run r30 is ``make signoff THREADS=7`` in the same folder on commit 5422aef, which adds the records, ``runs/signoff.csv`` and the hand-off's SPEF check to 436ce61 and changes no stage's input. No stage was built again, and it ended SIGNOFF PASS with 32 checks, the record among them, with r29's figures (setup +0.065246 ns, hold +0.050749 ns, 14,004 excepted endpoints), and every own check passed (``signoff: PASS build/signoff_flow``). A fresh clone of commit 1fe943e passed ``bash .ci/run`` with an empty home folder.

Run r31
-------

Run r31 is ``make signoff THREADS=7`` in a fresh clone of the repository at commit 0cfaddd, with a build folder of its own that started empty, given commit 115f7cd when it was resumed; the two commits differ only in the records, and neither changes a stage's input. It was started in one working session, which built release 1.2's base from the synthesis of ``rtl/`` with ``eco/release_1_3.patch`` taken out through detailed routing and the first repair round, and resumed in the next from its stages' digests with that folder, which then ran the other three repair rounds, the base's final stage, the ECO stage, the stream and the sign-off. No stage was copied from another run's folder.

- The base's ``final.def`` has release 1.2's digest, 8bd11249..., the one that the ECO stage checks, so a layout made anew from an empty folder is release 1.2's byte for byte, as in r25 and r26.
- The ECO stage's scratch route ended with 5 markers, as in r29, the spliced layout had no marker and no antenna violation (``spare_final: 0 markers around 53 changed nets``), and its ``final.def`` equals r29's byte for byte (d23a75d7...).
- The sign-off ended SIGNOFF PASS with 32 checks, the record among them, with r29's figures: setup +0.065246 ns, hold +0.050749 ns, 14,004 excepted endpoints, 105.99 mW. Every own check passed (``signoff: PASS build/signoff_flow``): current density 0.932 of the bar (Metal1, msgrate), utilization 59.81 %, power and drop of both workloads, scan flush, strap gaps, supply pins, spare distance 147.7 um and the global-route probe.

``power-modes-fails`` was run afterwards on r31's two reports with its new case (the msgrate power raised to 1,518.0 mW, twice the figure at which the peak run's worst drop meets its bar): the check failed on it (3.200 % and 3.825 % over 1.6 %) and on the missing report, and still passed the tripled power, so the target fails, as listed.

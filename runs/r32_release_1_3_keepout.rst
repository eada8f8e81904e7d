r32: release 1.3 with the fix's wires kept off the nets that lost margin
=========================================================================

Run r32 is ``make signoff THREADS=7`` on commit df12b45 in the main checkout, whose ``build/signoff_flow`` held r29's folder, so that only the ECO stage, the stream and the sign-off ran again; the base's digests are release 1.2's. Run r33 is the same command on the same commit in the clone of run r31 (a fresh clone whose build folder started empty and built release 1.2's base itself), where too only the ECO stage and what follows ran again. Commit df12b45 changes one stage input against r29, ``flow/spare_route.py``: the scratch route keeps two tracks from nine of release 1.2's nets (below). Cells, spares, connections and the 53 rerouted nets are r29's.

The cause
---------

r29 lost 6.5 ps of setup and 0.6 ps of hold against release 1.2 on release 1.2's own worst paths, and ``clk_bus`` arrived 16 ps later at the registers, all through coupling of the fix's new wires to those paths' nets and to the clock inputs (run record r29, Timing). The scratch route kept the changed nets to the router's spacing from every held wire and no further, so a tap could run on the next track beside a critical net.

Trials
------

Each trial ran ``flow/spare_route.py`` by hand, with a keep-out added, on r29's inputs of the route (the stage's ``netlist.def``, ``nets.txt`` and ``branches.txt``), then ``flow/spare_splice.py`` and ``flow/spare_final.tcl``, in a folder of its own on the same base, the route at 6 or 8 threads. Timing was read as in the trials of r29, from the stage's own extraction on the spliced DEF, by scripts of the trials that are not committed; coupling was read from the same SPEF, counting each coupling capacitor of the named net to a changed net. In that reading release 1.2's DEF gives +0.2522 ns at ``g_port[4].count[30]`` (the sign-off's worst setup path) in func and +0.0493 ns at the scan input of ``u_back.u_pending.u_way_1.bist_expected[1]`` (the sign-off's worst hold path) in shift at the fast corner, and r29's DEF +0.2465 and +0.0486 ns.

Which nets to keep clear was read from r29's SPEF and release 1.2's timing: 1,151 nets are coupled to the changed nets, and the slack at each one's driver in release 1.2's layout, in func and shift, left two of them on setup paths within 0.15 ns of the worst, ``_015081_`` and ``_015083_``, and on the hold side the capture branch ``clknet_7_81_0_fw_clk_regs`` and the ``tck`` input with its delay nets and first split ahead of the registers, which are common to launch and capture in shift. The ``clk_bus`` input net, with 13.45 fF in r29, is a clock input ahead of its tree's root.

.. list-table::
   :header-rows: 1

   * - Trial
     - Keep-out in the scratch route
     - Route and splice
     - Own reading
   * - e9
     - one track (0.48 um) around ``_015081_``, ``clknet_7_81_0_fw_clk_regs``, ``clk_bus`` and ``tck`` on Metal2 to Metal4, 168 shapes; a whole shape left out where it comes within 3 um of a changed net's pin (6)
     - 5 markers in the scratch route, as in r29; no marker and no antenna violation in the spliced layout
     - setup +0.2493 ns, ``_094418_`` still 1.1 ps slower than in release 1.2 (3.2 ps in r29)
   * - e10
     - two tracks (0.96 um) around those nets, ``_015083_``, and ``tck``'s nets ahead of the registers (``delaynet_0_tck``, ``delaynet_19_tck``, ``delaynet_21_tck``, ``clknet_0_tck_regs_split_0_net``), 206 shapes, 11 left out
     - 5 markers; spliced layout clean
     - setup +0.2510 ns; hold +0.0483 ns, worse than r29: the tap of ``issued[3]`` ran on Metal3 at y 226.8 um beside the branch at 227.22 um for 11.5 um near the issued registers, where the branch's 76 um shape had been left out whole for lying near a pin
   * - e11
     - e10 with every shape cut into pieces of 2 um, so that only the pieces near a pin are left out: 2,220 pieces, 50 left out
     - 5 markers; spliced layout clean
     - setup +0.2510 ns, hold +0.0492 ns; coupling to the changed nets 0 for ``_015081_`` and ``clk_bus``, 0.08 fF for ``clknet_7_81_0_fw_clk_regs`` (release 1.2's own, from ``issued[5]``), 0.71 fF for ``tck`` (4.92 fF in r29)

The scratch route's five markers lay, as in r29, at the taps of the issued bits and at ``u_back.u_session.bypass`` beside held nets. e11's keep-out is now part of ``flow/spare_route.py`` (commit df12b45).

Runs r32 and r33
----------------

Both runs took the keep-out as ``flow/spare_route.py`` now has it (``spare_route: keep-out of 960 dbu around 9 nets, 2220 pieces, 50 near pins left out``). The scratch route ended with 5 markers in each, the spliced layout had no marker and no antenna violation (``spare_final: 0 markers around 53 changed nets``), and both ``final.def`` files equal trial e11's byte for byte (45f2a4fa...), though that trial routed at 8 threads and the runs at 7.

Each ended SIGNOFF PASS with 32 checks, the record among them (compared with r29's figures, within its bounds), and ``signoff: PASS build/signoff_flow`` with every own check: current density 0.931 of the bar (Metal1, msgrate), utilization 59.81 %, power and drop of both workloads (106.0 mW, 0.267 %; msgrate 98.6 mW, 0.281 % scaled), scan flush (8 chains, 6,707 of 6,707 scan flops, 90 spare flops, ``spare_62_flop`` named as in functional use), strap gaps, supply pins, spare distance (147.7 um) and the global-route probe. ``[frozen]``: 0 cells added, removed, resized or moved, ``nets_rerouted`` 53, nothing changed from Via4 up.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 and r33
     - r29
     - release 1.2 (r24b)
   * - Setup, slow corner, func and mbist, ``g_kind[1].selected[0]`` to ``g_port[4].count[30]``
     - +0.070368 ns
     - +0.065246 ns
     - +0.071704 ns
   * - Hold, fast corner, shift, ``u_way_1.read_data[0]`` to the scan input of ``bist_expected[1]``
     - +0.051293 ns
     - +0.050749 ns
     - +0.051302 ns
   * - Decision path through ``_091956_/Y`` (``make eco-paths``), slow
     - +0.209 ns
     - +0.209 ns
     - +0.222 ns (r25)
   * - Test to ``spare_62_flop/D``, slow; every path through the spares in use
     - +3.374 ns; +3.130 ns or more
     - +3.320 ns; +3.130 ns or more
     -
   * - Fast corner through ``_091956_``; the flop's self-loop; the test
     - +0.573 ns; +0.186 ns; +0.431 ns
     - +0.573 ns; +0.186 ns; +0.426 ns
     -

Setup is 1.3 ps below release 1.2's on the same path. In the ECO's own extraction of e11's DEF (r32's), no changed net has a coupling capacitor of 0.0005 fF or more to any of the path's 72 nets, launch clock included (two of under that size, to ``clknet_5_17_0_fw_clk_regs`` and ``net24581``), and 21 of them carry 0.005 to 0.114 fF more ground capacitance than in release 1.2's, the most on ``clknet_5_17_0_fw_clk_regs`` (0.114 fF) and ``net24581`` (0.083 fF), the output of ``place24582``; the trial reading puts the path 1.2 ps slower, about 0.1 ps a stage. The extraction folds couplings under its threshold into ground capacitance, so these are the fix's wires crossing or passing near the path at more than the keep-out's distance. Hold is 0.009 ps below release 1.2's; the capture branch ``clknet_7_81_0_fw_clk_regs`` is coupled to no changed net but through ``issued[5]``'s tap as in release 1.2. The decision path is r29's, since the slew at ``_091956_/Y`` comes from the pick gate's drive of A1 and not from coupling (run record r29).

Release
-------

``make signoff-record`` in r33's clone, after that run, rewrote ``runs/signoff.csv`` with the figures above and ended SIGNOFF PASS with 31 checks, the record not applicable; the file was taken into the main checkout from there. ``make signoff-release`` in r32's folder ended SIGNOFF PASS with 32 checks and the release bars. In r32's folder, in this order: ``make eco-paths`` (the timing table above), ``make handoff``, in which every check passed, and ``make handoff-fails``, which passed with each check failing on its damaged copy; the abstract's 544 pins, its obstruction and its size (2,270.88 x 1,629.18 um) are those of r24b's hand-off of release 1.2, pin by pin. Then ``make picture``, ``make mask-changes RUN=r32`` and ``make integration-figures RUN=r32``.

Failure cases
-------------

On r32's layout after the sign-off: ``strap-gaps-fails``, ``supply-pins-fails``, ``spare-distance-fails``, ``utilization-fails`` and ``current-density-fails`` passed, each check failing on its broken copy. ``power-modes-fails`` failed: its case with the msgrate power raised to 1,517.9 mW failed the check (3.200 % and 3.825 % over 1.6 %), and so did the missing report, but the tripled power still passed it, so the target fails as listed. ``grt-probe-fails`` was not run again, since the base is r29's and r31's, on which it passed.

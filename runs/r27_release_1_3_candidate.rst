r27: release 1.3's metal-only ECO, setup missed on the zero test
================================================================

Run r27 is ``make signoff THREADS=7`` on commit e9b94ce in the main checkout, whose ``build/signoff_flow/base`` is a copy of run r25's flow folder of release 1.2. The base's stage digests equal r25's, so no stage of release 1.2 was built again, and the ECO stage had been run by ``make build/signoff_flow/final.odb`` on the same scripts in trial e4i (run record e4). Run r26 is a fresh clone of commit 4051562 whose ``make base THREADS=7`` built release 1.2's layout from an empty build folder in 3 h 45 min. Its ``base/final.def`` has release 1.2's digest (``8bd11249...``), byte for byte the ``final.def`` of r24b and r25. r26 was then given commit e9b94ce and ``make signoff``, and was stopped in the ECO's scratch route to free its threads, so its ECO layout was not made.

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL, 30 checks passed and two failed:

::

   FAIL  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -2.9812 ns (at least 0), u_back.u_lookup.session[15]$_DFFE_PN0N_/Q to u_back.u_session.request_enable$_DFFE_PN0P_/D; 9 of 15501 endpoints miss, by 20.81 ns in all
        fail setup/mbist/slow_1p08V_125C: -2.9812 ns (at least 0), ...
   PASS  frozen       13 of 13 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
   FAIL  record       22 of 23 items passed
        fail setup_slack_ns: -2.9812, recorded as 0.071704 (within 0.15)

Every other check passed: equiv (6,772 registers against the synthesis of release 1.3's RTL), rtl, structure, crossings, bench, coverage, mutants (90 % general, 95 % control), gatesim with the session run's new cases on the final netlist, faults (six, the three of release 1.3 among them), routing, antenna, DRC, LVS, grid, IR and power. Hold was +0.0528 ns (shift, fast), against release 1.2's +0.051 ns, and the typical and fast corners met setup by 1.334 and 2.921 ns.

``[frozen]`` compared the final layout with release 1.2's routed database and found no cell added, removed, resized or moved, the placement, base layers and clock tree unchanged, and no change on Metal5, Via4, TopMetal1, TopVia1, TopMetal2 or TopVia2. The 49 rerouted nets are the fix's:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Why
   * - ``u_back.session[0, 1, 2, 4, 5, 6, 7, 8, 10, 12, 13]``, ``net34652``, ``net34663``, ``net34671``, ``net34675``
     - 15
     - taps of session bits 0 to 14, each given a spare input, routed again whole
   * - ``net31915``
     - 1
     - tap of bit 15, the complement behind ``_093108_`` and ``place31916``, its wiring kept and a branch added
   * - ``u_back.u_session.bypass``, ``_012339_``
     - 2
     - lose the picks' pins of ``_091956_`` (A1) and of ``_091644_`` and ``_091946_`` (C), gain a spare input each
   * - ``spare_NN_low_0`` of islands 10, 26, 28, 32, 42, 52, 53, 62, 65, 72, 78, 80
     - 12
     - tie nets that lose the inputs of the spares used
   * - ``u_back.u_lookup.session_zero_pair_0`` to ``_7``, ``..._nonzero_quad_0`` to ``_3``, ``..._zero_octet_0`` and ``_1``, ``..._session_nonzero``, ``..._session_unset``, ``..._session_bit_15``, ``u_back.u_session.pick_clear``, ``u_back.u_session.pick_bypass``
     - 19
     - new nets, one at the output of each spare used

No clock net is among them.

The setup miss
--------------

The zero test is an OR tree of 16 spare gates on the taps, with a spare inverter behind bit 15's complement, and two spare NOR gates turn the picks off. Each tree level lies in another island, 120 to 760 um from the one before, since a small island has one NOR and one NAND gate, and at the slow corner the spare gates drove those wires with slews up to 1.56 ns:

::

   u_back.u_lookup.session[15]$_DFFE_PN0N_/Q   0.734   3.809
   _093108_/Y (inv_1)                          0.648   4.457
   place31916/X (buf_2, 286 fF)                0.845   5.301
   spare_65_inv_0/Y (188 fF)                   0.843   6.144
   spare_53_nor2/Y                             0.669   6.813
   spare_10_nand2/Y                            0.177   6.991
   spare_10_nor2/Y (235 fF, 363 um)            1.182   8.172
   spare_65_nand2/Y (175 fF, 747 um)           1.466   9.639
   spare_62_inv_0/Y                            0.641  10.280
   spare_62_nor2/Y                             0.161  10.441
   _091946_/Y ... request_enable/D                    12.734   required 9.753

The order test lost margin too. Fifteen taps are register outputs or buffers that each gained a spare input and a new wire, and the registers drive them with ``sg13g2_sdfrbpq_1``. Through the late inputs of the order terms, setup fell from release 1.2's figures (run r25's parasitics) to r27's as follows:

.. list-table::
   :header-rows: 1

   * - Through
     - r25 (ns)
     - r27 (ns)
     - Start
   * - ``_091644_/A``
     - +0.222
     - -0.393
     - ``u_back.u_lookup.session[13]``, then ``session[1]``
   * - ``_091946_/A_N``
     - +0.393
     - -0.511
     - ``session[3]``, then ``session[1]``
   * - ``_091956_/A2``
     - +0.279
     - -0.128
     - ``session[13]``
   * - ``_091956_/Y``, every path
     - +0.222
     - -2.981
     - ``session[13]``, then ``session[15]``

Hold through ``_091956_`` was +0.496 ns in r25 and +0.573 ns in r27 at the fast corner (``make eco-paths``, ``scripts/eco_paths.tcl``).

Own checks
----------

``make signoff`` ran every own check on r27's layout. Current density (0.931 of the bar, Metal1, at (1464.47, 446.50)), utilization (59.81 %), both workloads' power and drop (106.0 mW, 0.267 %; msgrate 98.6 mW, 0.281 % scaled), scan flush (8 chains, 6,707 scan flops, 90 spare flops), strap gaps (7.00 um), supply pins (10 straps equal to release 1.1's) and the global-route probe on release 1.2's placed database (no overflow with the stage's and the raised adjustments) passed. The spare distance check failed on the 19 spares in use, which it took for unused ones whose outputs drive nets. It now passes a spare that drives a net when none of its inputs is left on a tie cell, and then passed on r27's layout (worst 147.7 um, 19 of 555 spare gates in use). Its failure cases, the island removed and a new one with a spare that drives a net from tied inputs, both failed the check as they must.

The failure cases were then run on r27's layout: ``strap-gaps-fails``, ``supply-pins-fails``, ``spare-distance-fails``, ``current-density-fails`` and ``utilization-fails`` passed, and ``grt-probe-fails`` passed on the base folder (overflow 20,634). ``power-modes-fails`` failed: with the msgrate power tripled to 295.9 mW, the peak run's drop scaled to that power is 0.624 % and 0.746 %, within the limit, so the check passed its broken copy. ``handoff-fails`` passed on release 1.2's hand-off of r24b, run with commit be1952a in that run's clone.

Next round
----------

The fix does not close with taps on register outputs and a tree over the small islands. Trial e5, run by hand in ``build/eco13b`` on the same base, drove each new net whose farthest load lay over 300 um from its driver through the spare buffer of the driver's island (``spare_26_buf2``, ``spare_72_buf2``, ``spare_10_buf8``, ``spare_65_buf2``), and took bit 15 from ``net34668``, the output of ``place34669`` (``sg13g2_buf_8``), with a branch, so 22 spare gates and 53 nets. ``signoff run --only parasitics,slack`` on its layout gave:

::

   fail setup/func/slow_1p08V_125C: -0.69009 ns (at least 0), u_back.u_lookup.session[2]$_DFFE_PN0N_/Q to u_back.u_session.request_enable$_DFFE_PN0P_/D; 4 of 15501 endpoints miss, by 1.952 ns in all
   figures: setup_slack_ns=-0.69009 hold_slack_ns=0.052596

Its worst path no longer runs through the zero test but through the pending key compare, from ``u_back.u_lookup.session[2]``, whose register now drives 192 fF with a slew of 0.996 ns (1.041 ns from its clock). The check of its spliced layout found 12 markers, at the branch of ``net34668`` beside ``place34669`` and at the output of ``spare_72_buf2`` beside the held ``_010033_``, so e5's layout was not kept or signed off. The taps are to come from the buffers behind the registers rather than the registers' own nets, and each tap that keeps its wiring needs a branch whose access to the driver's pin the router does not take anew.

Trial e6, in ``build/eco13c``, took every bit from the strongest buffer behind its register, 15 of them wired on Metal5 and so kept with a branch, with e5's spare buffers. ``signoff run --only parasitics,slack`` gave -0.683 ns, now on the zero test again (from ``u_back.u_lookup.session[12]`` through its ``sg13g2_buf_2`` copy, then ``spare_42_nand2`` driving 233 fF in 1.010 ns on a hop under 300 um), and the parasitics check found ``net34653`` open. The spliced layout had 56 markers, most at the branches beside their drivers' pins. Neither trial is a fix: the hops under 300 um need buffers too, and the branches need an access at the driver's pin that the router does not choose anew.


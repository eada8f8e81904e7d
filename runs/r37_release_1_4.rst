r37: release 1.4, a sixth repair round
======================================

Run r36 (run record r36) failed sign-off's ``slack`` check on three bits of the statistics
counters, -0.016 ns at worst, after its fifth repair round, and the record. This record gives
the cause, the change, and run r37, which took r36's layout on from its fifth round.

Cause
-----

Read in a session of its own on r36's fifth-round input (``eco_input_5/final.odb`` with
sign-off's extraction of it) and on its result (``18_eco.odb`` with the extraction of r36's
sign-off), at the slow corner in func:

- Before the fifth round, ``u_back.u_stats.g_kind[1].g_port[7].count[29]`` was -0.126 ns short
  with its clock at 2.987 ns, while the same bit of the other seven ports had its clock at 3.186
  to 3.308 ns and +0.055 ns or more. Its output had 4.40 ns to spare, but the repair rounds'
  useful-skew step (``delay_late_registers`` in ``flow/repair.tcl``) left it, since its Q is the
  last flop of scan chain 7 and reaches ``scan_out[7]``: a register at a port keeps the tree's
  clock.
- After the fifth round moved that bit's D onto the sum gate's net (``_015065_``, driven by the
  ``sg13g2_xnor2_1`` ``_097416_``), port 7's bit read +0.027 ns, and ports 3, 1 and 0 read
  -0.016, -0.011 and -0.005 ns, their outputs with 2.17 to 2.60 ns to spare. The tree stage's
  useful-skew step had given each of ports 0 to 6's bits two buffers, and port 7's none.
- The useful-skew step alone (``delay_late_registers 6 0.05 0``), run on ``18_eco.odb`` with
  that extraction, gave the six bits under 0.05 ns one buffer each and left the worst setup
  slack at +0.027 ns (port 7's bit) and the worst hold slack in func at +0.046 ns.

Change
------

Commit 9150216 adds a sixth repair round after the fifth, the same ``flow/eco.tcl`` as the
first four, on the fifth round's routed database and sign-off's extraction of it. It writes
``19_eco.odb``, which the final stage reads (``mk/eco.mk``, ``flow/final.tcl``, floorplan notes,
Repair after routing). The fifth round is unchanged.

Run r37
-------

r36's clone and build folder were given commit 9150216, and ``make -k signoff THREADS=12``
(cores 0 to 11) kept every stage through the fifth round by its digests and ran the sixth round,
the final stage, the stream and the checks. The sixth round took 17 minutes with its extraction.
Its log:

- before: setup -0.016 ns in func and mbist at the slow corner, total -0.032 ns; hold +0.051 ns
  (shift, fast corner);
- no driver over its limits, no unbuffered port, no latch clock buffer; the setup repair changed
  nothing (``RSZ-0062 Unable to repair all setup violations``, -0.016 ns);
- ``delay_late_registers: 6 buffers at 6 registers``, ``count[29]`` of ports 0, 1, 2, 3, 5 and
  6 of ``g_kind[1]``, one each; setup +0.027 ns;
- hold repair from +0.044 ns (the scan input of port 2's bit, whose clock the step had
  delayed) to +0.051 ns with one buffer; ``eco cells added 7 resized 0 removed 0``;
- detailed routing and the markers session left 0 markers, with no antenna violation.

``signoff run`` then ended::

   FAIL  record       17 of 23 items passed, 0 s
   SIGNOFF FAIL current_fw (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels

``slack`` passed (60 of 60): setup +0.026482 ns at the slow corner in func and mbist, hold
+0.044542 ns. ``electrical``, ``lvs``, ``drc``, ``routing``, ``antenna``, ``gatesim``,
``equiv``, ``rtl``, ``frozen``, ``crossings``, ``faults`` (10 of 10), ``mutants`` (86.7 %, 90 %
in the control draw), ``power`` (116.93 mW) and ``ir`` (0.324 %, 3.504 mV) passed among the 30.
The record failed on the figures that release 1.4's RTL moved, as in r36.

The own checks of that ``make -k signoff``::

   current_density: Metal1    0.959  0.296 mA over 0.44 um at (1787.74, 721.98) on VSS, test=msgrate
   current_density: PASS every layer within 70 % of its DC limit
   utilization: FAIL 61.72 % of the core, over the 60.0 % planned for the routed core
   power_modes: PASS both runs within the drop limit at 116.9 mW
   scan_flush: 8 chains, 7229 of 7229 scan flops, 99 spare flops
   SCAN FLUSH PASS
   strap_gaps: PASS 12 SRAM pin edges, each gap holds a Metal5 track
   supply_pins: PASS 10 supply pin straps equal those of signoff/frozen/release_1_1_pins.def
   spare_distance: PASS worst distance 143.2 um, at most 150 um
   grt_probe flow: PASS no overflow
   grt_probe raised: PASS no overflow

``make -k signoff`` ended ``signoff: FAIL signoff-run utilization``. The global-route probe took
12 and 45 extra iterations, as in r36. The drop of the msgrate run scaled to the peak's power
is 0.348 % (VSS).

``make signoff-record THREADS=8`` in the clone then wrote ``runs/signoff.csv`` (21 figures) and
ended ``SIGNOFF PASS current_fw: 30 passed; not applicable: lock, rebuilt, levels, record``.
That file is taken into this checkout by commit b360a80. With it, ``make signoff THREADS=8``
(cores 0 to 7) in the clone built nothing again and ended ``SIGNOFF PASS current_fw: 31 passed;
not applicable: lock, rebuilt, levels``, the record passing 23 of 23, and ``make
signoff-release THREADS=7`` beside it (cores 8 to 14) ended the same, with the release bars.
Its own checks gave the figures above again, and it ended ``signoff: FAIL utilization``.

``make handoff handoff-fails FLOW_DIR=build/signoff_flow THREADS=6`` in the clone then passed
every read-back check (GDS, LEF, both netlists, Liberty with 544 pins at slow, typ and fast,
SPEF at the three corners, SDC of the three modes, the power figures) and ended
``handoff-fails: PASS each check failed on its damaged copy``. ``make picture`` and ``make
integration-figures FLOW_DIR=build/signoff_flow RUN=r37`` wrote ``runs/layout.png`` and the
integration figures from the same folder; at 1.25 times the larger workload's power the block
draws 135.3 mA from each rail there (r32: 122.7 mA).

The worst setup path is port 7's bit, from ``u_back.u_stats.g_kind[1].selected[1]``, at
+0.026482 ns. The worst hold figure is the output hold of ``bus_out[103]`` in shift at the fast
corner, +0.044542 ns; between registers the worst is +0.051782 ns, from
``u_front.u_header.tcp_save[13]`` to ``tcp_total[15]`` at the fast corner in func and mbist.
The clock pin slew is 52.6 ps at the typical corner, and the ``tck`` port registers' skew in
shift 0.736 ns at the slow corner.

Utilization
-----------

The routed core holds 65,384 cells of 1,077,293 um² and twelve SRAMs of 1,118,166 um², 61.72 %
of 3,557,307 um². The bar of 60 % needs about 61,000 um² less. A count of ``final.odb``'s cells
by name and master, made in a session of its own and not part of the flow, gave: flip-flops
462,694 um² (7,294), the logic gates 378,402 um², buffers of placement's repair (``place*``)
125,742 um² (12,038, of them 7,532 ``sg13g2_buf_1`` of 54,664 um² and 1,302 ``sg13g2_buf_8``
of 30,711 um²), the clock tree 80,512 um² (2,108 cells, 1,613 of them ``sg13g2_buf_16`` of
73,166 um²), the spare islands 13,412 um², and hold buffers 7,593 um². The clock-tree probe of
run r36 found 0.8 points in the tree's buffers; the rest would have to come from placement's
repair buffers. Either change builds the layout again from placement or the tree, which takes
about five hours at 12 threads, and was not tried in this run.

``bash .ci/run`` with an empty ``HOME`` on a fresh clone of commit b4f6b24, whose flow holds the
sixth round, ran to its last step, the early sign-off run on the placed layout, with no error
(39 minutes, cores 0 to 13); the spare distance on its placed layout was 143.2 um.

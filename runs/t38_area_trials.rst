t38 to t45: trials on the routed core's area
=============================================

Run r37's layout of release 1.4 failed the own utilization check at 61.72 % of the core against
60 %, about 61,000 um² of cells too many (run record r37). These trials, on r37's databases and
floorplan, at commit 3d52274 with ``rtl/fw_lookup.sv`` as at commit 655e657 (3d52274 changed only
a comment in it, so that r37's stages kept their digests), looked for the area at
placement and at the tree, where the flow can be judged in under an hour. Each ran in a folder
of its own at 4 threads (t38 at 12), with r37's stages before the one changed copied in, and
none went past the tree's repair. Areas are of the standard cells without fill, read from each
database by an ad-hoc count; timing is the repair's own figure at the slow corner or, where
named, ``flow/timing.tcl`` in func with ideal clocks.

Where r37's area lies
---------------------

Counted by stage on r37's databases: the scan stage's flops (7,294 ``sg13g2_sdfrbpq``) add
230,000 um² to the floorplan's 707,465 um². Global placement's timing-driven passes then add
12,041 buffers of 124,408 um² (``GPL-1013 Total timing-driven delta area: 113157.62``, with
``keep resizer changes at: 1`` at both passes); among them 7,689 ``sg13g2_buf_1``, 2,080
``sg13g2_buf_2``, 858 ``sg13g2_buf_4``, 1,259 ``sg13g2_buf_8`` and 170 ``sg13g2_buf_16``. The
repair after detailed placement added only 159 more. The tree's buffers are almost all
``sg13g2_buf_16``: ``clkbuf_leaf_*`` 980 (44,453 um²), ``clkbuf_*`` 633 (28,713 um²), dummy
loads 493 (7,256 um²).

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 16 20

   * - Trial
     - Change
     - Cells, area (um²)
     - Against r37
     - Timing
   * - t38
     - global placement with ``-keep_resize_below_overflow 0``, through placement repair
     - 58,237, 925,818 at detailed placement
     - 966,360
     - placement repair started at -10.397 ns with 3,246 endpoints short and stood at
       -7.052 ns after 1,220 iterations; stopped
   * - t39
     - global placement's repair without ``sg13g2_buf_8`` and ``sg13g2_buf_16``, through
       placement repair
     - 61,340, 948,068 at placement repair
     - 976,545
     - func, ideal clocks: WNS -0.304 ns, TNS -0.554 ns, hold -0.348 ns (r37: -0.008, -0.018,
       -0.247)
   * - t40
     - tree from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, root
       ``sg13g2_buf_16``, on r37's placement, through the tree's repair
     - 64,809, 1,039,606 after the tree's repair
     - 1,066,811
     - repair's last figure -0.397 ns (r37: -0.316 ns)
   * - t41
     - t40 with ``sg13g2_buf_4`` at the leaves
     - 64,708, 1,028,683 after the tree's repair
     - 1,066,811
     - -0.396 ns; registers' mean insertion delay at the slow corner 3.055 ns (r37: 2.860 ns)
   * - t42
     - t39's placement with t41's tree
     - 64,006, 1,001,082 after the tree's repair
     - 1,066,811
     - -0.444 ns; mbist -0.128 ns, shift +2.395 ns after the test modes' hold repair
   * - t43
     - ``repair_timing -recover_power 100 -setup_margin 0.2`` on r37's placement repair, then
       ``repair_design``
     - 961,048
     - 976,545
     - func WNS unchanged at -0.008 ns, TNS -0.143 ns
   * - t44
     - global placement with ``-keep_resize_below_overflow 0.3``
     - timing-driven delta area 163,009 um²
     - 113,158
     - stopped after global placement
   * - t45
     - t43's recovery on t39's placement
     - 570 cells resized, area -0.0 %
     - t39: 948,068
     - not taken

Findings
--------

- t38: without the kept buffers, ``repair_design`` after detailed placement built the fanout
  trees from chains of ``sg13g2_buf_1``: a reset branch ran through nine of them, one
  ``sg13g2_buf_2`` at 0.495 pF, 7.6 ns in all. The timing-driven passes' buffers are worth their
  place; the trial was stopped in placement repair. A trial with ``repair_design -buffer_gain``
  stopped at once: the option is deprecated and the command ended with ``EST-0104 inconsistent
  parasitics state``.
- t39: taking the two largest buffers from global placement's repair kept the fanout trees and
  saved 28,477 um² by placement repair. Three endpoints lost most: ``u_back.u_pending.request_enable[0]``
  and ``[1]`` and ``u_back.u_lookup.visit``, on the path from ``u_back.u_lookup.now`` where an
  ``sg13g2_o21ai_1`` now drives a 39 fF wire to an ``sg13g2_buf_4`` (0.55 and 0.40 ns); the
  statistics counters' last bits gained 0.03 ns.
- t41: leaves of ``sg13g2_buf_4`` with at most eight registers within 60 um, and branches of
  ``sg13g2_buf_2`` to ``sg13g2_buf_8``, saved 38,128 um² after the tree's repair. The bus clock
  mux's registers led the others by 0.077 ns after its delay cells (r37: 0.019 ns).
- t42: both changes together saved 65,729 um² after the tree's repair, 1.85 points of the core.
  r37 grew by 10,482 um² from the tree's repair to its final database; with the same growth
  the routed core would stand at 59.87 %, a margin of 0.13 points, about 4,600 um².
- t43: power recovery, timed in func alone, shrank drivers on paths that func's case analysis
  leaves untimed: scan paths into ``u_bus.bus_out`` reached 3.53 ns of slew against 2.51 ns,
  and BIST inputs of the SRAMs 1.22 ns against 0.60 ns, before ``repair_design`` mended them. It
  was not taken, since the test modes' setup was not judged after it; on t39's placement, whose
  setup is short, it did next to nothing (t45).
- t44: keeping only the second pass's changes grew the passes' area to 163,009 um².

Change
------

Commit 2657a6e takes t39's and t41's changes into the flow (``flow/global_place.tcl``,
``flow/cts.tcl``), and run r38 builds release 1.4's layout with them from an empty folder. The
margin that t42 leaves to the utilization bar is small, and the setup deficit after the tree
(-0.444 ns against -0.316 ns) is left to the repair after routing, so r38 decides both.

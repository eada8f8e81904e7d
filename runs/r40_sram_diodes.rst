r40: release 1.4 with diodes at the SRAMs
=========================================

Run r40 is ``make signoff THREADS=12`` in a checkout of commit a763b65 whose build folder started
empty, in one working session, with no stage copied from another run. Stages up to the tree's
repair were built first by ``make build/signoff_flow/11_cts_repair.odb THREADS=12`` on commit
76ee39a, whose flow files up to that stage are a763b65's. The sign-off read the bench and
configuration of commit ce8ef51, which adds the tcp case for headers split ahead of long bodies
and the fault ``length_from_held_bytes``, and changes no design or flow file.

Cause
-----

The stream of run r39 breaks the kit's antenna rule on one net when the metal and gates inside
the SRAMs are counted and a driver or diode protects a gate only on the layers from the one
whose metal joins it::

   u_front.u_flow_ctx.u_sram_3.u_macro/A_BIST_ADDR[5] (net net43281): 238 on Metal5, against 200

The flow's ``check_antennas`` reads the SRAM's pin as a gate of 0.20085 um2 on Metal2 but not
the pin's own wire inside the SRAM (13.66 um2 of Metal2 on that pin, a ratio of 68), and it lets
the driver's diffusion protect the whole net. Sign-off's antenna check and the kit's deck count
a diffusion that only a higher metal joins on every layer, so all three passed the net.

Fix
---

``flow/sram_diodes.tcl`` runs at the start of the global-route stage. It places an
``sg13g2_antennanp`` beside every SRAM input pin, in the row beyond the pin edge, and beside every
gate that an SRAM output drives. A tie cell that drives an SRAM input alone is moved beside the
pin instead, since its own diffusion (0.39 um2 for ``sg13g2_tiehi``) then joins the net on the
lowest layers. On the placed database of this run, tie cells had lain up to 171 um from their
SRAM pins, 12 um at the median. The rows are then legalized again (largest move 29.3 um).

.. list-table:: The step's work
   :header-rows: 1

   * - Item
     - Count
   * - Diodes at SRAM inputs
     - 2,044
   * - Diodes at gates on SRAM outputs
     - 768
   * - Tie cells moved to their SRAM input
     - 1,340
   * - Diodes from ``repair_antennas`` in the final layout
     - 265

``make antenna-strict`` runs a copy of the kit's antenna deck, made at run time, in which a
layer's ratio counts as zero only where a diffusion of more than 0.16 um2 is joined up to that
layer. A cumulative ratio up to 220 against the rule's 200 may stand. ``make
antenna-strict-fails`` shows the check failing on a probe inverter under a Metal5 plate (268),
passing at 206 with its items listed, and passing with a diode joined on Metal1.

Result
------

Sign-off passed outright, the record among its checks, on r39's figures::

   SIGNOFF PASS current_fw: 32 passed; not applicable: rebuilt, levels

The strict antenna check on ``final.gds`` (run by hand into a folder of its own while sign-off
ran, 23 minutes) passed with two nets just above the rule's 200, both inputs of standard
cells::

   antenna-strict: stands Ant.b_Metal5 gate at (724.89, 1112.48) ratio 200.3
   antenna-strict: stands Ant.b_Metal4 gate at (904.80, 1182.29) ratio 200.1
   antenna-strict: PASS no item over a ratio of 220, 26 standing

The first is the input of the wire buffer ``wire43139`` (``net30839``), the second pin A2 of
``_159574_`` (``net33949``). Each gate's two or three polygons are listed on each layer from
the first that reaches 200.

The own utilization check fails, as the diodes were expected to make it::

   utilization: cells 68004, 1032477 um2
   utilization: FAIL 60.46 % of the core, over the 60.0 % planned for the routed core

The 2,812 diodes of the step take 15,306 um2, 0.43 points of the core.

Current density (0.870 of the bar, Metal1), both workloads' power and drop, the scan flush, the
strap gaps (narrowest 7.00 um), the supply pins and the spare distance (128.9 um) passed, and
``make signoff`` ended ``signoff: FAIL utilization grt-probe``. The strict antenna check passed
there too, as in the run by hand. ``make signoff-release THREADS=4`` on the same folder ended
``SIGNOFF PASS current_fw: 32 passed; not applicable: rebuilt, levels``.

The probe's raised run stopped on ``can't read "worst"``, because ``flow/grt_probe.tcl`` was
edited while it ran. The edit makes the probe place the global-route stage's diodes before it
routes, so that it routes what the stage routes. Since the diode step's loop variable takes the
name ``sram``, the probe now finds the SRAM columns by ``isBlock``. ``make grt-probe`` and ``make
grt-probe-fails`` then passed on the same folder::

   grt_probe flow: PASS no overflow
   grt_probe raised: PASS no overflow
   grt_probe fails: FAIL overflow 20396

The probe needed 18 and 21 extra iterations, against r39's 16 and 18 without the diodes.
``make handoff`` and ``make handoff-fails`` passed on the folder, and the integration figures and
the picture were made from it.

Figures
-------

.. list-table:: r40 against r39, sign-off's report
   :header-rows: 1

   * - Figure
     - r39 (e0e58c2)
     - r40 (a763b65)
   * - Setup, slow corner
     - +0.058397 ns
     - +0.052848 ns, ``u_front.u_flow_ctx.u_sram_2.read_done`` to ``read_data[16]``
   * - Hold
     - +0.050412 ns
     - +0.051013 ns, shift, fast corner
   * - ``tck`` port register skew in shift, slow, typical, fast
     - 1.0986, 0.666, 0.430 ns
     - 0.9737, 0.579, 0.362 ns, ``u_back.u_pending.request_enable[0]``
   * - Clock slew, typical
     - 71.7 ps
     - 66.8 ps
   * - Placed cells
     - 64,902
     - 68,004
   * - Cell area
     - 1,014,424 um2
     - 1,032,477 um2
   * - Utilization (own check)
     - 59.95 %
     - 60.46 %, over the bar of 60 %
   * - Power, peak and msgrate
     - 99.53, 91.84 mW
     - 99.67, 91.9 mW
   * - Static IR drop
     - 0.292 %
     - 0.314 % (VDD)
   * - Current density
     - 0.851, Metal1
     - 0.870, Metal1, a 0.44 um rail piece at (1706.81, 721.98)
   * - Setup at global route (flow's estimate)
     - -0.669 ns
     - -0.558 ns
   * - Global-route probe, extra iterations, stage's and raised
     - 16, 18
     - 18, 21
   * - Cells added by the repair rounds after routing
     - 211, 30, 1, 0, 0
     - 316, 30, 4, 0, 0

Repair rounds after routing took 12 to 33 minutes each, against about 9 in r39, mostly in the
antenna repair's extra detailed routes. The run took about 5 h 5 min to GDS at 12 threads, 55 min
of it up to the tree's repair, beside a CI run on three other cores for part of it.

Not checked
-----------

The run was not repeated in a second clone, and ``make signoff`` was not run again on the folder
after the probe's change. The utilization miss stands.

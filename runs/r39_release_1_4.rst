r39: release 1.4 with the useful-skew step bounded by the tck port skew
========================================================================

Run r39 is ``make signoff THREADS=14`` (cores 0 to 13) in a fresh clone of commit e0e58c2 whose
build folder started empty, in one working session, with no stage copied from another run.
Commit e0e58c2 bounds the useful-skew step (``delay_late_registers`` in ``flow/repair.tcl``) by
the ``tck`` port register skew bar of shift, 1.2 ns at every corner, at the tree's repair and in
every repair round after routing (floorplan notes, Clock tree). Its flow is otherwise commit
2657a6e's, whose clean rebuild, run r38, failed the sign-off's ``clocks`` check on that skew,
1.2078 ns at ``u_back.u_pending.request_enable[1]`` (run record r38).

Result
------

``make signoff`` built the layout, and sign-off failed only the record, on the area and power
that commit 2657a6e moved::

   FAIL  record       21 of 23 items passed
         fail cell_area_um2: 1.0144e+06, recorded as 1.0773e+06 (within 2.15e+04)
         fail power_mw: 99.526, recorded as 116.93 (within 2.34)
   SIGNOFF FAIL current_fw (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels

Every own check passed, and ``make signoff`` ended ``signoff: FAIL signoff-run``. In the same
clone ``make signoff-record THREADS=14`` then wrote ``runs/signoff.csv`` from this layout (SIGNOFF
PASS with 30 checks, its own comparison left out; commit 8003b6f), and with that record, on
commit 8003b6f, ``make signoff THREADS=8`` (cores 0 to 7) and ``make signoff-release THREADS=6``
(cores 8 to 13) ran side by side on the same folder::

   SIGNOFF PASS current_fw: 31 passed; not applicable: lock, rebuilt, levels
   signoff: PASS build/signoff_flow

``make signoff-release`` ended ``SIGNOFF PASS current_fw: 31 passed; not applicable: lock,
rebuilt, levels``. The own checks of that ``make signoff``::

   current_density: PASS every layer within 70 % of its DC limit
   current_density: Metal1    0.851  0.262 mA over 0.44 um at (1785.87, 721.98) on VSS, test=msgrate
   utilization: PASS 59.95 % of the core, at most 60.0 % planned for the routed core
   power_modes: PASS both runs within the drop limit at 99.5 mW
   SCAN FLUSH PASS
   strap_gaps: PASS 12 SRAM pin edges, each gap holds a Metal5 track
   supply_pins: PASS 10 supply pin straps equal those of signoff/frozen/release_1_1_pins.def
   spare_distance: PASS worst distance 128.9 um, at most 150 um
   grt_probe flow: PASS no overflow
   grt_probe raised: PASS no overflow

Figures
-------

.. list-table:: r39 against r38, sign-off's report
   :header-rows: 1

   * - Figure
     - r38 (2657a6e)
     - r39 (e0e58c2)
   * - Setup, slow corner
     - +0.051 ns
     - +0.058397 ns, ``u_front.u_parser.remaining[1]`` to ``u_front.u_flow_ctx.arrival_total[29]``
   * - Hold
     - +0.0506 ns
     - +0.050412 ns, ``u_back.u_lookup.visited_current[191]`` to the scan input of
       ``u_back.u_session.request_entry[14]``, shift, fast corner
   * - ``tck`` port register skew in shift
     - 1.2078 ns at the slow corner, over 1.2 ns
     - 1.0986 ns at the slow corner (``u_back.u_pending.request_enable[0]`` at 4.245 ns, mean
       3.146 ns), 0.666 ns typical, 0.430 ns fast
   * - Clock pin slew, typical
     - 
     - 71.7 ps
   * - Routed cells
     - 64,904, 1,014,413 um² (59.95 %)
     - 64,902, 1,014,424 um² (59.95 %)
   * - Power at the peak workload, msgrate
     - 99.52 mW
     - 99.53 mW, 91.84 mW
   * - Static IR drop at the peak
     - 
     - 0.292 % (VDD, 3.16 mV), 0.274 % (VSS)
   * - Spare islands
     - 
     - 103 islands, 595 gates and 325 tie cells, none in use; worst register 128.9 um from an
       island

The global-route probe needed 16 extra iterations with the stage's adjustments and 18 with each
raised by 0.05. DRC, LVS (189,095 instances, 65,595 nets, 544 ports), routing, antennas,
electrical, gatesim, equiv, rtl, crossings, frozen, faults (10 of 10), coverage (99.79 % of
lines, 99.04 % of branches) and mutants (26 of 30, 18 of 20 in the control draw) passed.

The bound at work
-----------------

The shift session on the built tree (``shift_room.log``) found 7,414 registers reached by
``tck``, their mean latency 2.932 ns at the slow corner, and the least room 0.797 ns. At the
tree's repair the step put 120 buffers at 56 registers and held none; its estimate left 0.206 ns
of room at ``u_back.u_pending.request_enable[0]``, which the step had delayed by 3 buffers, and
the global route ended at -0.669 ns of setup with no overflow, as in r38. The repair rounds
after routing added 211, 30, 1, 0 and 0 cells in rounds 1 to 4 and 6; the fifth moved no
endpoint. The useful-skew step put 59 buffers at 30 registers in the first round and 3 at 3 in
the second, and none after. In the first round it held ``u_back.u_pending.request_enable[1]``
with 0.204 ns of room, the register that r38 took over the bar with nine buffers, and gave
``request_enable[0]`` four more buffers while its room stayed at 0.25 ns or more.

Weakness: the first round judged ``request_enable[0]``'s room on its estimate of the new skew
nets, 0.201 ns after its last buffer; the second round, on the sign-off's parasitics of the
routed result, measured 0.099 ns, and sign-off's figure is 1.0986 ns from the mean, 0.101 ns
under the bar. The 0.1 ns that the bound keeps for the routing of new nets and the typical
corner was spent on that estimate at this register; no register went over the bar.

Folders
-------

The clone's ``build/signoff_flow`` holds every stage's database, ``final.odb``, ``final.def`` and
``final.gds``. ``make handoff handoff-fails FLOW_DIR=build/signoff_flow``, ``make picture`` (the
picture in the README) and ``make integration-figures RUN=r39`` ran in the same clone on that
folder.

CI
--

``bash .ci/run`` with an empty ``HOME`` (``PDK_ROOT`` and ``FLOW_HOME`` passed on) ran on a fresh
clone of commit 95fd63e, on cores 8 to 14, to its last step, the early sign-off run on the placed
layout, with no error, in 29 minutes. An earlier try with ``env -i`` alone, which also dropped
``PDK_ROOT``, stopped at the memory BIST's unit bench, which could not find the kit's SRAM model.

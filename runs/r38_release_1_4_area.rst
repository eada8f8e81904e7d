r38: release 1.4 with smaller repair and tree buffers
=====================================================

Run r38 is ``make signoff THREADS=12`` (cores 0 to 11) in a fresh clone of commit 2657a6e whose
build folder started empty. That commit takes ``sg13g2_buf_8`` and ``sg13g2_buf_16`` from global
placement's timing-driven repair and builds the clock tree of ``sg13g2_buf_2`` to
``sg13g2_buf_8`` with ``sg13g2_buf_4`` leaves (run record t38). The run was stopped by the end of
a working session during detailed routing and resumed in the next from its stages' digests, so
detailed routing ran again from ``12_global_route.odb``. No stage was copied from another run.

Result
------

The routed core passes the own utilization check, and the sign-off fails two checks::

   FAIL  clocks       26 of 27 items passed
         fail port_skew/shift/slow_1p08V_125C/tck: 1.2078 ns (at most 1.2), u_back.u_pending.request_enable[1]$_DFFE_PN0P_/CLK at 4.353, mean 3.146; 1 of 7251 port registers over
   FAIL  record       21 of 23 items passed
         fail cell_area_um2: 1.0144e+06, recorded as 1.0773e+06 (within 2.15e+04)
         fail power_mw: 99.52, recorded as 116.93 (within 2.34)
   SIGNOFF FAIL current_fw (not signed off): 29 passed; failed: clocks, record; not applicable: lock, rebuilt, levels

``slack`` passed with setup +0.051306 ns and hold +0.050649 ns. ``electrical``, ``lvs``,
``drc``, ``routing``, ``antenna``, ``gatesim``, ``equiv``, ``rtl``, ``frozen``, ``crossings``,
``faults`` (10 of 10), ``mutants``, ``power`` and ``ir`` passed among the 29. The record failed
on the area and power that the change moved. Every own check passed::

   current_density: Metal1    0.851  0.262 mA over 0.44 um at (1785.87, 721.98) on VSS, test=msgrate
   utilization: PASS 59.95 % of the core, at most 60.0 % planned for the routed core
   power_modes: PASS both runs within the drop limit at 99.5 mW
   SCAN FLUSH PASS
   strap_gaps: PASS 12 SRAM pin edges, each gap holds a Metal5 track
   supply_pins: PASS 10 supply pin straps equal those of signoff/frozen/release_1_1_pins.def
   spare_distance: PASS worst distance 128.9 um, at most 150 um
   grt_probe flow: PASS no overflow
   grt_probe raised: PASS no overflow

``make signoff`` ended ``signoff: FAIL signoff-run``.

.. list-table:: r38 against r37, slow corner, func
   :header-rows: 1

   * - Figure
     - r37
     - r38
   * - Cells after the tree's repair
     - 1,066,811 um²
     - 1,001,082 um²
   * - Setup at the end of global routing
     - 
     - -0.669 ns, no overflow
   * - Routed cells
     - 65,384, 1,077,293 um² (61.72 %)
     - 64,904, 1,014,413 um² (59.95 %)
   * - Setup, hold (sign-off)
     - +0.026 ns, +0.0445 ns
     - +0.051 ns, +0.0506 ns
   * - Power at the peak workload
     - 116.93 mW
     - 99.52 mW
   * - ``tck`` port register skew in shift
     - 0.736 ns
     - 1.2078 ns, over 1.2 ns

The six repair rounds added 212, 27, 2, 1, 0 and 0 cells. Utilization was 58.08 % after
placement repair, 59.57 % after the tree's repair and 59.82 % after global routing, read by
``scripts/utilization.tcl`` on each stage's database.

Port skew
---------

The one register over the skew bar is ``u_back.u_pending.request_enable[1]``, whose clock the
useful-skew step (``delay_late_registers``) delayed by 3 buffers at the tree's repair and by 6
more in the first repair round (``cts_repair.log``, ``eco_1.log``). In shift that register is a
``tck`` port register like every scan flop, and its clock arrives at 4.353 ns against the mean
of 3.146 ns. The step bounds a register's added delay by its own setup and hold in func and
mbist, not by the shift mode's port skew. In sign-off's timing of func at the slow corner the
register's D has +0.188 ns of setup (from ``u_back.u_lookup.now[1]``) and +0.247 ns of hold,
against the block's worst of +0.051 ns (``u_front.u_flow_ctx.early_crc[1]``), so one of its nine
buffers, about 0.1 to 0.15 ns, could be taken out by a scripted round on the routed database
and bring the register under the skew bar. Neither that round nor a bound on the step by the
port skew in shift, which would change the tree's repair and every later stage, was run, so
release 1.4's signed-off layout is still r37's.

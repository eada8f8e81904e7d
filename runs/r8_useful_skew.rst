r8: useful skew after the tree and after routing
================================================

``make signoff THREADS=7`` in a fresh clone of commit 4ed908e: the RTL of commit 6182310 (frozen at 3ec6673, with the tick's last count registered), buffers at far SRAM inputs before detailed placement, and later clocks for registers that stay short of setup after the tree's repair. The repair after routing of commit 031f0e8 (useful skew on the extracted parasitics, registers at ports left alone, overflow of its incremental route handed to the router) was taken into the clone before that stage started. It ran beside r7.

The paths that p6 left short are a 32-bit subtraction that synthesis maps as a ripple chain (run record s1) and the pending table's write enables, behind ``sg13g2_nand4_1`` gates that drive long nets. Neither can be sized any further, while the paths from those registers had time to spare: 0.34 to 0.59 ns at ``start_remaining[28:31]`` and about 3 ns at ``request_enable``. A register whose input still misses setup gets ``sg13g2_buf_1`` cells in series in front of its clock pin, about 0.1 ns each, as long as its output keeps 0.3 ns before the next one. The tree stage gave 17 buffers to 14 registers (the upper statistics counter bits and ``start_remaining[29:31]``). The first repair round after routing gave 24 buffers to 7 registers:

::

   delay_late_registers: 24 buffers at 7 registers
   delay_late_registers: u_back.u_pending.request_enable[0]$_DFFE_PN0P_ 6
   delay_late_registers: u_back.u_pending.request_enable[1]$_DFFE_PN0P_ 6
   delay_late_registers: u_back.u_pending.request_entry[63]$_DFFE_PN0P_ 4
   delay_late_registers: u_back.u_session.request_enable$_DFFE_PN0P_ 2
   delay_late_registers: u_front.u_flow_ctx.start_remaining[29]$_DFFE_PN0P_ 2
   delay_late_registers: u_front.u_flow_ctx.start_remaining[30]$_DFFE_PN0P_ 1
   delay_late_registers: u_front.u_flow_ctx.start_remaining[31]$_DFFE_PN0P_ 3
   eco setup func slow max slack_ns -0.003

The second round needed none.

.. list-table:: Slow corner, func
   :header-rows: 1

   * - Stage
     - r8 worst (ns)
     - r8 TNS (ns)
     - p6 worst (ns)
     - p6 TNS (ns)
   * - Placement repair (ideal clocks)
     - -0.334
     - -25.4
     - -0.334
     - -25.4
   * - Tree and its repair, before the later clocks
     - -0.445
     - -32.7
     - -0.445
     - -32.7
   * - Global route and its repair
     - -0.692
     - not read
     - -0.842
     - -12.3
   * - Detailed route, sign-off's extraction
     - -0.567
     - -2.55
     - -0.382
     - -1.64
   * - After repair round 1, extracted
     - +0.030
     - 0
     - -0.419
     - -1.51
   * - Sign-off
     - +0.056
     - 0
     - -0.365
     - -1.23

Sign-off (``make signoff``, then ``make signoff-record`` with the pending list of this run) ended SIGNOFF OPEN with 28 checks passed. Setup and hold are met in func, mbist and shift at every corner: setup +0.056 ns (func and mbist, slow), hold +0.049 ns (shift, fast). The SRAM input transition that p6 missed is met. One check stays open: ``place31233/X``, an ``sg13g2_buf_1`` output, carries 300.01 fF against its 300 at the slow corner in every mode, on a net of 262 fF of wire that neither repair round changed, since the flow's own figure for it stayed within the limit. The own checks passed: current density 0.743 of its bar (Metal1, a 0.26 um element), utilization 59.10 %, both workloads' power and drop, and the scan flush through all eight chains.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r8
     - p6
   * - Setup, worst (ns)
     - +0.056
     - -0.365
   * - Hold, worst (ns)
     - +0.049
     - +0.043
   * - Clock pin transition (ps)
     - 59.9
     - 60.4
   * - Power, peak workload (mW)
     - 104.8
     - 104.7
   * - Static drop (%)
     - 0.367
     - 0.37
   * - Placed cells
     - 60,391
     - 60,049
   * - Utilization (%)
     - 59.10
     - 58.97

The next change keeps 5 % below the capacitance limits in the repair before and after detailed placement (commit 828546b), so that no net is left at its limit. It was not run in r8. Not checked: whether a clean build of commit 031f0e8 repeats r8 to the figure. The tree stage ran with the scripts of commit 4ed908e, which differ from 031f0e8's only in a procedure argument and in leaving out registers at ports, and none of the tree stage's 14 registers is one.

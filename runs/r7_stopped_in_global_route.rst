r7: stopped at the incremental global route
============================================

``make signoff THREADS=8`` in a fresh clone of commit 70ef08b: run p6's RTL and flow with one change, a buffer at every SRAM input whose driver stands over 400 um away (349 inputs). It ran beside r8.

Placement repair ended exactly as in p6 (-0.334 ns, TNS -25.4 ns, four endpoints at ``start_remaining``), and the tree's repair too (-0.445 ns). The buffers at the SRAM inputs changed no setup figure before routing. Global routing converged after 17 extra iterations with no overflow, as p6's had, and its repair reached -0.907 ns (p6: -0.842), worst at ``u_back.u_pending.request_enable[0]``. The repair added 150 buffers for slew and capacitance and 19 hold buffers, and the incremental route that followed ended in overflow:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 42 GRT-0116

The run stopped there, and no congestion map was written. Run r8, with the same SRAM input buffers, passed the same step, so the margin of the routing capacity at the SRAM column edges is thin rather than gone. The repair rounds after routing now hand an overflow of their incremental route to the detailed router (commit 031f0e8), since a round changes a few hundred nets and a stopped round would leave its database unrepaired. The global-route stage itself still stops on overflow.

Not checked: where the overflow lay, and whether the 349 SRAM input buffers or the repair's 169 added cells caused it.

m1: the new grid's drop and current density on r18's layout
============================================================

Commit f6c28ed changes the grid in two ways: each SRAM's own Metal5 pattern ends at five pairs of
straps instead of six, and the via stacks from the TopMetal1 straps to the channel rails within
10 um of the SRAM column edges are taken out (as in trial p8). Before a full run was spent on it,
the drop and the current density of that grid were measured on run r18's routed layout.

What was run:

1. ``flow/pdn.tcl`` of f6c28ed on r18's ``4_scan.odb`` (4 threads). The stage printed
   ``pdn: 12 channel mouths, 1314 via and pad shapes taken out``, and the strap gap check
   passed on its database (narrowest gap 7.00 um at the upright SRAMs, 7.25 um at the mirrored
   ones).
2. The VDD and VSS shapes of that ``5_pdn.odb`` were listed and compared with those of r18's
   ``5_pdn.odb`` and ``final.odb``, which hold the same 62,041 supply shapes. The new grid
   holds 58,855, all of them in r18's: 3,186 fewer. They are the 213 rail via stacks at the
   mouths (one shape for each via layer and 213 Metal5 pads), 36 vias from row straps to
   TopMetal1 at the mouths, and the sixth pair of straps over each SRAM (24 Metal5 straps,
   1,632 Metal4 to Metal5 vias and 216 Metal5 to TopMetal1 vias).
3. Those 3,186 shapes were deleted from a copy of r18's ``final.odb``, with the signal wiring
   left as it was, and ``signoff run --only power,ir`` ran on it for the peak workload and,
   through ``make signoff-msgrate``, for the msgrate workload (4 threads each, 264 s).
4. ``scripts/current_density.tcl`` read both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r18 with the new grid
   * - Static drop, peak workload
     - 0.245 %
     - 0.248 % (2.68 mV, at ``clkbuf_7_92_0_fw_clk_regs``, 1638.0, 721.6)
   * - Static drop, msgrate workload
     - 0.247 % (2.67 mV, at ``clkbuf_7_92_0_fw_clk_regs``)
     - 0.251 % (2.71 mV, same cell)
   * - Current density, worst element
     - 0.884 of the bar, Metal1, (1527.16, 721.65), VSS, msgrate
     - 0.880 of the bar, Metal1, (1605.88, 721.65), VSS, msgrate
   * - Current density, Metal5
     - 0.182, a row strap at (45.95, 587.37), VSS, msgrate
     - 0.301, the same element
   * - Current density, TopVia1
     - 0.098
     - 0.109

The worst Metal1 element stays in the lower east policy channel, over 90 um inside the column
edge, where no stack was taken out; the mouths' rails are fed along the row from the next stack
of the channel. The element of a Metal5 row strap at the block's west end carries more (0.301
against 0.182); the path of that current was not traced.
r18's figures are those of its hand-off power log. The figures hold only for r18's placement and activity; a new placement on this grid
gives its own (run r20).

Not run: routing of the new grid (the layout's signal wires came from r18's grid, which had
the removed shapes), DRC and LVS of this copy, and the global-route probe on it.

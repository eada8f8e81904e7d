g2: Metal1 current density in the channel rows
==============================================

A study on run r2's placement, not a run of the flow. The grid was rebuilt by ``flow/pdn.tcl`` on a copy of r2's ``final.odb`` with its wiring removed, and the static solver was run as sign-off's ``ir/VDD.tcl`` and ``ir/VSS.tcl`` ran it, with the same per-instance power of the peak and msgrate runs. For r2's own grid this reproduced sign-off's current and voltage files byte for byte. ``scripts/current_density.tcl`` then read the new files.

r2's worst Metal1 element, 0.939 of the bar (0.171 mA over 0.26 um at (83.06, 446.04) on VDD, msgrate), is the solver's link from the VDD rail into a pin finger of ``u_back.u_policy.u_way_1.read_data[4]``, a register in the channel of the ``u_session`` pair. The register draws almost nothing. The current is rail current flowing west from the VDD strap under the trunk at x = 113.16 um, 30 um east, to the west strip's strap, 48 um west: between the SRAMs only the rails joined the straps, and the channel had no Metal5. The solver ties all shapes of a cell's supply pin together, so a register bridges about 15 um of rail and its 0.26 um finger takes the rail's current, which reads 1.7 times the density of the 0.44 um rail itself. Of the 20 worst elements, 18 were such finger links, 14 of them in channel rows and 13 within 40 um of a strap under a trunk.

.. list-table:: Before and after, same placement and power
   :header-rows: 1

   * - Figure
     - r2 grid
     - New grid
   * - Metal1, worst five (of the bar)
     - 0.939, 0.822, 0.794, 0.760, 0.700
     - 0.621, 0.608, 0.566, 0.541, 0.536
   * - At (83.06, 446.04)
     - 0.939
     - 0.541
   * - Static drop, worst of both runs and nets
     - 3.30 mV (0.306 %)
     - 1.99 mV (0.184 %)
   * - TopMetal1 grid area, share of the core
     - 14.34 %
     - 15.44 %
   * - Metal5 grid area, share of the core
     - 7.00 %
     - 14.20 %
   * - Global route usage, Metal2 / Metal3 / Metal5
     - 40.6 / 49.5 / 19.6 %
     - 41.7 / 51.8 / 21.2 %

Global routing of the same placement had no overflow on either grid, and the wire grew 1.9 %. Denser TopMetal1 patterns (a ninth or an eleventh of the trunk pitch) were tried and left the worst element at 0.76 to 0.96, at a row of four abutting ``sg13g2_buf_16`` clock buffers in the south band, with more routing lost.

The worst element on the new grid is that buffer row (0.621, a rail piece at (1554.94, 234.36)). Its figure follows where the nearest via stack falls, so another placement can move it either way. The figures above feed every pin shape, as sign-off did in r2. Those included a shape of 6 x 1.64 um where each strap meets the die's edge, which pdngen had left as pins, while the chip feeds only the five straps under its trunks. Fed at those straps alone, r2's grid read 1.131 and 4.36 mV, and the new grid 0.679 and 2.19 mV. The edge shapes were then taken out of the pins, so that sign-off and the abstract see only the straps under the trunks.

Not run on the new grid here: detailed routing, DRC, LVS and timing. Those come with the next run of the whole flow.

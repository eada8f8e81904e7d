r20: the new grid to detailed routing; the raised probe still one GCell over
===========================================================================

``make signoff THREADS=7`` in a clean clone of commit f6c28ed, whose grid ends each SRAM's
Metal5 pattern at five pairs and takes the rails' via stacks out of the channel mouths (run
record m1). The grid stage printed ``pdn: 12 channel mouths, 1314 via and pad shapes taken
out``. The flow's global route converged after 11 extra iterations with no overflow (r18: 26).
The run was in detailed routing when its machine was shut down, and its build folder was lost
with it: it has no routed, signed-off or hand-off figures.

The global-route probe with each signal layer's adjustment raised by 0.05 ran on the run's
``11_cts_repair.odb`` in a folder of its own, at 2 threads, beside the run:

::

   grt_probe raised: FAIL overflow in 1 GCell(s)

It stopped after 100 iterations with one Metal5 GCell over, at (1418.4, 1144.8) um: capacity
26, usage 27. The GCell lies at the west mouth of the east column's flow-context channel, in
its upper pin band. The route guides through it, read with a script in the probe's folder,
belong to 14 nets ``u_front.u_flow_ctx.u_sram_2.sram_out*`` (the SRAM's read data), to
``u_bus.west_stage[152]``, whose buffer the placer put inside the channel at (1447, 1149),
to flow-context gates placed in the pin band, and to buffer nets of the north band. The east
column's west edge held 1,350 layer-GCells at full use, the west column's east edge 697.

Between 11 and 37 nets of the write bus (``u_bus``) crossed each channel mouth on Metal3 and
Metal5. Their registers stood in the row of their pins, and 49 bits a side have their pins in
the rows of a channel: their wires ran along the channel to reach the strip, through the
mouths that also carry the SRAM pins' wires. Commit ffddb0b moves those registers over the
height of the nearer SRAM (Write bus, in the floorplan description), and run r22 measures
the probe on it.

Not run: detailed routing to its end, DRC, sign-off and the hand-off on this commit.

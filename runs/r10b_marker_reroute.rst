r10b and r10c: routing again the nets of the last markers
=========================================================

Run r10 ended with two Metal5 spacing markers (M5.b, 0.21 um) after the second repair round. Run r10b repeated r10's repair rounds and sign-off in a copy of r10's clone, on r10's databases up to detailed routing, with the repair rounds of commit 1b36ce5 at 7 threads. That commit routes the nets named in the last route's markers again, with their wires taken out and up to 20 router iterations, up to three times.

Both markers lie at SRAM pin edges. ``u_front.u_flow_ctx.u_sram_3`` is placed flipped at y = 943.40 um, so its pin edge is at 1,062.18 um, and a Metal5 row strap of VDD runs across the die at 1,062.87 to 1,065.27 um, 0.69 um above that edge. ``net27783`` joins the SRAM's ``A_DIN[10]`` to its pin buffer ``place27784``. In r10 it ran on Metal5 along the pin edge and dropped to Metal4 at y = 1,062.60 um, so its Metal5 ended 0.17 um below the strap. The second marker, ``net33332`` against a VSS strap at (1,433.76, 359.71) um, has the same form at the pin edges of ``u_back.u_pending``.

On r10's final database, routing the two nets again this way left no marker (iterations 0 to 6: 86, 61, 61, 12, 10, 10, 0 violations, 4 minutes). In r10b's first round the route left four markers, all of ``net27783`` against the same strap at x = 1,508.5 and 1,517.7 um, and each of the three tries put the net back into the same gap:

::

   eco nets routed again 209
   eco antenna round 0 nets 3
   eco marker nets try 0: net27783
   eco marker nets try 1: net27783
   eco marker nets try 2: net27783
   eco marker nets left 1

The second round began the same way on the same net, and the run was stopped there, so r10b has no sign-off.

On the first round's routed database, an obstruction over each marker's gap, 50 um each way along the strap, and one route of the net took the markers to none (105, 87, 87, 6, 6, 0 violations). The script for this trial was the procedure that commit 104f73b adds to each try of the repair rounds, run on its own.

Run r10c repeated r10b with commit 104f73b. Its first round's first try made the four obstructions and still left the same four markers, at the same places, and so did the second try with eight. The router reads obstructions only in the first route of a session, and the round's own routes had come before them. Commit b34f274 therefore ends each round in a session of its own (``flow/eco_markers.tcl``), which obstructs the gaps named in the round's markers before its only route, routes the marker nets again with up to 20 iterations, repairs antennas and places the fill. On r10c's first-round database, before its antenna repair, that session left no marker after iteration 5 and then repaired three antenna nets. r10c was stopped in its second round and has no sign-off.

Not done: the cause lies in the grid, whose Metal5 row straps are placed by row and not kept clear of the SRAM pin edges. Moving them would change the grid's drop and current density figures, and was left for a later floorplan change.

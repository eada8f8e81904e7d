# Current-FW

Current-FW is a SOME/IP message firewall for the merged ingress of a zonal Ethernet switch. It screens every frame of the switch's eight 1 Gb/s automotive ports before the shared packet buffer commits it, and gives a keep or drop verdict for each frame within 16 clocks of its last beat. Frames pass through on a 64-bit AXI4-Stream. The block tracks TCP connections, parses SOME/IP headers across segments, and checks each message against a policy table, per-client session order and a table of pending requests. It is one flat block, `current_fw`, on IHP SG13G2 at 133 MHz, with twelve 256x64 SRAMs, full scan and a memory BIST reached through its own TAP. The packet buffer's 160-bit write bus crosses it on its own clock.

![Routed block, run r18](runs/layout.png)

The picture shows run r18, release 1.2, coloured by cell density, with the clock wiring and the spare cells highlighted: the twelve SRAMs in two columns of facing pairs, the channels between each pair with their cells along the pin edges, the spine of standard cells between the columns, and the north and south bands.

## Release 1.2

Release 1.2 has the function of release 1.1 and new base layers, made so that the next fix can be made in metal alone. Its RTL is release 1.1's. Its layout is built anew by `make signoff` from the synthesis of that RTL, and the die, the core, the ports, the pins and their order, and the supply pin straps are release 1.1's. The hand-off abstract of run r18 (`current_fw.lef`) is release 1.1's, byte for byte, and `make handoff` and `make handoff-fails` passed on it.

- Spare cells. 94 islands hold 555 spare gates, 1.29 % of the 43,107 logic cells, and 299 tie cells: 17 full islands, one beside the pin edge of each SRAM and 5 where the logic is densest, and 77 small ones placed so that every register lies within 135 um of an island. A full island holds two inverters, a 2-input NAND and NOR, an AND-OR-invert, a multiplexer, an XOR, buffers of two strengths and a reset flip-flop, and a small one an inverter, a NAND, a NOR, a buffer and a flip-flop. Every register lies within 150 um of an island, the worst 137.6 um (`make spare-distance`), and 765.9 um at most from a full island. The cells are named `spare_*`, the gates are dont_touch, and the flops are sinks of the `clk_fw` and `clk_bus` trees and on no scan chain (floorplan notes, Spare cells). The target was 1 % of the logic cells. The registers of the strips, channels and bands lie so far apart that covering them within 150 um takes about 80 small islands, so the stage allows up to 1.3 %.
- Supply straps at the SRAM pin edges. The grid stage finds the pin edges by query, and its Metal5 row straps stay out of the 20 um band along each pin edge, so every row strap stands at least 20 um from a pin edge (release 1.1: 0.69 um at four SRAMs). Each SRAM's own Metal5 straps were to start 7 um from its pin edge. They do on the six upright SRAMs, but pdngen measures the pattern from an SRAM's bottom edge in both orientations, so on the six mirrored SRAMs the last VDD strap, at 117 to 119 um, covers the pin edge by 0.22 um. The strap gap check (`make strap-gaps`) therefore fails on release 1.2 at those six SRAMs, which is an open item. The narrowest gap elsewhere is 7.00 um. No route of the repair rounds left a marker, so their last step made no obstruction in a strap gap.
- Routing margin at the SRAM columns. The global-route stage converged after 26 extra iterations. The probe on the placed database with its tree (`make grt-probe`), with each signal layer's adjustment raised by 0.05, ended with one GCell over on Metal5 after 99 extra iterations, over the west end of `u_front.u_flow_ctx.u_sram_3` at the east column's west edge. This own check fails, and the item is open (State, below).
- The specification's bound for a segment's lookup to see a block counts its second term from the beat that ends the TCP window, as the design plan's pipeline gives (interface specification, TCP, Blocked segments). Release 1.1's text counted 3 cycles from the beat with the flags, which holds only where flags and window end in consecutive beats, as in untagged frames with a 20-byte IPv4 header. The design is unchanged. The model now follows the derived bound, and the tcp run's new case `tcp_lookup_window` checks it over VLAN tags, IPv4 options and idle cycles (760 points, 20 of which fail with the old rule).

Release 1.2 is the design and flow of commit 59fb029. Run r18 is `make signoff THREADS=7` in a fresh clone of commit 214c965 from an empty build folder, given commit 59fb029, which adds a third repair round after routing, once its first sign-off had found one SRAM input 0.058 ns short of setup; the flow went on from the second round's routed database. The commits between them change only documents, run records and the probe script, which writes no database. Its second `make signoff` passed 31 checks and failed only the record check on release 1.1's figures, and `signoff run --record` on the same folder then wrote `runs/signoff.csv` with SIGNOFF PASS (31 checks, record not applicable). `make signoff-release` then passed with the release bars, SIGNOFF PASS with 32 checks, the record among them. Of the own checks, current density, utilization, both workloads' power and drop, the scan flush, the supply pins and the spare distance passed, and the strap gap check and the global-route probe failed (State, below). Setup is +0.050 ns and hold +0.052 ns, against release 1.1's +0.026 ns and +0.053 ns (Targets and results).

The sign-off's `[frozen]` check compares the ports, pins, pin order and outline with release 1.1's, from `signoff/frozen/release_1_1_pins.def`, a DEF of release 1.1's die, rows, pins and SRAMs written from run r15's routed database by `make pins-def` (`scripts/write_pins_def.tcl`). That check refuses a start that holds no cell, so the DEF keeps the SRAMs, and it leaves the supply pins out: a VDD pin strap moved by 1 um in that DEF passed it. The own check `make supply-pins` therefore compares the TopMetal1 supply pin straps of the routed database with those of the DEF, and fails on a strap moved by 1 um (`make supply-pins-fails`).

The flow on this commit is no longer release 1.2's of commit 59fb029: it keeps each SRAM's straps clear of both edges, takes the rails' via stacks out of the channel mouths, places the write-bus registers beside the channels over the SRAMs, balances the bus clock muxes' `tck` inputs and runs four repair rounds, and its layout has not been signed off (State, below). `make signoff` on this commit builds that layout alone. Release 1.0's layout and the functional ECO of release 1.1 are no longer built, and both releases stay buildable from their tags (Rebuilding the releases, below).

## Release 1.1

Release 1.1 corrects one rule of the interface specification and changes nothing else. A TCP segment whose connection entry is blocked, by the verdict of an earlier frame, while the segment is already inside the block is dropped with `TCP_BLOCKED` whatever its lookup gave, or with `CHECKSUM` when its TCP checksum fails (interface specification, TCP, Blocked segments). The RTL change is `eco/release_1_1.patch`. Its layout was release 1.0's routed database with a functional ECO of 27 cells. Release 1.1 is the design and flow of commit 3184359, tagged `v1.1` at commit a64aeda, and run r15 signed it off from a clean clone (SIGNOFF PASS, 32 checks, the record and the release bars included), with setup +0.026 ns and hold +0.053 ns.

## Release 1.0

Release 1.0 is the design and flow of commit 0778611, tagged `v1.0` at commit 8ac5d69. Run r13 signed it off from a clean clone with SIGNOFF PASS in func, mbist and shift at the slow, typical and fast corners, and `signoff run --release` passed on it.

## Targets and results

Each figure names its run (records in `runs/`). The figures are those of release 1.2 from run r18, with release 1.1's from run r15 beside them where they differ.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_fw setup, slow corner, routed | 7.5 ns, slack 0 | +0.050 ns (func and mbist), TNS 0; release 1.1 +0.026 ns | r18 |
| Hold, every mode and corner | 0 | +0.052 ns (shift, fast); release 1.1 +0.053 ns | r18 |
| Release 1.1's outline and pins kept | no change | ports, pins, pin order and outline unchanged (`[frozen]`), the ten TopMetal1 supply pin straps equal (`make supply-pins`) | r18 |
| Clock pin slew, typical | 150 ps | 72.9 ps | r18 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met, every SRAM pin included | r18 |
| DRC (main rules), LVS, routing, antennas | no violation | 0, clean, 0 markers, 0 | r18 |
| Standard cells | about 31,000, at most 62,000 | 43,090 logic cells, 61,619 placed with tree, repair, port buffers, 555 spare gates and 299 of their tie cells (release 1.1: 60,432) | r18 |
| Spare cells | about 1 % of the logic cells, within about 150 um of every register | 94 islands, 555 gates (1.29 %), worst register 137.6 um from an island | r18 |
| Die | 1.4:1 at 50% utilization, at most 3,700,000 um² | 2,270.88 x 1,629.18 um (3,699,672 um²), fixed at the freeze, 50.2% at the floorplan, 59.7% routed | r18 |
| Power at the peak workload | | 106.12 mW (slow corner); msgrate 98.7 mW; release 1.1 104.96 mW | r18 |
| Static IR drop | 2% at 1.25 times peak (1.6% at peak) | 0.245% (2.65 mV), fed from the five trunk straps per rail only; msgrate scaled to the peak's power 0.266%; release 1.1 0.369% | r18 |
| Current density | 70% of DC limits at 1.25 times peak | 0.884 of that bar, Metal1, a 0.26 um element in the lower east policy channel; every other layer under 0.19; release 1.1 0.757 | r18 |
| Verdict latency | 16 clocks | 15 in every bench run | r18 |
| Message rate | 2 clocks a message | 2.000 | r18, bench msgrate |
| Beat rate | 1 clock a beat | 1.000 | r18, bench msgrate |
| Connections admitted of 256 | at least 224 | 242 | r18, bench tcp |
| Coverage | 90% of lines and branches | 99.9% and 99.2% | r18 |
| Mutants | 85% general, 70% control | 90% (27 of 30), 95% (19 of 20) | r18 |

Hold fell by 1.4 ps against release 1.1. The worst hold path of release 1.2 is the shift-mode output `bus_out[18]` from `u_bus.bus_out[18]`, against `tck` at the fast corner, behind one `sg13g2_dlygate4sd3_1`. The flow repairs hold to a margin of 0.05 ns in every round, so in a layout made anew the worst hold endpoint lands a few picoseconds above that margin, and no stage aims higher. The current density rose because the row straps that stood in the pin bands now stand further into the channels, so the rails along the pin edges carry more current to the next via stack.

## State

The RTL was frozen at commit 3ec6673, and the die and core are fixed from its netlist. Two RTL changes have followed: commit 6182310 registers the connection context's tick count limit (run r6), and release 1.1's change of the precedence for a segment blocked while inside the block (commit 2721bcc, `eco/release_1_1.patch`). Release 1.2 changed no RTL.

Closed: the specification, plan and integration notes; the review table with a test or run for every finding; Murphi models of the table pipelines (`make model`); the full RTL, frozen; the reference model and the testbench, whose twelve runs pass on the RTL and on the synthesized and final netlists; coverage and mutants; equivalence, RTL match, structure and crossings of the netlists; the flow from synthesis to GDS with the fitted parasitics; setup and hold in func, mbist and shift at every corner, every transition and load; DRC, LVS, routing, antennas, grid, power and IR; sign-off of releases 1.0 (r12, r13), 1.1 (r14, r15) and 1.2 (r18) with an empty pending list; the hand-off views with a read-back check for each (`make handoff`, `make handoff-fails`). For release 1.2: the spare islands with their distance check; the row straps out of the SRAM pin bands; release 1.1's pins, outline and supply pin straps kept (`[frozen]`, `make supply-pins`); the strap gap check and the global-route probe, each shown failing on a bad input and both failing on release 1.2 (below); the lookup bound derived from the plan, with the model and bench following it; repair rounds after routing (three in r18, four since r22); `net_pins` kept in `flow/eco.tcl` alone, since `flow/func_eco.tcl` is no longer part of the flow.

Open, none of them a sign-off check:

- Release 1.2's signed-off layout is still r18's, which predates the grid, bus and tree changes below. A second layout on the new grid and bus places (r22, commits ffddb0b and b509b57) was not signed off: after four repair rounds its sign-off failed setup by 0.006 ns at the address input `A_ADDR[4]` of `u_front.u_flow_ctx.u_sram_0`, and the clocks check's window for `tck`'s port registers in shift mode, where the write-bus registers were clocked 1.52 ns before the mean against 1.2 ns (run record r22). Commit 20f7864 puts delay cells in front of the bus clock muxes' `tck` inputs after the tree (floorplan notes, Clock tree; on r22's placement they took the bus registers to within 0.06 ns of the mean on the stage's estimate, trial r24) and stops the repair rounds from swapping gate inputs, whose gains the routes undid on that address path in r22. The scan flush check failed on r22 too, since it read the tree builder's copy of the bus clock mux as a clock of its own and listed 19 hops between the two copies' registers as missing a lockup; it now gives a copy its original's root, and passed on r22's netlist. `make signoff` on this commit builds that layout; it has not been built or signed off.
- The strap gap check failed on r18 at the six mirrored SRAMs, where the last VDD strap of each SRAM's own grid covered the pin edge by 0.22 um. Commit f6c28ed ends each SRAM's Metal5 pattern at five pairs of straps, from 7 to 99 um above its bottom edge; on its grid, built on r18's placement, the check passes with 7.00 um at the upright SRAMs and 7.25 um at the mirrored ones, and the drop on r18's layout with that grid is 0.248 % and the worst current density 0.880 of the bar (m1). CI runs the check as a plain check that must pass.
- The global-route probe with raised adjustments overflowed by one GCell on r18 and on r20, the first layout on the new grid, where between 11 and 37 write-bus nets crossed each channel mouth. With the bus registers whose pins lie beside a channel moved over the nearer SRAM's height (commit ffddb0b), the probe on r22's tree database ended without overflow, after 121 extra iterations (run record r22); the margin at the east column's west edge stays small. A layout with the tree change of commit 20f7864 has its own placement and probe result, not yet measured.
- The spare gates come to 1.29 % of the logic cells against about 1 %, since covering the registers of the strips, channels and bands within 150 um takes about 80 small islands. A register lies at most 765.9 um from a full island, the kind with a multiplexer, an XOR and a strong buffer.
- How the next metal-only ECO will keep other nets' wiring is planned (floorplan notes, Metal-only fixes) but not tried: the ECO of release 1.1 changed the wiring of 19 nets it was not given (r14), and holding nets as special wires in the `.odb` session left false markers (e2, e3).
- The setup margin is +0.050 ns at the slow corner, on the flow context's arrival and start offset sums (`arrival_total`, `start_remaining`), 32-bit arithmetic that is mapped as ripple chains (s1).
- Release 1.2's r18 layout was built once from a clean checkout. The r22 layout was built twice from clean clones at 7 threads (r22, r23), with the same `final.def` byte for byte after three repair rounds and after four.
- Weakness: a repair round's count of nets routed again misses the wires that the repair took out itself (0 in rounds 2 to 4 of r22, each of which swapped a gate's inputs), so it is a lower bound; the router's markers and sign-off's routing and LVS checks judge the result.
- Weakness: the new failure cases repeat the shape of the older ones' lines that run a check on a broken copy (`duplicates`).

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what the checks use, then runs `make ci` |
| `make signoff` | The whole flow in `build/signoff_flow`, then `signoff run`, power and drop on `+test=msgrate`, and the own checks (current density, utilization, both workloads' power and drop, scan flush, strap gaps, supply pins, spare distance, global-route probe); `FLOW_DIR=build/NAME` signs off another flow folder |
| `make signoff-record`, `make signoff-release` | `signoff run --record` on the signed-off flow folder, which writes `runs/signoff.csv`, and `signoff run --release` in a folder of its own |
| `make picture` | The routed layout's picture, copied to `runs/layout.png` |
| `make handoff FLOW_DIR=build/NAME` | Hand-off views of a signed-off flow folder: GDS, LEF, netlists, SPEF and Liberty for each corner, SDC for each mode, the power figures behind the grid, each read back by a check |
| `make handoff-fails FLOW_DIR=build/NAME` | Each hand-off check on a damaged copy, passing only when every check fails |
| `make integration-figures FLOW_DIR=build/NAME RUN=NAME` | Writes `doc/integration_figures.rst`, the layout figures of the integration notes, from one run's views and sign-off |
| `make check-bist-compare` | No BIST fail flag is reached from the controller within one clock (in CI) |
| `make ci` | `signoff run` on the lock, the design description and the bench, then the flow through placement with its checks and `signoff run --early` |
| `make place` | Synthesis through detailed placement in `build/flow` |
| `make xcheck` | Four-state reset check in Icarus |
| `make sim`, `make sim-one TEST=tcp` | The testbench on the RTL in Verilator |
| `make model` | The Murphi models (needs Debian's `rumur`; not in CI) |
| `make scan-flush` | Shifts a marker through every scan chain of the placed or final netlist |
| `make gds` | The layout in `build/flow`, from synthesis to `build/flow/final.gds` |
| `make bench-release-1.0` | The tcp run on release 1.0's RTL, which passes only when the run fails, and only on the cases of segments inside the block |
| `make release-patch` | Writes `eco/release_1_1.patch` from the history (`git diff v1.0 -- rtl`) |
| `make pins-def RELEASE_1_1_DB=FILE` | Writes `signoff/frozen/release_1_1_pins.def`, release 1.1's die, rows, pins and SRAMs, from its routed database |
| `make strap-gaps`, `make supply-pins`, `make spare-distance`, `make grt-probe` | The own checks of release 1.2 on the sign-off's flow folder, each with a `-fails` target that passes only when the check fails on a broken copy |

### Rebuilding the releases

Release 1.2, from a clean checkout of this commit:

```
make signoff THREADS=7
make signoff-release THREADS=7
make handoff handoff-fails FLOW_DIR=build/signoff_flow THREADS=7
make integration-figures FLOW_DIR=build/signoff_flow RUN=NAME
```

`make signoff` synthesizes the RTL, builds the layout with the spare islands and the four repair rounds, streams the GDS and signs off the result, with `[frozen]` reading the committed DEF of release 1.1's pins. It needs no history, no tag and no earlier build folder. In run r18 the flow took about 2 h 25 min to GDS at 7 threads, beside other runs of 7 threads, of which the third repair round, the final stage and the stream took 13 min.

Release 1.1, from a clean checkout of the tag `v1.1` (commit a64aeda, whose design and flow are those of commit 3184359), with the same four lines. There `make signoff` first builds release 1.0's layout in `build/signoff_flow/base` from a copy of `rtl/` with `eco/release_1_1.patch` taken out again, then runs the functional ECO on it. Run r15 took 2 h 20 min to GDS at 7 threads.

Release 1.0, from a clean checkout of the tag `v1.0` (commit 8ac5d69, whose design and flow are those of commit 0778611), with the same four lines. Run r13 took 1 h 55 min to GDS at 7 threads.

Each release gave the same routed DEF in two runs at 7 threads (r12 and r13, r14 and r15). Release 1.2 was built once from a clean checkout (r18). Other thread counts were not tried, and the placer's and router's results can depend on the count.

## Documents

- `doc/interface.rst`: the interface specification, everything seen at the ports and registers
- `doc/plan.rst`: the design plan, with the pipeline and the verdict latency
- `doc/floorplan.rst`: floorplan and power grid
- `doc/integration.rst`: what the chip must do around the block
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan
- `doc/model_checking.rst`: the Murphi models and what they settled
- `runs/runs.rst`: the run table and records

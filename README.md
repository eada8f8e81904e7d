# Current-FW

Current-FW is a SOME/IP message firewall for the merged ingress of a zonal Ethernet switch. It screens every frame of the switch's eight 1 Gb/s automotive ports before the shared packet buffer commits it, and gives a keep or drop verdict for each frame within 16 clocks of its last beat. Frames pass through on a 64-bit AXI4-Stream. The block tracks TCP connections, parses SOME/IP headers across segments, and checks each message against a policy table, per-client session order and a table of pending requests. It is one flat block, `current_fw`, on IHP SG13G2 at 133 MHz, with twelve 256x64 SRAMs, full scan and a memory BIST reached through its own TAP. The packet buffer's 160-bit write bus crosses it on its own clock.

![Routed block, run r6](runs/layout.png)

The picture shows run r6, coloured by cell density, with the clock wiring: the twelve SRAMs in two columns of facing pairs, the channels between each pair with their cells along the pin edges, the spine of standard cells between the columns, and the north and south bands.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made from. Run r6 is `make signoff` in a fresh clone of commit 0726e5a (RTL 3ec6673, frozen), with the repair after routing of commit 70ebac2; its layout is at GDS and has a complete sign-off report in func, mbist and shift at the slow, typical and fast corners. It is not signed off. `make signoff` on r6 ended FAIL on setup, on pending rows of r2 that r6 no longer needed (clock-pin transition, shift hold) and on its record, whose figures had moved from r2's. With the pending list rewritten for r6, `make signoff-record` ended SIGNOFF OPEN (27 checks pass; setup and one buffer output's load open) and wrote `runs/signoff.csv`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| clk_fw setup, slow corner, routed | 7.5 ns, slack 0 | -0.701 ns, 517 of 15,453 endpoints, TNS -169.8 ns (the flow context's age and expiry flags, the statistics adders) | r6, 0726e5a / 70ebac2 |
| Hold, every mode and corner | 0 | +0.047 ns (shift, typical) | r6 |
| Clock pin slew, typical | 150 ps | 67.8 ps | r6 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | one buffer output at 300.2 fF against 300; every SRAM output within 64 fF | r6 |
| DRC (main rules), LVS, routing, antennas | no violation | 0, clean, 0 markers, 0 | r6 |
| Standard cells | about 31,000, at most 62,000 | 43,073 logic cells, 60,296 placed with tree, repair and port buffers | r6 |
| Die | 1.4:1 at 50% utilization, at most 3,700,000 um² | 2,270.88 x 1,629.18 um (3,699,672 um²), fixed at the freeze, 50.2% at the floorplan, 59.4% routed | r6 |
| Power at the peak workload | | 105.2 mW (slow corner); msgrate 97.9 mW | r6 |
| Static IR drop | 2% at 1.25 times peak (1.6% at peak) | 0.31% (3.40 mV), fed from the five trunk straps per rail only; msgrate scaled to the peak's power 0.33% | r6 |
| Current density | 70% of DC limits at 1.25 times peak | 0.974 of that bar, Metal1, a 0.26 um element in the east column's span; every other layer under 0.18 | r6 |
| Verdict latency | 16 clocks | 15 in every bench run | r6 (bench 037b2e5) |
| Message rate | 2 clocks a message | 2.000 | r6, bench msgrate |
| Beat rate | 1 clock a beat | 1.000 | r6, bench msgrate |
| Connections admitted of 256 | at least 224 | 242 | r6, bench tcp |
| Coverage | 90% of lines and branches | 99.9% and 99.4% | r6 |
| Mutants | 85% general, 70% control | 90% (27 of 30), 95% (19 of 20) | r6 |

## State

The RTL is frozen at commit 3ec6673, and the die and core are fixed from its netlist. One RTL change has followed, with its reason from r6's report: commit 6182310 registers the connection context's tick count limit. Run p6 built that commit in the working tree through sign-off: setup -0.365 ns on six endpoints (TNS -1.23 ns) against r6's -0.701 ns on 517, hold +0.043 ns, clock pins 60.4 ps, power 104.7 mW, drop 0.37 %, DRC, LVS and routing clean, 27 checks passed; one SRAM data input's transition failed (0.715 ns against 0.595). Its own checks passed, current density at 0.728 of its bar. The pending list holds p6's misses, the design's at the head of the repository (run record p6).

Closed: the specification, plan and integration notes; the review table with a test or run for every finding, the out-of-window SYN (S3) included; Murphi models of the table pipelines (`make model`); the full RTL, frozen; the reference model and the testbench, whose twelve runs pass on the RTL and on r6's synthesized and final netlists; coverage and mutants; equivalence, RTL match, structure and crossings of r6's netlists; the flow from synthesis to GDS with the fitted parasitics, hold repaired in every mode, the clock-pin transition and SRAM output loads met; DRC, LVS, routing, antennas, grid, power and IR of r6; the own sign-off checks of r6 (current density, utilization, both workloads' power and drop, scan flush through all eight chains), each shown failing on a bad input; the hand-off views with a read-back check for each (`make handoff`, `make handoff-fails`), built and read back for r6, and the integration notes' layout figures from r6.

Changed since r2, each with its reason in its commit and run record: the BIST expected word registered beside each SRAM (`make check-bist-compare`), the SYN rule (S3), the starved-sweep rule, the fixed outline, parasitics fitted to sign-off's extraction (c1), the grid's Metal5 straps across the rows and the trunk straps as the only supply pins (g2), leaf buffers for registers on long clock branches, buffers at far SRAM outputs, ports buffered at placement with a rule that counts only logic cells, clock gates balanced in the tree stage, hold repaired in func, mbist and shift after routing, and the repair stage's figures from public report commands.

Open:

- Setup: -0.701 ns on 517 endpoints in r6. The failing paths are gate chains (the tick's compare and its broadcast to the 512 age flags, the statistics adders, 32-bit sums in the flow context), which the repair after routing, sizing only, moved by 0.1 ns. Commit 6182310 removes the first two in run p6, which leaves seven endpoints at -0.42 ns: pending-table write enables and flow-context sums behind weak gates that the kit cannot size up (run records r6, p6).
- Electrical: one buffer output at 300.2 fF against 300 in r6; in p6 every load is met, and one SRAM data input misses its transition (0.715 ns against 0.595), since the SRAM inputs get no buffer at the pin.
- Current density: 0.974 of its bar in r6 at a 0.26 um Metal1 element, so without margin, though the channel spots of r2 fell to 0.54 on r2's placement (g2).
- The flow's estimate after global route is now 0.38 ns pessimistic on the worst endpoint, against 1.8 ns optimistic in r2 (c1, r6).
- A segment inside the block when its connection is blocked and dropped for another reason (``TCP_AHEAD``): the design gives that reason, the model ``TCP_BLOCKED``; the specification's TCP and Reasons sections read differently there, and no bench case meets it.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what the checks use, then runs `make ci` |
| `make signoff` | The whole flow in `build/signoff_flow`, then `signoff run`, power and drop on `+test=msgrate`, and the own checks (current density, utilization, both workloads' power and drop, scan flush); `FLOW_DIR=build/NAME` signs off another flow folder |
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
| `make gds` | The flow through detailed routing and the repair after it to `build/flow/final.gds` |

## Documents

- `doc/interface.rst`: the interface specification, everything seen at the ports and registers
- `doc/plan.rst`: the design plan, with the pipeline and the verdict latency
- `doc/floorplan.rst`: floorplan and power grid
- `doc/integration.rst`: what the chip must do around the block
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan
- `doc/model_checking.rst`: the Murphi models and what they settled
- `runs/runs.rst`: the run table and records

# Current-FW

Current-FW is a SOME/IP message firewall for the merged ingress of a zonal Ethernet switch. It screens every frame of the switch's eight 1 Gb/s automotive ports before the shared packet buffer commits it, and gives a keep or drop verdict for each frame within 16 clocks of its last beat. Frames pass through on a 64-bit AXI4-Stream. The block tracks TCP connections, parses SOME/IP headers across segments, and checks each message against a policy table, per-client session order and a table of pending requests. It is one flat block, `current_fw`, on IHP SG13G2 at 133 MHz, with twelve 256x64 SRAMs, full scan and a memory BIST reached through its own TAP. The packet buffer's 160-bit write bus crosses it on its own clock.

![Routed block, run r2](runs/layout.png)

The picture shows run r2, coloured by cell density, with the clock wiring: the twelve SRAMs in two columns of facing pairs, the channels between each pair with their cells along the pin edges, the spine of standard cells between the columns, and the north and south bands.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made from. The layout is at GDS and has a complete sign-off report in all three modes (func, mbist, shift) at the slow, typical and fast corners. It is not signed off: `signoff run` ends OPEN, with every miss below listed in `signoff/pending`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| clk_fw setup, slow corner, routed | 7.5 ns, slack 0 | -0.330 ns, 16 BIST compare endpoints, TNS -1.11 ns | r2, RTL 82ee3cb, flow 956134d |
| Hold, every mode and corner | 0 | -0.010 ns, one endpoint in shift at the fast corner; func +0.067 ns | r2 |
| Clock pin slew, typical | 150 ps | 291.6 ps at one register, the other 6,704 pins within | r2 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | one SRAM output at 64.87 fF against 64 | r2 |
| DRC (main rules), LVS, routing, antennas | no violation | 0, clean, 0 markers, 0 | r2 |
| Standard cells | about 31,000, at most 62,000 | 42,458 logic cells (54,650 synthesized with buffers, 59,081 placed with tree, repair and port buffers) | r2 |
| Die | 1.4:1 at 50% utilization | 2,263.20 x 1,629.18 um (3.69 mm2), 50.0% at the floorplan, 58.6% routed | r2 |
| Power at the peak workload | | 104.0 mW (slow corner); msgrate 96.9 mW | r2 |
| Static IR drop | 2% at 1.25 times peak (1.6% at peak) | 0.30% (3.27 mV); msgrate scaled to the peak's power 0.33% | r2 |
| Current density | 70% of DC limits at 1.25 times peak | 0.94 of that bar, Metal1 at a cell pin in a channel; every other layer under 0.1 | r2 |
| Verdict latency | 16 clocks | 15 in every bench run | bench, e283d55 |
| Message rate | 2 clocks a message | 2.000 | bench msgrate, e283d55 |
| Beat rate | 1 clock a beat | 1.000 | bench msgrate, e283d55 |
| Connections admitted of 256 | at least 224 | 242 | bench tcp, e283d55 |
| Coverage | 90% of lines and branches | 99.9% and 99.3% | r2 |
| Mutants | 85% general, 70% control | 90% (27 of 30), 95% (19 of 20) | r2 |

## State

The RTL is frozen at commit 3ec6673, and the die and core are fixed from its netlist (2,270.88 x 1,629.18 um, 3,699,634 um²). The targets table above is still that of run r2 (RTL 82ee3cb), the last layout with a complete sign-off report. Run r4 (commit 037b2e5 and later, `make signoff` in a clean clone) builds the frozen RTL with the changed flow. Its figures replace r2's once it ends.

Closed: the specification, plan and integration notes; the review table with a test or run for every finding, the out-of-window SYN (S3) included; Murphi models of the table pipelines (`make model`); the full RTL, frozen; the reference model and the testbench, whose twelve runs pass on the RTL; coverage and mutants on the frozen RTL with the thirteen-run bench before the sweep case moved into the udp run (lines 99.9 %, branches 99.4 %, mutants 27 of 30 and 19 of 20, the same four survivors as before); equivalence, RTL match, structure and crossings of r2's final netlist; the flow from synthesis to GDS with two repair rounds after routing; DRC, LVS, routing, antennas, grid, power and IR of r2; the own sign-off checks (current density, utilization, both workloads' power and drop, scan flush through all eight chains), each shown failing on a bad input; the hand-off views (`make handoff`).

Changed since r2, each with its reason in its commit and run record:

- RTL: the BIST expected word is registered beside each SRAM (r2's 16 compare paths at -0.330 ns); a SYN never replaces a live connection entry (S3); a starved sweep pass makes the entries it has not reached count as expired, so a 7-bit stamp cannot wrap back to life. A new check, `make check-bist-compare` (in CI), holds the compare paths local and fails on r2's netlist.
- Flow: wire and via parasitics fitted to sign-off's extraction (run record c1: the platform's values left the estimate after global route 1.8 ns optimistic); setup margins set from that comparison; clock gates balanced in the tree stage; a leaf buffer for registers on long clock branch nets (r2's 292 ps clock pin); a buffer at each SRAM output whose load is far (r2's 64.87 fF); ports buffered at placement with a rule that counts only logic cells (r2 buffered 537 where 17 needed it); hold repaired in func, mbist and shift after routing; the repair stage reads its figures with public report commands.

Open:

- The figures of r4, among them setup, hold, clock-pin slew and SRAM output load, and whether the repair after routing only cleans up.
- Current density had 0.94 of its bar in r2 (Metal1 at a cell pin in a channel); the grid is not yet strengthened there.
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

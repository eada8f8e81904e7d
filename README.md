# Current-FW

Current-FW is a SOME/IP message firewall for the merged ingress of a zonal Ethernet switch. It screens every frame of the switch's eight 1 Gb/s automotive ports before the shared packet buffer commits it, and gives a keep or drop verdict for each frame within 16 clocks of its last beat. Frames pass through on a 64-bit AXI4-Stream. The block tracks TCP connections, parses SOME/IP headers across segments, and checks each message against a policy table, per-client session order and a table of pending requests. It is one flat block, `current_fw`, on IHP SG13G2 at 133 MHz, with twelve 256x64 SRAMs, full scan and a memory BIST reached through its own TAP. The packet buffer's 160-bit write bus crosses it on its own clock.

![Routed block, run r8](runs/layout.png)

The picture shows run r8, coloured by cell density, with the clock wiring: the twelve SRAMs in two columns of facing pairs, the channels between each pair with their cells along the pin edges, the spine of standard cells between the columns, and the north and south bands.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made from. Run r8 is `make signoff THREADS=7` in a fresh clone of commit 4ed908e (RTL 6182310: the RTL frozen at 3ec6673 with the tick's last count registered), with the repair after routing of commit 031f0e8 taken in before that stage. Its layout is at GDS with a complete sign-off report in func, mbist and shift at the slow, typical and fast corners. It is not signed off: `make signoff-record` with r8's pending list ended SIGNOFF OPEN, 28 checks passed and one buffer output's capacitance open.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| clk_fw setup, slow corner, routed | 7.5 ns, slack 0 | +0.056 ns (func and mbist), TNS 0 | r8, 4ed908e / 031f0e8 |
| Hold, every mode and corner | 0 | +0.049 ns (shift, fast) | r8 |
| Clock pin slew, typical | 150 ps | 59.9 ps | r8 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | one `sg13g2_buf_1` output at 300.01 fF against 300 (slow corner); every SRAM input and output within its limits | r8 |
| DRC (main rules), LVS, routing, antennas | no violation | 0, clean, 0 markers, 0 | r8 |
| Standard cells | about 31,000, at most 62,000 | 43,079 logic cells, 60,391 placed with tree, repair and port buffers | r8 |
| Die | 1.4:1 at 50% utilization, at most 3,700,000 um² | 2,270.88 x 1,629.18 um (3,699,672 um²), fixed at the freeze, 50.2% at the floorplan, 59.1% routed | r8 |
| Power at the peak workload | | 104.8 mW (slow corner); msgrate 97.6 mW | r8 |
| Static IR drop | 2% at 1.25 times peak (1.6% at peak) | 0.37% (3.96 mV), fed from the five trunk straps per rail only; msgrate scaled to the peak's power 0.40% | r8 |
| Current density | 70% of DC limits at 1.25 times peak | 0.743 of that bar, Metal1, a 0.26 um element; every other layer under 0.17 | r8 |
| Verdict latency | 16 clocks | 15 in every bench run | r8 |
| Message rate | 2 clocks a message | 2.000 | r8, bench msgrate |
| Beat rate | 1 clock a beat | 1.000 | r8, bench msgrate |
| Connections admitted of 256 | at least 224 | 242 | r8, bench tcp |
| Coverage | 90% of lines and branches | 99.9% and 99.2% | r8 |
| Mutants | 85% general, 70% control | 90% (27 of 30), 95% (19 of 20); r8 had 87% (26 of 30) before the bench's age-step case was aimed again | `signoff run --only mutants` at 5fe5d6d's bench and cd48e49's RTL |

## State

The RTL is frozen at commit 3ec6673, and the die and core are fixed from its netlist. One RTL change has followed, with its reason from run r6's report: commit 6182310 registers the connection context's tick count limit. Since then only the flow has changed. Run r8 meets setup and hold in every mode and corner, with registers that stay short of setup after the tree and after routing given later clocks (useful skew, run record r8). Its one miss is a buffer output at 300.01 fF against 300. Commit 828546b keeps 5 % below the capacitance limits in the repair at placement, and run r10 built it through sign-off: every load and transition met, setup +0.026 ns and hold +0.053 ns in every mode and corner, but two Metal5 spacing markers (M5.b) beside SRAM supply straps, left by the last repair round's detailed route, (run record r10). Its own checks passed (current density 0.757 of its bar, utilization 59.11 %, both workloads' drop, scan flush). The head of the repository builds r10's flow, so the pending list holds r10's two markers and `runs/signoff.csv` holds r10's figures (`make signoff-record`, SIGNOFF OPEN, 27 checks passed).

Closed: the specification, plan and integration notes; the review table with a test or run for every finding, the out-of-window SYN (S3) included; Murphi models of the table pipelines (`make model`); the full RTL, frozen; the reference model and the testbench, whose twelve runs pass on the RTL and on r8's synthesized and final netlists; coverage and mutants; equivalence, RTL match, structure and crossings of r8's netlists; the flow from synthesis to GDS with the fitted parasitics; setup and hold in func, mbist and shift at every corner, the clock-pin transition and every SRAM pin's limits (r8); DRC, LVS, routing, antennas, grid, power and IR of r8; the own sign-off checks of r8 (current density, utilization, both workloads' power and drop, scan flush through all eight chains), each shown failing on a bad input; the hand-off views with a read-back check for each (`make handoff`, `make handoff-fails`), built and read back for r8, and the integration notes' layout figures from r8.

Changed since r6, each with its reason in its commit and run record: the tick's last count registered (p6), clock gates balanced to 0.1 ns in the tree stage, buffers at SRAM inputs whose driver stands over 400 um away, later clocks for registers short of setup after the tree and in each repair round after routing, registers at ports left on the tree's clock, an overflow of a repair round's incremental route handed to the detailed router (r7), and the bench's age-step case aimed at the tick's new end, which r8's mutant check had shown by a survivor. Synthesis settings that would keep the flow context's subtraction a prefix adder were tried and not taken, since each costs 12 to 24 % of cell area (s1).

Open:

- Electrical: `place31233/X`, an `sg13g2_buf_1`, drives 300.01 fF against its 300 in r8, on a net that no repair after routing changed because the flow's own figure for it stayed within the limit. Run r6 had one buffer output at 300.2 fF. With the 5 % margin at placement of commit 828546b, r10 met every load.
- Routing and DRC: r10's last repair round left two Metal5 spacing markers between signal nets and SRAM supply straps (M5.b). The rounds route again the nets named in the previous route's markers, but nothing follows the last round. r8 routed clean.
- Release 1.0 waits on a run that signs off.
- Run r7 stopped at global route, where the incremental route after that stage's repair overflowed; r8 passed the same step. The stage still stops on overflow, so the routing capacity at the SRAM column edges has little margin.
- The flow context's start offset (a 32-bit subtraction) is mapped as a ripple chain, since yosys's own ABC pass rewrites its prefix adder without regard to levels (s1). r8 meets it by a later clock of 0.1 to 0.3 ns at its registers.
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

# Current-FW

Current-FW is a SOME/IP message firewall for the merged ingress of a zonal Ethernet switch. It screens every frame of the switch's eight 1 Gb/s automotive ports before the shared packet buffer commits it, and gives a keep or drop verdict for each frame within 16 clocks of its last beat. Frames pass through on a 64-bit AXI4-Stream. The block tracks TCP connections, parses SOME/IP headers across segments, and checks each message against a policy table, per-client session order and a table of pending requests. It is one flat block, `current_fw`, on IHP SG13G2 at 133 MHz, with twelve 256x64 SRAMs, full scan and a memory BIST reached through its own TAP. The packet buffer's 160-bit write bus crosses it on its own clock.

![Placed and routed block, run f1](runs/layout.png)

The picture shows run f1, coloured by cell density: the twelve SRAMs in two columns of facing pairs, the spine of standard cells between them, and the north and south bands.

## Targets and results

Each figure names its run (records in `runs/`) and the commit the run was made from. The design is not signed off: `signoff run` has not been run in full, and the items below that miss are open.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| clk_fw setup, slow corner, routed | 7.5 ns, slack 0 | -2.476 ns (177 endpoints), sign-off extraction, older RTL | f1, a1e7354 |
| clk_fw setup, slow corner, placed | within 5% of the period (-0.375 ns) | +0.06 ns after placement repair, ideal clocks | p3, 268e122 RTL with the constraints of e17f030 |
| Hold, routed | 0 | -0.71 ns (slow), -0.29 ns (fast) | f1, a1e7354 |
| Standard cells | about 31,000, at most 62,000 | 42,510 without buffers (54,975 with them); 35,346 at the first synthesis | p3, 268e122; p1, c8fd5b4 |
| Die | 1.4:1 at 50% utilization | 2,263.68 x 1,632.96 um, 49.9% | p3, 268e122 |
| Verdict latency | 16 clocks | 15 in every bench run | bench, 268e122 |
| Message rate | 2 clocks a message | 2.000 | bench msgrate, 268e122 |
| Beat rate | 1 clock a beat | 1.000 | bench msgrate, 268e122 |
| Connections admitted of 256 | at least 224 | 242 | bench tcp, 268e122 |
| Routing | no violation | 2 Metal5 shorts, 20 antenna nets | f1, a1e7354 |
| Static IR drop | 2% at 1.25 times peak | not run | |
| Current density | 70% of DC limits at 1.25 times peak | not run | |

## State

Closed: the specification, plan and integration notes; the review table with a test or run for every finding; Murphi models of the table pipelines (`make model`); the full RTL; the reference model and the testbench, whose twelve runs all pass on the RTL; coverage (99.9% of lines, 99.3% of branches) and mutants (27 of 30 general, 19 of 20 control, the four survivors unobservable at the ports, each with its reason in `doc/verification.rst`); the bench on the synthesized and placed netlists (gatesim, 24 of 24, `+test=mbist` among them); equivalence, RTL match, structure and crossings on the placed database; the flow from synthesis through a repair stage after routing to GDS; the own sign-off checks (`make signoff`) and the hand-off views (`make handoff`), each shown failing on a bad input.

Open, each listed in `signoff/pending` or below:

- The first full pass of this RTL (`make signoff` in `build/signoff_flow`) is in detailed routing. Its global route had no overflow after lowering the router's held-back shares and keeping spine logic out of the SRAM channels (run record g1). Setup at global route was -0.70 ns, mostly the statistics counters, whose gated clocks arrive 0.9 ns early; the repair stage after routing delays those gates.
- Routed figures in the table below are still those of run f1 on an older RTL.
- Back-end stamp wrap: session and pending entries can look live again if records fill every even slot for 128 ticks and starve the sweep.
- An out-of-window SYN replaces a connection's entry (second review, S3).

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what the checks use, then runs `make ci` |
| `make signoff` | The whole flow in `build/signoff_flow`, then `signoff run`, power and drop on `+test=msgrate`, and the own checks (current density, utilization, both workloads' power and drop, scan flush); `FLOW_DIR=build/NAME` signs off another flow folder |
| `make handoff FLOW_DIR=build/NAME` | Hand-off views of a routed flow folder: GDS, LEF, netlists, SPEF and Liberty for each corner, SDC for each mode, peak power |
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

# current_fw: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 31,000 standard cells
cells = 62000

[limits]
# 2% per rail at 1.25 times the peak workload's power
ir_drop_pct = 1.6

[routing]
# TopMetal2 is the chip's
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
mode = "func"
corner = "slow_1p08V_125C"
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[timing]
# crossings and asynchronous inputs, one clk_fw period
max_delay_ns = 7.5

# clocks
[[timing.clock]]
name = ["clk_fw"]
modes = ["func", "mbist", "shift"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_bus"]
modes = ["func", "mbist", "shift"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# ingress stream, from the MAC aggregator
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

# egress stream and verdict, to the packet buffer
[[timing.port]]
name = ["m_axis_*", "verdict_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.4]

# packet buffer write bus
[[timing.port]]
name = ["bus_in*", "bus_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# test access, in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo*", "test_mode", "scan_*"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan shift and capture, every other port on tck
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and verdict latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_verdict_clocks"
max = 16

[[goal]]
figure = "bench_clocks_per_message"
max = 2.0

[[goal]]
figure = "bench_clocks_per_beat"
max = 1.0

# outline at RTL freeze, 1.4:1 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3700000

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the estimate of 105,000 cells at four CPGs per stage
cells = 210000

[limits]
# the block's share of the 3% static drop on each rail; the chip's grid and package take the rest
ir_drop_pct = 1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.5

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.510
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# sample stream from the carrier combiner, which abuts the west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

# sample stream to the predistortion block across the east channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 50

# measurement window strobe from the timing unit
[[timing.port]]
name = "win_strobe"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# control port, against clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock inputs from the chip's clock distribution
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_8"

# tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: one sample per clock
[[goal]]
figure = "bench_throughput_pct"
min = 100

# latency from input port register to output port register
[[goal]]
figure = "bench_max_latency_cycles"
max = 300

# the same latency in every run and configuration
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline frozen at RTL freeze: die 2840.64 x 1375.92 um, from 63% starting utilization at about 2:1
[[goal]]
figure = "die_area_um2"
min = 3908000
max = 3909000

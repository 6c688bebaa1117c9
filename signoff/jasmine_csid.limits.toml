# jasmine_csid: the specification's limits for the one flat level

kind = "block"
kit = "asap7"

# planned cells: trial synthesis at four lanes gave about 92,000 against the
# first estimate of 50,000; sign-off's size check allows 1.5 times this setting
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x34 = 3.5
fakeram7_64x28 = 1.2

# clocks: the first entry that matches a clock and mode binds

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ports: the first entry that matches a port and mode binds

[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["vec_*", "dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: one vector every 240/LANES cycles
[[goal]]
figure = "vector_lane_cycles"
value = "bench_vector_cycles * bench_lanes"
max = 240.0

# descriptor within 7 cycles of the last part-1 beat, without backpressure
[[goal]]
figure = "bench_max_descriptor_latency"
max = 7.0

# outline at RTL freeze: 262.44 x 131.22 um, 2:1 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 34440.0

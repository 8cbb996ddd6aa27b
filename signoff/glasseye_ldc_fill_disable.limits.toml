kind = "block"
kit = "ihp-sg13g2"
cells = 56200                          # twice the corrected estimate of 28,100

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.70                    # crossings bounded by one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = ["depth_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["point_*", "rect_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_point_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 2630000                          # outline from 53% utilization at RTL freeze

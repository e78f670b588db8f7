# Gatun-RECT top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the top's own 15,000 planned cells; the lanes count at their own level
cells = 30000

[limits]
# 3% per core rail in all, 2% of it at the top and 1% in the lane; VDDA 2%
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# Longest bound on a crossing or an asynchronous input: one core period
max_delay_ns = 8.695

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["cam_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# South edge: ground points in, pixels out
[[timing.port]]
name = ["gp_*", "pix_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.35]

# North edge: pose stream
[[timing.port]]
name = ["pose_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.35]

# North edge: register ring, 40% of the ring period
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Test ports outside shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighbors' drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput of the workload run: one pixel per five core cycles
[[goal]]
figure = "bench_cycles_per_pixel"
max = 5.0

# Outline of the strip that lanes at 52% utilization give, from the frozen RTL:
# 6,684.96 x 1,602.72 um (4.17:1)
[[goal]]
figure = "die_area_um2"
max = 10714200

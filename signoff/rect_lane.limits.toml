# Gatun-RECT lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the lane's 17,000 planned cells
cells = 34000

[limits]
# The lane's 1% share of the 3% per core rail
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on the asynchronous reset input: one core period
max_delay_ns = 8.695

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline of the lane at 52% utilization, from the placed lane of the frozen RTL:
# 2,030.40 x 760 um
[[goal]]
figure = "die_area_um2"
max = 1543200

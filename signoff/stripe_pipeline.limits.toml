# stripe_pipeline: sign-off limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size ceiling: twice the 26,000-instance estimate of one partition
cells = 52000

[limits]
# The 2% static drop per rail is shared: 1% in the top grid, 1% inside a partition
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Main clock, 150 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.2]

# Scan shift, 50 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.2]

# Outline at the 68% utilization of the partition's core
[[goal]]
figure = "die_area_um2"
max    = 645000

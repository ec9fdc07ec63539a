# lbp_top: sign-off limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size ceiling: twice the 28,000-instance estimate of the top's own logic
cells = 56000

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

# West inputs 2.7 ns, east outputs 3.0 ns; the ready signals take the same budgets
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.1, 2.7]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Shift mode keeps the same shares of its period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.5, 40.5]
output_pct = [0.0, 45.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Sustained mixed-width workload, all four ports
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 3.8

# Newest pixel in to filtered pixel out, without contention
[[goal]]
figure = "bench_latency_cycles"
max    = 14

# Outline at the 62% utilization of the top's free area: banks with their
# halos, four partitions, channels and margins, and the top's cells at 62%
[[goal]]
figure = "die_area_um2"
max    = 5500000

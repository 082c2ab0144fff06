# Sign-off limits of the crosstalk estimator block, from the specification,
# for its 150 MHz grade. The lines are the locked limits of release 1.x, with
# only the two functional periods changed: core_clk 6.667 ns (150 MHz) and
# axi_clk 13.333 ns (75 MHz).

kind = "block"
kit  = "ihp-sg13g2"

# Planned size ceiling: twice the estimate of 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets in functional mode, from the mean clock arrival
[[timing.port]]
name      = "west_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]

[[timing.port]]
name      = "east_*"
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name      = "irq_done"
modes     = ["func"]
output_ns = [0.0, 7.3]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

# Sustained throughput
[[goal]]
figure = "bench_path_cycles"
max    = 2100

# Outline fixed at RTL freeze: 2,284.00 x 1,142.00 um, 2:1 with the long side
# east-west, from the routed area of the first full pass at 53% utilization
[[goal]]
figure = "die_area_um2"
min    = 2582000
max    = 2608328

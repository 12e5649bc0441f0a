# Shared search-window cache, port partition: the specification's limits

kind = "block"
kit  = "asap7"

# Twice the partition's own estimate of 22,000 cells
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Functional clocks
[[timing.clock]]
name           = "clk_swc"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift: one test clock on every clock pin
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: the routed standard cells (2,002 um2) fill 62% of
# the core, with the present core-to-die margin
[[goal]]
figure = "die_area_um2"
max    = 3485

# Shared search-window cache, top level: the specification's limits

kind = "block"
kit  = "asap7"

# Twice the top's own estimate of 17,000 cells
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64     = 1.5
macro_mw.fakeregfile_64x64  = 0.8

# Functional clocks
[[timing.clock]]
name           = "clk_swc"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_core*"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = "clk_noc"
modes          = ["func"]
period_ns      = 1.876
uncertainty_ns = [0.010, 0.0563]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

# Scan shift: one test clock on every clock pin
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Core ports, each on its core's clock (clock source ports are not budgets)
[[timing.port]]
name      = "c*_*"
modes     = ["func"]
input_ns  = [0.050, 0.800]
output_ns = [-0.050, 0.800]

# AXI4 read master
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.100, 1.000]
output_ns = [-0.100, 1.000]

# AHB-Lite registers
[[timing.port]]
name      = "h*"
modes     = ["func"]
input_ns  = [0.300, 2.500]
output_ns = [-0.300, 2.500]

# Sustained and peak read rate of the workload
[[goal]]
figure = "bench_port_reads_per_kcycle"
min    = 7000

[[goal]]
figure = "bench_peak_port_reads"
min    = 8

# Outline at RTL freeze: two rows of four partitions, two rows of eight bank
# tiles, the crossbar channel and the west and east columns
[[goal]]
figure = "die_area_um2"
max    = 89950

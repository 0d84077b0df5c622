# Glassfish-FT sign-off limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
# 3% at 1.2 times the virus power, taken at the virus power itself
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "FF"
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 0.84

# Functional and memory BIST clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.84
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 1.68
uncertainty_ns = [0.01, 0.05]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.05]

# Test access clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.01, 0.025]

# Lookup link, west
[[timing.port]]
name = "lookup_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Result link, east
[[timing.port]]
name = "result_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Pass-through bus, north in and south out, distant neighbours
[[timing.port]]
name = "pass_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, on the divided clock
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Test access port
[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_tdo_en"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained lookup rate of the workload run
[[goal]]
figure = "bench_lookup_mpps"
min = 595.0

# Result latency without contention
[[goal]]
figure = "bench_latency_cycles"
max = 22

# Outline from 53% utilization at RTL freeze, width 1.2 times height
[[goal]]
figure = "die_area_um2"
max = 87364

# Glassfish-FT sign-off configuration

include = ["signoff/glassfish_ft.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4.0

[files]
synth = "build/flow/results/asap7/glassfish_ft/base/1_2_yosys.v"
odb = "build/flow/results/asap7/glassfish_ft/base/6_final.odb"
gds = "build/flow/results/asap7/glassfish_ft/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan chains, 10% of the shifting clock's period on either side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and static test controls
[[timing.port]]
name = ["clk", "axi_aclk", "jtag_tck", "rst_n", "axi_aresetn", "jtag_trst_n", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "lookup_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pass_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Power-virus window of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Macros with own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan chains added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are inserted after synthesis"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn", "jtag_trst_n"]
reason = "asynchronous resets, released through two-stage synchronizers in each domain"

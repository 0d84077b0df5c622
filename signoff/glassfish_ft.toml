# Glassfish-FT sign-off configuration

include = ["signoff/glassfish_ft.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4.0

# The AXI clock is the core clock divided by two, with aligned rising edges
related_clocks = [["axi_clk", "core_clk"]]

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

# TAP reset
# TRST resets the TAP's registers directly, as IEEE 1149.1 asks, with no
# synchronizer. TMS is held high while TRST is released, so the controller
# stays in Test-Logic-Reset whichever TCK edge first sees the release, and the
# instruction and data registers only change in states that TMS low must reach.
[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_tap_controller.*"]
reason = "TRST resets the TAP asynchronously and is released with TMS high, so the TAP stays in Test-Logic-Reset on the first TCK edge after release"

# BIST between the TAP and the core
# The start request is a toggle. The result bits each have a synchronizer of
# their own and hold still while done is high. Done rises on the clk edge that
# sets pass, no earlier than the last fail flag, and falls on the edge on which
# a start, a TAP reset or a core reset clears them all. The bits reach their
# first stages up to the 0.84 ns bound apart, so a TCK edge near either change
# can take a mix. The TAP captures done and pass set only from a sample with
# done high on the TCK edges 20 ns before and after it, so no bit of that
# sample was changing.
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.bist_start_toggle", "u_mbist_controller.done", "u_mbist_controller.pass", "u_mbist_controller.fail"]
reason = "RUNBIST's start toggle into the core, and the BIST result levels into TCK, which hold still while done is high; Capture-DR sets done and pass only from a sample with done high on the TCK edges before and after it, 20 ns apart against the 0.84 ns bound, so a captured result with done set is whole"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn", "jtag_trst_n"]
reason = "asynchronous resets, released through two-stage synchronizers in each domain"

# Ports that the logic does not need
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["lookup_flags[0]", "lookup_flags[3]", "lookup_flags[5]", "lookup_flags[6]", "lookup_flags[7]"]
reason = "only RST, SYN and ACK classify a lookup, so FIN, PSH, URG, ECE and CWR ride on the link unused (a FIN is an ordinary hit)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only sets the modes' case analysis. The clock gates take scan_en as test enable and the reset synchronizers stay out of the chains, so no cell reads it"

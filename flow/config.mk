# Glassfish-FT implementation settings

# Setup
export DESIGN_NAME = glassfish_ft
export DESIGN_NICKNAME = glassfish_ft
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_RTL ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(FLOW_RTL)/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
# The hooks after the tree read it again under this name, since ORFS unsets SDC_FILE by then
export FLOW_SDC = $(SDC_FILE)

MACRO_NAMES = fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Reports come from the flow's own checks, which saves half a minute a stage
export SKIP_REPORT_METRICS = 1

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export TIE_SEPARATION = 5
# Map each 64-bit adder of the SipHash rounds on its own. Flattened, ABC
# merges the Kogge-Stone trees into the logic around them, and the worst
# round path after placement grew from 31 to 35 cells and lost 56 ps.
export SYNTH_KEEP_MODULES = prefix_adder
# Give ABC a delay target. ORFS reads the period from the SDC only where it is
# a number after -period, and constraints/flow.sdc sets it through a variable,
# so without this ABC mapped for area alone.
export ABC_CLOCK_PERIOD_IN_PS = 700

# Floorplan
# Leave setup repair to placement, where wires are known
export REMOVE_ABC_BUFFERS = 1

# The outline at RTL freeze: 53% of the standard cells and macros at detailed
# placement of the frozen RTL (12,634.9 um2 of cells with taps and 32,915.9 um2
# of macros, run r13 in runs/r12_freeze_outline.rst), width 1.2 times height:
# 85,945 um2, so 5952 sites by 992 rows (321.408 x 267.84 um, 52.9%) inside a
# die with a 1.08 um margin, 323.568 x 270.0 um. The plan's outline was 308 x
# 257 um, sized from 9,000 um2 of cells.
export DIE_AREA = 0 0 323.568 270.0
export CORE_AREA = 1.08 1.08 322.488 268.92
export CHECK_UTILIZATION = 53
export CHECK_UTILIZATION_TOLERANCE = 3
export FOOTPRINT_TCL = $(FLOW_DIR)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/placement_guides.tcl
export PASS_STAGE_STRIP = 6.48
export PASS_CROSS_BUFFER = BUFx16f_ASAP7_75t_L
export KEY_ROW_SOUTH_BAND = 15.12
export KEY_PAIR_CHANNEL = 16.2
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# A bank's rd_out[0] pin lies 0.048 um above its lower edge, so a bank set flush on
# the other leaves that pin's wire inside M4 spacing of the lower bank (run r27)
export BUCKET_BANK_GAP = 1.08

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# The core grid's M5 straps, which flow/pin_place.tcl keeps the pass-through pins' tracks clear of
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3

# Placement
export PLACE_DENSITY = 0.62
# Routability-driven global placement inflates cells in tiles that its
# congestion estimate finds over capacity. With the key-store RTL of commit
# 45d44ab it took that estimate's total overflow from 232.7 to 136.3 and left
# placed timing as it was (-57.4 against -55.4 ps, both on one pass-through
# input path; run r19). The densest router markers of r16 lay on the backend
# table's packed registers.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_REPAIR_ITERATIONS = 300
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# Corners: repair at both, with the SRAMs' single view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# Before the tree: clock wires estimated on M5, SRAM clock pins taken off the
# net, and a trunk from the clk port to one tap per region (flow/clock_trunk.tcl),
# whose taps, gated nets and other clocks go to the tree builder as CTS_ARGS.
# After it: each SRAM pin on a buffer inside its tap, the taps padded to the
# latest one, the AXI tree brought to the core mean, the constraints read
# again, bounded setup repair and hold repair.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_REPAIR_ITERATIONS = 300
# The repairer's hold pass, bounded by its buffer share; a pass of our own at
# the load pins follows (flow/hold_fix.tcl)
export CTS_HOLD_BUFFER_PERCENT = 3
export HOLD_SLACK_MARGIN = 10

# Routing: signals on M2 to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The stock repair after global routing is off, and flow/grt_post.tcl runs a
# bounded one instead: repair_design, at most GRT_REPAIR_PASSES setup passes
# and hold to GRT_HOLD_MARGIN ps within GRT_HOLD_BUFFER_PERCENT, each followed
# by an incremental reroute of the changed nets
export SKIP_INCREMENTAL_REPAIR = 1
# The pass-through crossings are routed globally as clock nets (M4 to M7)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export GRT_REPAIR_PASSES = 300
export GRT_HOLD_BUFFER_PERCENT = 1
export GRT_HOLD_MARGIN = 20
# Slew is repaired to 20% under the Liberty limit at global route: release
# run r51 routed with a repair to the limit itself and sign-off read 243 pins
# over it at SS
export GRT_SLEW_MARGIN = 20
# Detailed routing runs to the router's own end. It was bounded to two passes
# before, which left 4,760 router markers, 205 DRC markers and 272 shorts in
# release run r16; a route that does not converge is stopped and its cause
# fixed in the congestion map instead.

# ECO on the routed database (make eco, flow/eco.tcl): clock nets split where
# a register clock pin is over ECO_CLOCK_SLEW ps at the slow corner (60 ps is
# about 56.6 ps at TT, whose limit is 60), each half on an
# ECO_CLOCK_SPLIT_BUFFER (the leaves are BUFx24), slew and capacitance, hold to
# ECO_HOLD_MARGIN ps within ECO_HOLD_BUFFER_PERCENT, setup at every endpoint to
# ECO_SETUP_MARGIN ps in at most ECO_SETUP_PASSES passes, on extracted
# parasitics at both corners. The margins of 10 ps cover the change of every
# wire in the ECO's full reroute, since routing from the global routes again
# lays each net anew (signoff help closing, asap7: slack stayed within 7 ps
# after such a reroute), and the repairer counts its new nets as wires of no
# length
export ECO_CLOCK_SLEW = 60
export ECO_CLOCK_SPLIT_BUFFER = BUFx12_ASAP7_75t_L
export ECO_HOLD_MARGIN = 10
export ECO_HOLD_BUFFER_PERCENT = 1
export ECO_SETUP_MARGIN = 10
export ECO_SETUP_PASSES = 200

# Final report: M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layer_rc.tcl

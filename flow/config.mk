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
export FLOW_SDC = $(SDC_FILE)

MACRO_NAMES = fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export TIE_SEPARATION = 5

# Floorplan
# Leave setup repair to placement, where wires are known
export REMOVE_ABC_BUFFERS = 1
# Core of 308.124 x 256.77 um (5706 sites by 951 rows), inside a die with a 1.08 um margin
export DIE_AREA = 0 0 310.284 258.93
export CORE_AREA = 1.08 1.08 309.204 257.85
export FOOTPRINT_TCL = $(FLOW_DIR)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export KEY_ROW_SOUTH_BAND = 15.12
export KEY_PAIR_CHANNEL = 16.2
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

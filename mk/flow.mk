# Glassfish-FT physical flow

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_VARIANT ?= base
FLOW_WORK = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/glassfish_ft/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/glassfish_ft/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/glassfish_ft/$(FLOW_VARIANT)
FLOW_FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_LEGAL_ODB = $(FLOW_RESULTS)/3_place.odb

# Keep DFFHQx4 out, since it has no scan twin; the platform sets the rest of the list
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOW_QUICK_PLACE=1 (CI only, in its own FLOW_VARIANT=ci) places without the
# timing- and routability-driven passes: CI's early checks read the
# constraints, taps, scan ports and floorplan, which these passes don't change,
# and they took 13.7 of CI's 24.7 minutes
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(FLOW_RTL),FLOW_RTL=$(FLOW_RTL)) \
	$(if $(FLOW_QUICK_PLACE),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0)

.PHONY: synth floorplan global-place place cts route gds eco regrid flow-ci flow-checks place-checks \
	check-sdc-flow check-sdc-func check-sdc-shift check-sdc-bist \
	check-floorplan check-floorplan-bad bump-map bump-map-current layout-image layout-image-final unit-paths flow-clean

# Stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(FLOW_PLACED_ODB)

place:
	$(ORFS) place
	$(MAKE) --no-print-directory -f $(FLOW_PROJECT)/mk/flow.mk place-checks

cts:
	$(ORFS) cts

route:
	$(ORFS) route

gds:
	$(ORFS) finish

# Replace the grid of a placed or clock-tree database by flow/pdn.tcl's, for
# example make regrid REGRID_STAGE=4_cts; the later stages then run again
regrid:
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/regrid.tcl REGRID_STAGE=$(REGRID_STAGE) RUN_LOG_NAME_STEM=regrid_$(REGRID_STAGE)

# ECO on the routed database: repair and global reroute (flow/eco.tcl), the
# detailed routing in a process of its own (flow/eco_route.tcl), then the
# final report and GDS again. eco_route.tcl writes its result back as
# 6_1_fill.odb, so each step notes the checksum of what it started from or
# wrote: a 6_1_fill.odb that is the ECO's own result is not repaired again,
# and a repaired database made from the same 6_1_fill.odb, ECO script and
# configuration is routed without repeating the repair (the routing takes
# hours, and a run may stop in it)
ECO_INPUT_SUM = cat $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_PROJECT)/flow/eco.tcl $(FLOW_PROJECT)/flow/config.mk | md5sum | cut -d' ' -f1

eco:
	@set -e; results=$(FLOW_RESULTS); \
	filled=$$(md5sum < $$results/6_1_fill.odb | cut -d' ' -f1); \
	if [ -f $$results/7_eco.done ] && [ "$$(cat $$results/7_eco.done)" = "$$filled" ]; then \
	  echo "eco: 6_1_fill.odb is the ECO's own result (7_eco.done), so the ECO does not run again"; \
	else \
	  input=$$($(ECO_INPUT_SUM)); \
	  if [ -f $$results/7_1_eco_repaired.odb ] && [ -f $$results/7_1_eco_repaired.input ] && \
	     [ "$$(cat $$results/7_1_eco_repaired.input)" = "$$input" ]; then \
	    echo "eco: 7_1_eco_repaired.odb was made from this 6_1_fill.odb, eco.tcl and config.mk, so the repair does not run again"; \
	  else \
	    rm -f $$results/7_1_eco_repaired.input; \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco; \
	    echo $$input > $$results/7_1_eco_repaired.input; \
	  fi; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route; \
	  md5sum < $$results/6_1_fill.odb | cut -d' ' -f1 > $$results/7_eco.done; \
	fi
	$(ORFS) do-6_report do-gds

$(FLOW_PLACED_ODB):
	$(ORFS) $(FLOW_PLACED_ODB)

$(FLOW_LEGAL_ODB):
	$(ORFS) place

# Flow through global placement, held to its constraints, supplies and macros
flow-ci: global-place
	$(MAKE) --no-print-directory -j4 -f $(FLOW_PROJECT)/mk/flow.mk flow-checks bump-map-current

FLOW_CHECK = $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/checks.tcl

flow-checks: check-sdc-flow check-sdc-func check-sdc-shift check-sdc-bist

check-sdc-flow: $(FLOW_PLACED_ODB)
	$(FLOW_CHECK) CHECK_ODB=$(FLOW_PLACED_ODB) CHECK_SDC=$(FLOW_PROJECT)/constraints/flow.sdc \
		CHECK_SCOPE=full CHECK_LEGAL=0 CHECK_TIMING=$(FLOW_REPORTS)/global_place_timing.rpt \
		NUM_CORES=2 RUN_LOG_NAME_STEM=check_flow_sdc

FLOW_MODES = func shift bist

$(addprefix check-sdc-,$(FLOW_MODES)): check-sdc-%: $(FLOW_PLACED_ODB)
	$(FLOW_CHECK) CHECK_ODB=$(FLOW_PLACED_ODB) CHECK_SDC=$(FLOW_PROJECT)/constraints/$*.sdc \
		CHECK_SCOPE=constraints NUM_CORES=2 RUN_LOG_NAME_STEM=check_$*_sdc

# Legal placement and its timing, outside CI
place-checks: $(FLOW_LEGAL_ODB)
	$(FLOW_CHECK) CHECK_ODB=$(FLOW_LEGAL_ODB) CHECK_SDC=$(FLOW_PROJECT)/constraints/flow.sdc \
		CHECK_SCOPE=full CHECK_LEGAL=1 CHECK_TIMING=$(FLOW_REPORTS)/placed_timing.rpt \
		RUN_LOG_NAME_STEM=check_placed

# Worst setup path of each pair of units, for the RTL owners
unit-paths: $(FLOW_LEGAL_ODB)
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/unit_paths.tcl UNIT_ODB=$(FLOW_LEGAL_ODB) \
		UNIT_SDC=$(FLOW_PROJECT)/constraints/flow.sdc UNIT_REPORT=$(FLOW_REPORTS)/unit_paths.rpt \
		NUM_CORES=1 RUN_LOG_NAME_STEM=unit_paths

# Floorplan and scan targets, and the check's own failure on a wrong setting
FLOOR_CHECK = $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl CHECK_ODB=$(FLOW_PLACED_ODB) CHECK_LEGAL=0 NUM_CORES=1

check-floorplan: $(FLOW_PLACED_ODB)
	$(FLOOR_CHECK) RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-bad: $(FLOW_PLACED_ODB)
	@echo "check-floorplan-bad: running the floorplan check with signals allowed up to M8"
	@if $(FLOOR_CHECK) MAX_ROUTING_LAYER=M8 RUN_LOG_NAME_STEM=check_floorplan_bad > $(FLOW_WORK)/check_floorplan_bad.out 2>&1; then \
		echo "check-floorplan-bad: FAIL, the check accepted M8 for signals"; exit 1; fi
	@grep -F "FAIL  signal routing ends at M8" $(FLOW_WORK)/check_floorplan_bad.out || \
		{ echo "check-floorplan-bad: FAIL, the check stopped for another reason"; tail -20 $(FLOW_WORK)/check_floorplan_bad.out; exit 1; }
	@echo "check-floorplan-bad: the check refused the wrong setting, as it must"

# Bump map for the IR-drop analysis, written from the floorplan
BUMP_MAP = $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/bump_map.tcl BUMP_ODB=$(FLOW_FLOORPLAN_ODB)

bump-map: $(FLOW_PLACED_ODB)
	$(BUMP_MAP) BUMP_TOML=$(FLOW_PROJECT)/signoff/bumps.toml RUN_LOG_NAME_STEM=bump_map

bump-map-current: $(FLOW_PLACED_ODB)
	$(BUMP_MAP) BUMP_TOML=$(FLOW_WORK)/bumps.toml NUM_CORES=1 RUN_LOG_NAME_STEM=bump_map_current
	@cmp $(FLOW_WORK)/bumps.toml $(FLOW_PROJECT)/signoff/bumps.toml || \
		{ echo "signoff/bumps.toml is stale: run make bump-map and commit it"; exit 1; }
	@echo "signoff/bumps.toml matches the floorplan"

# Picture of the placed layout for the run records
layout-image: $(FLOW_LEGAL_ODB)
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/layout_image.tcl LAYOUT_ODB=$(FLOW_LEGAL_ODB) \
		LAYOUT_SHAPES=$(FLOW_WORK)/layout_shapes.txt NUM_CORES=1 RUN_LOG_NAME_STEM=layout_image
	LAYOUT_SHAPES=$(FLOW_WORK)/layout_shapes.txt LAYOUT_PNG=$(FLOW_PROJECT)/runs/glassfish_ft_placed.png \
		klayout -zz -r $(FLOW_PROJECT)/flow/layout_image.py

# Picture of the final layout, with the same colours
layout-image-final: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/layout_image.tcl LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb \
		LAYOUT_SHAPES=$(FLOW_WORK)/layout_shapes_final.txt NUM_CORES=1 RUN_LOG_NAME_STEM=layout_image_final
	LAYOUT_SHAPES=$(FLOW_WORK)/layout_shapes_final.txt LAYOUT_PNG=$(FLOW_PROJECT)/runs/glassfish_ft_final.png \
		klayout -zz -r $(FLOW_PROJECT)/flow/layout_image.py

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/glassfish_ft/$(FLOW_VARIANT)

# Any ORFS target, such as orfs-do-place to rerun one stage without its dependencies
orfs-%:
	$(ORFS) $*

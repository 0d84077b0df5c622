# Hand-off views of the routed database

HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_SIGNOFF ?= build/signoff-full
HANDOFF_RUN ?=
HANDOFF_THREADS = 2
HANDOFF_DESIGN = glassfish_ft
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift bist
HANDOFF_NETS = VDD VSS

HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_ODB = $(abspath $(HANDOFF_RESULTS))/6_final.odb
HANDOFF_SPEF = $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_SS.spef
HANDOFF_LISTS = --design $(HANDOFF_DESIGN) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
handoff_check = python3 flow/handoff/check_views.py $(1) $(HANDOFF_LISTS) --nets $(HANDOFF_NETS)
handoff_manifest = python3 flow/handoff/manifest.py $(1) $(HANDOFF_LISTS) --run '$(HANDOFF_RUN)' \
	--commit-file $(HANDOFF_WORK)/commit --results $(HANDOFF_RESULTS) --signoff $(HANDOFF_SIGNOFF)

# OpenROAD sessions through ORFS, which sets the kit's Liberty lists and rules; logs go to the variant handoff
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=handoff NUM_CORES=$(HANDOFF_THREADS) run

# One timing session: $(1) corner, $(2) mode, $(3) Liberty written or empty, $(4) SDC written or empty
handoff_timing = $(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/handoff/timing_view.tcl \
	RUN_LOG_NAME_STEM=handoff_$(1)_$(2) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_$(1).spef HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(2).sdc HANDOFF_LIB_OUT=$(3) HANDOFF_SDC_OUT=$(4)

.PHONY: handoff handoff-start handoff-constraints handoff-summary handoff-views handoff-timing handoff-manifest handoff-check handoff-bad

handoff: handoff-manifest
	$(call handoff_check,$(HANDOFF_OUT))
	@echo "handoff: views of run $(HANDOFF_RUN) in $(HANDOFF_OUT), $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# Empty the output folder, but only one that a hand-off wrote
handoff-start:
	@test -n '$(HANDOFF_RUN)' || { echo "handoff: name the run of the database, for example HANDOFF_RUN=r24"; exit 1; }
	@test -f $(HANDOFF_ODB) || { echo "handoff: no routed database $(HANDOFF_ODB)"; exit 1; }
	@for name in 6_final.gds 6_final.sdc; do \
		test -f $(HANDOFF_RESULTS)/$$name || { echo "handoff: no $(HANDOFF_RESULTS)/$$name"; exit 1; }; \
	done
	@if [ -d $(HANDOFF_OUT) ] && [ -n "$$(ls -A $(HANDOFF_OUT))" ] && \
		[ ! -f $(HANDOFF_OUT)/MANIFEST.txt ] && [ ! -d $(HANDOFF_WORK) ]; then \
		echo "handoff: $(HANDOFF_OUT) holds files that no hand-off wrote; name another HANDOFF_DIR"; exit 1; fi
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_WORK)/sdc
	date +%s > $(HANDOFF_WORK)/start

# Note the commit at the start, since the checkout can change during the sessions
	echo "$$(git --no-optional-locks rev-parse HEAD)" \
		"$$(test -z "$$(git --no-optional-locks status --porcelain)" && echo clean || echo dirty)" > $(HANDOFF_WORK)/commit

# Copy the mode constraints without the input drivers. write_timing_model counts
# the clock port's driving cell into every arc (25 ps), which the top would count again.
handoff-constraints: handoff-start
	cp constraints/func.sdc constraints/shift.sdc constraints/bist.sdc $(HANDOFF_WORK)/sdc/
	grep -v '^\s*set_driving_cell ' constraints/common.sdc > $(HANDOFF_WORK)/sdc/common.sdc
	@test $$(grep -c 'set_driving_cell' constraints/common.sdc) -gt 0 || \
		{ echo "handoff: constraints/common.sdc sets no driving cell, so the filter is out of date"; exit 1; }
	@! grep -n 'set_driving_cell' $(HANDOFF_WORK)/sdc/*.sdc || \
		{ echo "handoff: a driving cell is left in the copied constraints"; exit 1; }

# Worst paths and drops of the sign-off run, first since they take seconds
handoff-summary: handoff-constraints
	python3 flow/handoff/signoff_summary.py $(HANDOFF_SIGNOFF) $(HANDOFF_OUT) \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --nets $(HANDOFF_NETS)

# Parasitics, netlists and abstract. The kit's rules have one corner, so the
# one extraction is linked under each corner's name.
handoff-views: handoff-summary
	$(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=handoff_views \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_SPEF=$(HANDOFF_SPEF)
	ln -f $(HANDOFF_SPEF) $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_TT.spef
	ln -f $(HANDOFF_SPEF) $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_FF.spef

# Liberty models of the func mode, one session a corner; the SDC of each mode as read at SS
handoff-timing: handoff-views
	$(call handoff_timing,SS,func,$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_SS.lib,$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_func.sdc)
	$(call handoff_timing,TT,func,$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_TT.lib,)
	$(call handoff_timing,FF,func,$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_FF.lib,)
	$(call handoff_timing,SS,shift,,$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_shift.sdc)
	$(call handoff_timing,SS,bist,,$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_bist.sdc)

handoff-manifest: handoff-timing
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/$(HANDOFF_DESIGN).gds
	$(call handoff_manifest,$(HANDOFF_OUT))

# Check a finished hand-off folder again
handoff-check:
	$(call handoff_check,$(HANDOFF_OUT))

# Link a copy of the hand-off without one file: $(1) case folder, $(2) file left out
define handoff_case
	rm -rf $(1)
	mkdir -p $(1)
	for entry in $(HANDOFF_OUT)/*; do \
		[ "$$entry" = $(HANDOFF_WORK) ] || [ "$$entry" = $(HANDOFF_OUT)/$(2) ] || cp -rs "$$entry" $(1)/; \
	done
endef

HANDOFF_BAD_VDD = $(HANDOFF_WORK)/bad_vdd
HANDOFF_BAD_LIB = $(HANDOFF_WORK)/bad_liberty

# The check must refuse an abstract without the VDD pin, and a hand-off without its FF model
handoff-bad:
	@test -f $(HANDOFF_OUT)/MANIFEST.txt || { echo "handoff-bad: no hand-off in $(HANDOFF_OUT); run make handoff first"; exit 1; }
	@echo "handoff-bad: checking a copy whose LEF has no VDD pin"
	$(call handoff_case,$(HANDOFF_BAD_VDD),$(HANDOFF_DESIGN).lef)
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF_OUT)/$(HANDOFF_DESIGN).lef > $(HANDOFF_BAD_VDD)/$(HANDOFF_DESIGN).lef
	@! grep -q 'PIN VDD' $(HANDOFF_BAD_VDD)/$(HANDOFF_DESIGN).lef || { echo "handoff-bad: the VDD pin was not removed"; exit 1; }
	rm -f $(HANDOFF_BAD_VDD)/MANIFEST.txt
	$(call handoff_manifest,$(HANDOFF_BAD_VDD))
	@if $(call handoff_check,$(HANDOFF_BAD_VDD)) > $(HANDOFF_WORK)/check_bad_vdd.log 2>&1; then \
		cat $(HANDOFF_WORK)/check_bad_vdd.log; echo "handoff-bad: the check accepted a LEF without VDD"; exit 1; fi
	@cat $(HANDOFF_WORK)/check_bad_vdd.log
	@grep -qx 'FAIL lef: VDD is not a PIN' $(HANDOFF_WORK)/check_bad_vdd.log && \
		test $$(grep -c '^FAIL' $(HANDOFF_WORK)/check_bad_vdd.log) -eq 1 || \
		{ echo "handoff-bad: the check stopped for another reason"; exit 1; }
	@echo "handoff-bad: checking a copy without $(HANDOFF_DESIGN)_FF.lib"
	$(call handoff_case,$(HANDOFF_BAD_LIB),$(HANDOFF_DESIGN)_FF.lib)
	@if $(call handoff_check,$(HANDOFF_BAD_LIB)) > $(HANDOFF_WORK)/check_bad_liberty.log 2>&1; then \
		cat $(HANDOFF_WORK)/check_bad_liberty.log; echo "handoff-bad: the check accepted a missing FF model"; exit 1; fi
	@cat $(HANDOFF_WORK)/check_bad_liberty.log
	@grep -qx 'FAIL manifest: $(HANDOFF_DESIGN)_FF.lib is listed but missing' $(HANDOFF_WORK)/check_bad_liberty.log && \
		grep -qx 'FAIL liberty: no $(HANDOFF_DESIGN)_FF.lib' $(HANDOFF_WORK)/check_bad_liberty.log || \
		{ echo "handoff-bad: the check stopped for another reason"; exit 1; }
	@echo "handoff-bad: the check refused both broken copies, as it must"

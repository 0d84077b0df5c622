# Glassfish-FT build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

# Pin thread counts so that runs repeat
THREADS ?= 8
SIGNOFF_CONFIG := signoff/glassfish_ft.toml

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci ci-function ci-early signoff signoff-own

help:
	@echo "make ci        checks run by CI: lock, design, bench, coverage, mutants, flow through global placement, early sign-off, floorplan check, adder proof"
	@echo "make bench     every testbench run on the RTL"
	@echo "make model     Murphi models of the update pipeline (outside CI)"
	@echo "make signoff   the whole flow to GDS, the ECO stage and the complete sign-off run"
	@echo "make handoff   hand-off views of the routed database in build/handoff (HANDOFF_RUN=rNN), checked; make handoff-bad must fail"

# Function checks on the sources, beside the flow's eight threads
ci-function:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 6 || status=1; \
	$(MAKE) --no-print-directory $(CI_UNIT_TESTS) || status=1; \
	exit $$status

# Unit tests and bench runs that the sign-off bench can't hold
CI_UNIT_TESTS = unit-control unit-key-store bench-slots bench-slots-churn

# Constraints, taps, floorplan and scan targets on a placed database of its
# own (FLOW_VARIANT=ci, placed without the timing- and routability-driven
# passes; see mk/flow.mk), so that CI never leaves a quick placement where
# make signoff would take it up
CI_FLOW = FLOW_VARIANT=ci FLOW_QUICK_PLACE=1

ci-early:
	$(MAKE) --no-print-directory $(CI_FLOW) flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/results/asap7/glassfish_ft/ci/3_3_place_gp.odb --out build/signoff-early
	$(MAKE) --no-print-directory $(CI_FLOW) check-floorplan
	$(MAKE) --no-print-directory $(CI_FLOW) check-floorplan-bad
	$(MAKE) --no-print-directory adder-proof adder-proof-bad

# The flow's own make rules must not run in parallel, so only the two halves run side by side
ci:
	mkdir -p build
	$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-early; early_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	echo "--- function checks"; cat build/ci-function.log; \
	echo "function checks exit $$function_status, flow and early checks exit $$early_status"; \
	failed=$$(( (function_status != 0) + (early_status != 0) )); \
	echo "ci: $$(( 2 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off from a clean checkout: flow to GDS, the ECO on the routed
# database, the command, then the project's own checks. A failed ECO leaves
# the routed database as it was, and sign-off still reads that.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory eco || { echo "signoff: the ECO stage failed"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff-full -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# Run every own check even after one fails, and fail at the end if any did
OWN_GROUPS = "four-state four-state-bad" "own-checks own-checks-bad" \
	"check-floorplan check-floorplan-bad" "adder-proof adder-proof-bad"

signoff-own:
	status=0; \
	for group in $(OWN_GROUPS); do \
		$(MAKE) -k --no-print-directory $$group || { echo "signoff-own: failed in $$group"; status=1; }; \
	done; \
	exit $$status

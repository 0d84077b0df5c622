# Own checks: SLVT share, clock skew, clock-tree IR drop, scan shift and gate-level BIST

OWN_DIR = build/own
OWN_THREADS = 2
OWN_OPENROAD = openroad -exit -no_init -threads $(OWN_THREADS)
OWN_RESULTS = build/flow/results/asap7/glassfish_ft/base
OWN_LATEST_ODB = $(lastword $(wildcard $(addprefix $(OWN_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

.PHONY: check-slvt check-slvt-bad

# SLVT share of the standard cells
SLVT_ODB ?= $(OWN_LATEST_ODB)

check-slvt:
	@mkdir -p $(OWN_DIR)
	SLVT_ODB=$(SLVT_ODB) $(OWN_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(OWN_DIR)/check_slvt.log
	@grep -q '^CHECK-SLVT PASS' $(OWN_DIR)/check_slvt.log

# Swap cells to SLVT until about 40% are; the check must refuse the copy
check-slvt-bad:
	@mkdir -p $(OWN_DIR)
	SLVT_SOURCE_ODB=$(SLVT_ODB) SLVT_BAD_ODB=$(OWN_DIR)/slvt_overuse.odb $(OWN_OPENROAD) tests/cases/slvt_overuse.tcl
	SLVT_ODB=$(OWN_DIR)/slvt_overuse.odb $(OWN_OPENROAD) scripts/check_slvt.tcl > $(OWN_DIR)/check_slvt_bad.log 2>&1; \
		status=$$?; cat $(OWN_DIR)/check_slvt_bad.log; \
		if [ $$status -eq 0 ]; then echo "check-slvt-bad: the check accepted about 40% SLVT"; exit 1; fi
	@grep -q '^CHECK-SLVT FAIL: .* SLVT of' $(OWN_DIR)/check_slvt_bad.log || \
		{ echo "check-slvt-bad: the check stopped for another reason"; exit 1; }
	@echo "check-slvt-bad: the check refused the database, as it must"

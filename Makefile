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
	@echo "make ci        checks run by CI: lock, design, bench, mutants, flow through global placement, early sign-off, floorplan check"
	@echo "make bench     every testbench run on the RTL"
	@echo "make model     Murphi models of the update pipeline (outside CI)"
	@echo "make signoff   the whole flow to GDS and the complete sign-off run"

# Function checks on the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci -j 4

# Constraints and taps on the placed database
ci-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) --out build/signoff-early

ci: ci-function ci-early check-floorplan check-floorplan-bad
	@echo "CI checks finished"

# Whole sign-off from a clean checkout
signoff: gds signoff-own
	signoff run $(SIGNOFF_CONFIG) --out build/signoff-full -j $(THREADS)

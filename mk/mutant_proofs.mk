# Proofs and tests of the mutants that survive sign-off

MUTANT_WORK := build/mutant_proofs
MUTANT_SOURCES := $(MUTANT_WORK)/sources
MUTANT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MUTANT_NAMES := scrub_compare upper_share relocation_wait advance_even_reset
MUTANT_JOBS := 3
MUTANT_TIMEOUT := 1800
# Cycles out of reset after which the two copies must be equal again
MUTANT_FLUSH := 12

MUTANT_TARGETS := mutant-proofs mutant-proofs-bad mutant-scrub-compare mutant-upper-share mutant-relocation-wait \
	mutant-reset-parts mutant-reset-runs mutant-advance-even-reset mutant-bad-scrub-stage mutant-bad-ready-reset

# Keep yosys to one thread, or it would take more than the jobs count
$(MUTANT_TARGETS) $(MUTANT_WORK)/%: export MUTANT_WORK := $(MUTANT_WORK)
$(MUTANT_TARGETS) $(MUTANT_WORK)/%: export YOSYS_MAX_THREADS := 1

.SECONDARY: $(MUTANT_WORK)/gold_cut.json $(MUTANT_WORK)/advance_even_reset/gate_cut.json $(MUTANT_WORK)/ready_reset/gate_cut.json

.PHONY: mutant-patches $(MUTANT_TARGETS)

# Run the short proofs side by side, then the bounded runs, then print one line each
mutant-proofs:
	@rm -f $(MUTANT_WORK)/*.result $(MUTANT_WORK)/advance_even_reset/*.log
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(MUTANT_JOBS) mutant-scrub-compare mutant-upper-share mutant-relocation-wait \
		mutant-reset-parts; \
	$(MAKE) --no-print-directory mutant-reset-runs; \
	echo "--- mutants"; open=0; \
	for name in $(MUTANT_NAMES); do \
		if grep -qs ' settled ' $(MUTANT_WORK)/$$name.result; then cat $(MUTANT_WORK)/$$name.result; \
		else echo "$$name: OPEN, see $(MUTANT_WORK)/$$name.log"; open=$$((open + 1)); fi; \
	done; \
	echo "mutant-proofs: $$(( 4 - open )) of 4 settled in $$(( $$(date +%s) - start )) s"; \
	test $$open -eq 0

# Write the committed patches, and check them against the RTL before each use
mutant-patches:
	python3 tests/mutants/make_mutants.py patches tests/mutants/patches

$(MUTANT_SOURCES)/done: tests/mutants/make_mutants.py $(wildcard tests/mutants/patches/*.patch) $(MUTANT_RTL)
	@mkdir -p $(MUTANT_SOURCES)
	@python3 tests/mutants/make_mutants.py check tests/mutants/patches
	@python3 tests/mutants/make_mutants.py sources $(MUTANT_SOURCES)
	@touch $@

# Module miter: $(call module_miter,mutant,module,registers left out,tied inputs,1 with registers or 0 without)
define module_miter
	MITER_TOP=$(2) MITER_GOLD=rtl/$(2).v MITER_GATE=$(MUTANT_SOURCES)/$(1)/$(2).v \
	MITER_FILES="rtl/slot_patch.v rtl/fingerprint_hash.v" MITER_SKIP="$(3)" MITER_TIE="$(4)" MITER_STATE=$(5) \
	MITER_OUT=$(MUTANT_WORK)/$(1)/$(if $(filter 0,$(5)),ports,miter).il \
		yosys -q -l $(MUTANT_WORK)/$(1)/$(if $(filter 0,$(5)),ports,miter).log -c tests/mutants/module_miter.tcl > /dev/null 2>&1 \
		|| { tail -20 $(MUTANT_WORK)/$(1)/$(if $(filter 0,$(5)),ports,miter).log; exit 1; }
endef

# One sby run and its summary lines: $(call sby_run,options,sby file,tasks,log)
define sby_run
	timeout $(MUTANT_TIMEOUT) sby -f $(1) $(2) $(3) > $(4) 2>&1; \
	test $$? -eq 124 && echo "sby stopped after $(MUTANT_TIMEOUT) s"; \
	grep 'summary: engine\|summary: Elapsed clock\|failed assertion\|DONE' $(4) | sed 's/^SBY *[0-9:]* //'
endef

# 1: the bench's aging run on the RTL and on the mutant. Since the lent bank
# slot, the compare is no longer redundant with the waiting write of its bank:
# its k-induction (module_proof.sby, task scrub_compare) fails in its base case,
# and the aging run's walk under bank-0 writes reclaims nothing on the mutant.
MUTANT_BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -I. --top-module glassfish_ft_tb -j 1 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -o bench $(BENCH_MODELS) $(BENCH_SOURCES)

mutant-scrub-compare: $(MUTANT_SOURCES)/done $(BENCH_DIR)/obj/bench
	@mkdir -p $(MUTANT_WORK)/scrub_compare
	@echo "scrub_compare: the bench's aging run on the RTL and on the mutant"
	@$(MUTANT_BENCH_BUILD) $(patsubst rtl/table_update.v,$(MUTANT_SOURCES)/scrub_compare/table_update.v,$(BENCH_RTL)) \
		--Mdir $(MUTANT_WORK)/scrub_compare/mutant > $(MUTANT_WORK)/scrub_compare/build_mutant.log 2>&1 \
		|| { tail -20 $(MUTANT_WORK)/scrub_compare/build_mutant.log; exit 1; }
	@$(BENCH_DIR)/obj/bench +test=aging +period_ns=$(BENCH_PERIOD) > $(MUTANT_WORK)/scrub_compare/rtl.log 2>&1; \
	$(MUTANT_WORK)/scrub_compare/mutant/bench +test=aging +period_ns=$(BENCH_PERIOD) > $(MUTANT_WORK)/scrub_compare/mutant.log 2>&1; \
	for side in rtl mutant; do \
		echo "$$side: $$(grep -m 1 '^ERROR' $(MUTANT_WORK)/scrub_compare/$$side.log | cut -c1-160) $$(grep -v '^- ' $(MUTANT_WORK)/scrub_compare/$$side.log | tail -1)"; \
	done | tee $(MUTANT_WORK)/scrub_compare.log
	@grep -v '^- ' $(MUTANT_WORK)/scrub_compare/rtl.log | tail -1 | grep -q '^BENCH PASS$$' && \
		! grep -v '^- ' $(MUTANT_WORK)/scrub_compare/mutant.log | tail -1 | grep -q '^BENCH PASS$$' && \
		grep -q '^BENCH FAIL' $(MUTANT_WORK)/scrub_compare/mutant.log && \
		echo "scrub_compare: settled by test, the bench's aging run passes on the RTL and fails on the mutant" \
		> $(MUTANT_WORK)/scrub_compare.result

# 2: test the flow hash against the hashes of the interface
MUTANT_HASH_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module flow_hash_tb -j 1 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -o bench model/glassfish_model.sv tests/mutants/flow_hash_tb.sv \
	rtl/fingerprint_hash.v

mutant-upper-share: $(MUTANT_SOURCES)/done
	@mkdir -p $(MUTANT_WORK)/upper_share
	@echo "upper_share: flow_hash_tb on the RTL and on the mutant"
	@$(MUTANT_HASH_BUILD) rtl/flow_hash.v --Mdir $(MUTANT_WORK)/upper_share/rtl \
		> $(MUTANT_WORK)/upper_share/build_rtl.log 2>&1 || { tail -20 $(MUTANT_WORK)/upper_share/build_rtl.log; exit 1; }
	@$(MUTANT_HASH_BUILD) $(MUTANT_SOURCES)/upper_share/flow_hash.v --Mdir $(MUTANT_WORK)/upper_share/mutant \
		> $(MUTANT_WORK)/upper_share/build_mutant.log 2>&1 || { tail -20 $(MUTANT_WORK)/upper_share/build_mutant.log; exit 1; }
	@$(MUTANT_WORK)/upper_share/rtl/bench > $(MUTANT_WORK)/upper_share/rtl.log 2>&1; \
	$(MUTANT_WORK)/upper_share/mutant/bench > $(MUTANT_WORK)/upper_share/mutant.log 2>&1; \
	for side in rtl mutant; do \
		echo "$$side: $$(grep -E 'tuples checked|^(PASS|FAIL) ' $(MUTANT_WORK)/upper_share/$$side.log | tr '\n' ' ')"; \
	done | tee $(MUTANT_WORK)/upper_share.log
	@grep -q '^PASS flow_hash_tb' $(MUTANT_WORK)/upper_share/rtl.log && \
		grep -q '^FAIL flow_hash_tb' $(MUTANT_WORK)/upper_share/mutant.log && \
		echo "upper_share: settled by test, flow_hash_tb passes on the RTL and fails on the mutant" \
		> $(MUTANT_WORK)/upper_share.result

# 3: prove the recoded wait counter of the relocation engine equal
mutant-relocation-wait: $(MUTANT_SOURCES)/done
	@mkdir -p $(MUTANT_WORK)/relocation_wait
	@echo "relocation_wait: miter of table_update and its mutant"
	@$(call module_miter,relocation_wait,table_update,relocation_wait relocation_wait_q,,1)
	@{ $(call sby_run,-d $(MUTANT_WORK)/relocation_wait/proof,tests/mutants/module_proof.sby,relocation_wait,$(MUTANT_WORK)/relocation_wait/proof.log); } | tee $(MUTANT_WORK)/relocation_wait.log
	@grep -q 'DONE (PASS, rc=0)' $(MUTANT_WORK)/relocation_wait/proof.log && \
		echo "relocation_wait: settled by proof, k-induction of the table_update miter" > $(MUTANT_WORK)/relocation_wait.result

# 4: prove advance_even without its reset equal, in three parts
# Cut the table pipeline out of glassfish_ft once for the RTL and once for
# each mutant of lookup_ingress, then add the load paths and the harness.
$(MUTANT_WORK)/gold_cut.json: $(MUTANT_RTL) tests/mutants/reset_cut.tcl
	@mkdir -p $(MUTANT_WORK)
	@echo "reset proof: cutting the table pipeline out of the RTL"
	@CUT_FILES="$(MUTANT_RTL)" CUT_OUT=$@ yosys -q -l $(MUTANT_WORK)/gold_cut.log -c tests/mutants/reset_cut.tcl > /dev/null 2>&1 \
		|| { tail -20 $(MUTANT_WORK)/gold_cut.log; exit 1; }

$(MUTANT_WORK)/%/gate_cut.json: $(MUTANT_SOURCES)/done tests/mutants/reset_cut.tcl
	@mkdir -p $(dir $@)
	@echo "reset proof: cutting the table pipeline out of the $* mutant"
	@CUT_FILES="$(patsubst rtl/lookup_ingress.v,$(MUTANT_SOURCES)/$*/lookup_ingress.v,$(MUTANT_RTL))" CUT_OUT=$@ \
		yosys -q -l $(dir $@)gate_cut.log -c tests/mutants/reset_cut.tcl > /dev/null 2>&1 || { tail -20 $(dir $@)gate_cut.log; exit 1; }

$(MUTANT_WORK)/%/proof.sby: $(MUTANT_WORK)/gold_cut.json $(MUTANT_WORK)/%/gate_cut.json tests/mutants/reset_harness.py
	@python3 tests/mutants/reset_harness.py $(MUTANT_WORK)/gold_cut.json $(MUTANT_WORK)/$*/gate_cut.json $(dir $@) \
		--flush $(MUTANT_FLUSH) --timeout $(MUTANT_TIMEOUT) > $(dir $@)harness.log 2>&1; \
		status=$$?; cat $(dir $@)harness.log; exit $$status

# Prove that the core reset never lasts one cycle and that out of reset the mutant is the RTL
mutant-reset-parts: $(MUTANT_SOURCES)/done $(MUTANT_WORK)/advance_even_reset/proof.sby
	@echo "advance_even_reset: length of the core reset"
	@{ $(call sby_run,-d $(MUTANT_WORK)/advance_even_reset/length,tests/mutants/reset_length.sby,,$(MUTANT_WORK)/advance_even_reset/length.log); } | tee $(MUTANT_WORK)/advance_even_reset.log
	@echo "advance_even_reset: lookup_ingress and its mutant with core_reset low"
	@$(call module_miter,advance_even_reset,lookup_ingress,,core_reset=1'b0,1)
	@{ $(call sby_run,-d $(MUTANT_WORK)/advance_even_reset/premise,tests/mutants/module_proof.sby,advance_even_premise,$(MUTANT_WORK)/advance_even_reset/premise.log); } | tee -a $(MUTANT_WORK)/advance_even_reset.log

mutant-advance-even-reset:
	@rm -f $(MUTANT_WORK)/advance_even_reset.result $(MUTANT_WORK)/advance_even_reset/*.log
	@$(MAKE) --no-print-directory mutant-reset-parts
	@$(MAKE) --no-print-directory mutant-reset-runs

# Run the bounded checks from a reset, one for the flush and one for each second reset
mutant-reset-runs: $(MUTANT_WORK)/advance_even_reset/proof.sby
	@echo "advance_even_reset: bounded runs of the table pipeline from a reset"
	@{ $(call sby_run,-j $(MUTANT_JOBS) --prefix $(MUTANT_WORK)/advance_even_reset/bmc,$(MUTANT_WORK)/advance_even_reset/proof.sby,,$(MUTANT_WORK)/advance_even_reset/bmc.log); } \
		| grep 'DONE\|failed' | tee -a $(MUTANT_WORK)/advance_even_reset.log
	@runs=$$(sed -n '/^\[tasks\]/,/^$$/p' $(MUTANT_WORK)/advance_even_reset/proof.sby | grep -c '^[a-z]'); \
	passed=$$(grep -c 'DONE (PASS, rc=0)' $(MUTANT_WORK)/advance_even_reset/bmc.log); \
	echo "advance_even_reset: $$passed of $$runs bounded runs passed" | tee -a $(MUTANT_WORK)/advance_even_reset.log; \
	grep -q 'DONE (PASS, rc=0)' $(MUTANT_WORK)/advance_even_reset/length.log && \
		grep -q 'DONE (PASS, rc=0)' $(MUTANT_WORK)/advance_even_reset/premise.log && \
		test "$$passed" -eq "$$runs" && \
		echo "advance_even_reset: settled by proof, reset length, the miter out of reset and $$runs bounded runs from a reset" \
		> $(MUTANT_WORK)/advance_even_reset.result

# Run the proofs on mutants that change a port, where each must fail
mutant-proofs-bad:
	@$(MAKE) --no-print-directory -k -j 2 mutant-bad-scrub-stage mutant-bad-ready-reset
	@echo "mutant-proofs-bad: both proofs failed on mutants that change a port, as they must"

mutant-bad-scrub-stage: $(MUTANT_SOURCES)/done
	@mkdir -p $(MUTANT_WORK)/scrub_stage
	@echo "scrub_stage: the scrub_compare proof on a mutant without the stage E guard"
	@$(call module_miter,scrub_stage,table_update,,,1)
	@$(call module_miter,scrub_stage,table_update,,,0)
	@$(call sby_run,-d $(MUTANT_WORK)/scrub_stage/proof,tests/mutants/module_proof.sby,scrub_stage,$(MUTANT_WORK)/scrub_stage/proof.log)
	@$(call sby_run,-d $(MUTANT_WORK)/scrub_stage/ports,tests/mutants/module_proof.sby,scrub_stage_ports,$(MUTANT_WORK)/scrub_stage/ports.log)
	@grep -q 'DONE (FAIL, rc=2)' $(MUTANT_WORK)/scrub_stage/proof.log || \
		{ echo "mutant-bad-scrub-stage: the proof did not fail"; exit 1; }
	@grep -q 'DONE (FAIL, rc=2)' $(MUTANT_WORK)/scrub_stage/ports.log || \
		{ echo "mutant-bad-scrub-stage: no port of table_update differs"; exit 1; }
	@echo "mutant-bad-scrub-stage: the proof failed, and a port of table_update differs within three cycles"

mutant-bad-ready-reset: $(MUTANT_WORK)/ready_reset/proof.sby
	@echo "ready_reset: the flush run of the reset proof on a mutant that raises lookup_ready in reset"
	@$(call sby_run,--prefix $(MUTANT_WORK)/ready_reset/bmc,$(MUTANT_WORK)/ready_reset/proof.sby,flush,$(MUTANT_WORK)/ready_reset/bmc.log)
	@grep -q 'DONE (FAIL, rc=2)' $(MUTANT_WORK)/ready_reset/bmc.log || \
		{ echo "mutant-bad-ready-reset: the run did not fail"; exit 1; }
	@line=$$(grep -o 'harness.sv:[0-9]*' $(MUTANT_WORK)/ready_reset/bmc.log | head -1 | cut -d: -f2); \
	assertion=$$(sed -n "$${line}p" $(MUTANT_WORK)/ready_reset/harness.sv | sed 's/^ *//'); \
	echo "mutant-bad-ready-reset: failed at $$assertion"; \
	echo "$$assertion" | grep -q 'gold_lookup_ready == gate_lookup_ready' || \
		{ echo "mutant-bad-ready-reset: the first difference is not on the port lookup_ready"; exit 1; }

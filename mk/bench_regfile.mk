# Bench on the register file clocked by the lookup gate

REGFILE_DIR := build/tb_regfile
REGFILE_THREADS := 2
REGFILE_MUTANT_SCRIPT := tests/cases/regfile_gated_clock.sh
REGFILE_RTL = $(patsubst rtl/%,$(REGFILE_DIR)/rtl/%,$(BENCH_RTL))
REGFILE_RUNS := hold_churn full_buckets
REGFILE_REASON := ERROR .*(flows were inserted into the emptied table|flows of the fill did not hit)

.PHONY: bench-regfile-clock-bad

$(REGFILE_DIR)/rtl/.stamp: $(BENCH_RTL) $(REGFILE_MUTANT_SCRIPT)
	sh $(REGFILE_MUTANT_SCRIPT) rtl $(REGFILE_DIR)/rtl
	touch $@

# Split the large settle function so that no compile needs more than about
# 2.4 GB. Unsplit, one C++ unit of the bench takes 4.5 GB.
$(REGFILE_DIR)/obj/bench: $(REGFILE_DIR)/rtl/.stamp $(BENCH_SOURCES) tb/glassfish_ft_tests.svh $(BENCH_MODELS) design.json
	@echo "bench-regfile-clock-bad: building the bench on the mutant RTL"
	$(call bench_build,$(REGFILE_DIR),$(REGFILE_THREADS),$(REGFILE_RTL) $(BENCH_SOURCES),--output-split-cfuncs 1000)

# hold_churn alone, then full_buckets, the listed run that carries it. Each
# must end in BENCH FAIL with a lost or doubled pointer, not a crash.
bench-regfile-clock-bad: $(REGFILE_DIR)/obj/bench
	@for test in $(REGFILE_RUNS); do \
		echo "bench-regfile-clock-bad: running +test=$$test on the mutant"; \
		log=$(REGFILE_DIR)/$$test.log; \
		start=$$(date +%s.%N); \
		$(REGFILE_DIR)/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		printf 'bench-regfile-clock-bad: %s took %.2f s\n' $$test $$(echo "$$(date +%s.%N) - $$start" | bc); \
		grep -E '^(ERROR|BENCH|cycles)' $$log | head -20; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ]; then \
			echo "bench-regfile-clock-bad: $$test accepted the gated register-file clock"; exit 1; fi; \
		if ! echo "$$last" | grep -q '^BENCH FAIL' || grep -q '%Error' $$log; then \
			echo "bench-regfile-clock-bad: $$test ended without a verdict: $$last"; exit 1; fi; \
		if ! grep -q -E '$(REGFILE_REASON)' $$log; then \
			echo "bench-regfile-clock-bad: $$test failed for another reason"; exit 1; fi; \
	done
	@echo "bench-regfile-clock-bad: the bench refused the gated register-file clock, as it must"

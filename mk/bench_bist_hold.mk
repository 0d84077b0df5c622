# Bench on an RTL copy whose BIST bucket enable is not cleared between runs

BIST_HOLD_DIR := build/tb_bist_hold
BIST_HOLD_THREADS := 3
BIST_HOLD_SCRIPT := tests/cases/bist_bucket_enable_hold.sh
BIST_HOLD_RTL = $(patsubst rtl/%,$(BIST_HOLD_DIR)/rtl/%,$(BENCH_RTL))
BIST_HOLD_REASON := ERROR .*(register 040 reads 0000000d, expected 00000003|the TAP reads BIST result 000d, expected 0003)

.PHONY: bench-bist-hold-bad

$(BIST_HOLD_DIR)/rtl/.stamp: $(BENCH_RTL) $(BIST_HOLD_SCRIPT)
	sh $(BIST_HOLD_SCRIPT) rtl $(BIST_HOLD_DIR)/rtl
	touch $@

$(BIST_HOLD_DIR)/obj/bench: $(BIST_HOLD_DIR)/rtl/.stamp $(BENCH_SOURCES) tb/glassfish_ft_tests.svh $(BENCH_MODELS) design.json
	@echo "bench-bist-hold-bad: building the bench on the mutant RTL"
	$(call bench_build,$(BIST_HOLD_DIR),$(BIST_HOLD_THREADS),$(BIST_HOLD_RTL) $(BENCH_SOURCES))

# The bist run must end in BENCH FAIL, and for the reason that the stops early
# in BIST give: the run after the stop reads done with both bucket banks'
# fail flags (000d) in place of done and pass (0003)
bench-bist-hold-bad: $(BIST_HOLD_DIR)/obj/bench
	@log=$(BIST_HOLD_DIR)/bist.log; \
	start=$$(date +%s.%N); \
	$(BIST_HOLD_DIR)/obj/bench +test=bist +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	printf 'bench-bist-hold-bad: bist took %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(ERROR|BENCH|cycles|Core reset|TAP reset)' $$log | head -24; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ]; then \
		echo "bench-bist-hold-bad: the bist run accepted the held bucket enable"; exit 1; fi; \
	if ! echo "$$last" | grep -q '^BENCH FAIL' || grep -q '%Error' $$log; then \
		echo "bench-bist-hold-bad: the bist run ended without a verdict: $$last"; exit 1; fi; \
	if ! grep -q -E '$(BIST_HOLD_REASON)' $$log; then \
		echo "bench-bist-hold-bad: the bist run failed for another reason"; exit 1; fi
	@echo "bench-bist-hold-bad: the bench refused the held bucket enable, as it must"

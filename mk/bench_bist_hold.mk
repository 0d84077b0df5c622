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
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -I. --top-module glassfish_ft_tb -j $(BIST_HOLD_THREADS) \
		--Mdir $(BIST_HOLD_DIR)/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		$(BENCH_MODELS) $(BIST_HOLD_RTL) $(BENCH_SOURCES) > $(BIST_HOLD_DIR)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BIST_HOLD_DIR)/build.log; exit 1; }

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

# Testbench runs on the RTL

BENCH_DIR := build/tb
BENCH_THREADS := 3
BENCH_PERIOD := 0.84
BENCH_JSON = python3 -c "import json; d = json.load(open('design.json'))
BENCH_RTL = $(shell $(BENCH_JSON); print(' '.join(d['files']))")
BENCH_SOURCES = $(shell $(BENCH_JSON); print(' '.join(d['bench']['files']))")
BENCH_RUNS = $(shell $(BENCH_JSON); print(' '.join(r.replace(' ', ',') for r in d['bench']['plusargs']))")
# The kit's models of the cells that the RTL instantiates: the clock gate and the adder's cells
BENCH_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_MODELS = sim/fakeram7_256x256.v sim/fakeram7_2048x39.v sim/fakeregfile_64x64.v $(BENCH_KIT_MODELS)

.PHONY: bench bench-one bench-build

# The bench's Verilator build, for this bench and for its copies on other RTL:
# $(1) the build folder (obj/ and build.log go there), $(2) compile threads,
# $(3) the RTL and bench sources after the macro and kit models, $(4) more flags
define bench_build
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -I. --top-module glassfish_ft_tb -j $(2) $(4) \
		--Mdir $(1)/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		$(BENCH_MODELS) $(3) > $(1)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_SOURCES) tb/glassfish_ft_tests.svh $(BENCH_MODELS) design.json
	mkdir -p $(BENCH_DIR)
	$(call bench_build,$(BENCH_DIR),$(BENCH_THREADS),$(BENCH_RTL) $(BENCH_SOURCES))

# Each run from the repository root, with its wall time
bench: $(BENCH_DIR)/obj/bench
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$name.log; \
		then verdict=pass; else verdict=FAIL; failed=1; fi; \
		printf '%-22s %-5s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# One run, for example make bench-one TEST=aging or TEST="random +seed=4"
bench-one: $(BENCH_DIR)/obj/bench
	$(BENCH_DIR)/obj/bench $(addprefix +test=,$(firstword $(TEST))) $(wordlist 2,9,$(TEST)) +period_ns=$(BENCH_PERIOD) \
		| tee $(BENCH_DIR)/one.log
	@grep -v '^- ' $(BENCH_DIR)/one.log | tail -1 | grep -q '^BENCH PASS$$'

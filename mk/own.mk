# Own checks: four-state reset simulation

# The RTL list and the macro and ICG models are the bench's (mk/bench.mk)
.PHONY: four-state four-state-bad

build/four_state/sim: $(BENCH_RTL) $(BENCH_MODELS) tests/four_state/four_state_tb.v
	mkdir -p build/four_state
	iverilog -g2012 -o $@ -s four_state_tb tests/four_state/four_state_tb.v $(BENCH_RTL) $(BENCH_MODELS)

# Run with every reset applied; no control output may be unknown
four-state: build/four_state/sim
	vvp -n build/four_state/sim | tee build/four_state/run.log
	grep -q '^FOUR-STATE PASS' build/four_state/run.log

# Never assert the AXI reset; the check must fail
four-state-bad: build/four_state/sim
	vvp -n build/four_state/sim +skip_axi_reset | tee build/four_state/bad.log
	grep -q '^FOUR-STATE FAIL' build/four_state/bad.log

# Own checks: four-state reset simulation

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS = sim/fakeram7_256x256.v sim/fakeram7_2048x39.v sim/fakeregfile_64x64.v
ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: four-state four-state-bad

build/four_state/sim: $(RTL_FILES) $(SIM_MODELS) tests/four_state/four_state_tb.v
	mkdir -p build/four_state
	iverilog -g2012 -o $@ -s four_state_tb tests/four_state/four_state_tb.v $(RTL_FILES) $(SIM_MODELS) $(ICG_MODEL)

# Run with every reset applied; no control output may be unknown
four-state: build/four_state/sim
	vvp -n build/four_state/sim | tee build/four_state/run.log
	grep -q '^FOUR-STATE PASS' build/four_state/run.log

# Never assert the AXI reset; the check must fail
four-state-bad: build/four_state/sim
	vvp -n build/four_state/sim +skip_axi_reset | tee build/four_state/bad.log
	grep -q '^FOUR-STATE FAIL' build/four_state/bad.log

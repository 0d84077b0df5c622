# Unit tests of the control, test-access, BIST and wrapper modules

CONTROL_UNIT_DIR = build/control/unit
CONTROL_UNIT_ICG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CONTROL_UNIT_REGS = rtl/reset_sync.v rtl/axi_slave.v rtl/control_registers.v rtl/backend_table.v rtl/clock_gate.v
CONTROL_UNIT_TAP = rtl/reset_sync.v rtl/bit_sync.v rtl/tap_controller.v rtl/tap_core_sync.v
CONTROL_UNIT_BIST = rtl/mbist_controller.v rtl/bucket_ram.v rtl/key_ram.v rtl/bitmap_ram.v \
	sim/fakeram7_256x256.v sim/fakeram7_2048x39.v sim/fakeregfile_64x64.v

.PHONY: unit-control unit-control-regs unit-control-tap unit-control-mbist unit-control-bad

unit-control: unit-control-regs unit-control-tap unit-control-mbist

# Build each testbench, with an optional fault define
$(CONTROL_UNIT_DIR)/control_tb%: tests/unit/control_tb.sv $(CONTROL_UNIT_REGS)
	mkdir -p $(CONTROL_UNIT_DIR)
	iverilog -g2012 $(if $(filter _good,$*),,-D$(patsubst _%,%,$*)) -o $@ -s control_tb \
		tests/unit/control_tb.sv $(CONTROL_UNIT_REGS) $(CONTROL_UNIT_ICG)

$(CONTROL_UNIT_DIR)/tap_tb%: tests/unit/tap_tb.sv $(CONTROL_UNIT_TAP)
	mkdir -p $(CONTROL_UNIT_DIR)
	iverilog -g2012 $(if $(filter _good,$*),,-D$(patsubst _%,%,$*)) -o $@ -s tap_tb \
		tests/unit/tap_tb.sv $(CONTROL_UNIT_TAP)

$(CONTROL_UNIT_DIR)/mbist_tb: tests/unit/mbist_tb.sv $(CONTROL_UNIT_BIST)
	mkdir -p $(CONTROL_UNIT_DIR)
	iverilog -g2012 -o $@ -s mbist_tb tests/unit/mbist_tb.sv $(CONTROL_UNIT_BIST)

# Run each testbench; the run passes only on its PASS line
unit-control-regs: $(CONTROL_UNIT_DIR)/control_tb_good
	vvp -n $< | tee $(CONTROL_UNIT_DIR)/control_tb.log
	grep -q '^PASS control_tb' $(CONTROL_UNIT_DIR)/control_tb.log

unit-control-tap: $(CONTROL_UNIT_DIR)/tap_tb_good
	vvp -n $< | tee $(CONTROL_UNIT_DIR)/tap_tb.log
	grep -q '^PASS tap_tb' $(CONTROL_UNIT_DIR)/tap_tb.log

unit-control-mbist: $(CONTROL_UNIT_DIR)/mbist_tb
	vvp -n $< | tee $(CONTROL_UNIT_DIR)/mbist_tb.log
	grep -q '^PASS mbist_tb' $(CONTROL_UNIT_DIR)/mbist_tb.log

# Broken builds and a faulty macro; each run must report FAIL
unit-control-bad: $(CONTROL_UNIT_DIR)/control_tb_FAULT_NO_CORE_RESET $(CONTROL_UNIT_DIR)/control_tb_FAULT_NO_AXI_RESET \
		$(CONTROL_UNIT_DIR)/tap_tb_FAULT_NO_TAP_RESET_IN_CORE $(CONTROL_UNIT_DIR)/mbist_tb
	vvp -n $(CONTROL_UNIT_DIR)/control_tb_FAULT_NO_CORE_RESET > $(CONTROL_UNIT_DIR)/bad_core_reset.log
	grep '^FAIL control_tb' $(CONTROL_UNIT_DIR)/bad_core_reset.log
	vvp -n $(CONTROL_UNIT_DIR)/control_tb_FAULT_NO_AXI_RESET > $(CONTROL_UNIT_DIR)/bad_axi_reset.log
	grep '^FAIL control_tb' $(CONTROL_UNIT_DIR)/bad_axi_reset.log
	vvp -n $(CONTROL_UNIT_DIR)/tap_tb_FAULT_NO_TAP_RESET_IN_CORE > $(CONTROL_UNIT_DIR)/bad_tap_reset.log
	grep '^FAIL tap_tb' $(CONTROL_UNIT_DIR)/bad_tap_reset.log
	vvp -n $(CONTROL_UNIT_DIR)/mbist_tb +stuck_unexpected > $(CONTROL_UNIT_DIR)/bad_stuck.log
	grep '^FAIL mbist_tb' $(CONTROL_UNIT_DIR)/bad_stuck.log

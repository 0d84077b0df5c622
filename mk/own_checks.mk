# Own checks: SLVT share, clock skew, clock-tree IR drop, scan shift and gate-level BIST

OWN_DIR = build/own
OWN_THREADS = 2
OWN_OPENROAD = openroad -exit -no_init -threads $(OWN_THREADS)
OWN_RESULTS = build/flow/results/asap7/glassfish_ft/base
OWN_LATEST_ODB = $(lastword $(wildcard $(addprefix $(OWN_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

.PHONY: own-checks own-checks-bad

# The clock-tree IR check reads the voltage files of a whole sign-off run, so run it after one
own-checks: check-slvt check-skew check-clock-ir scan-shift gate-bist

own-checks-bad: check-slvt-bad check-skew-bad check-clock-ir-bad scan-shift-bad gate-bist-bad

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

.PHONY: scan-shift scan-shift-bad

# Scan shift through every chain of the stitched netlist
SCAN_ODB ?= $(OWN_LATEST_ODB)
SCAN_CHAINS ?= $(OWN_RESULTS)/scan_chains.txt
SCAN_DIR = $(OWN_DIR)/scan_shift
KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODELS = sim/fakeram7_256x256.v sim/fakeram7_2048x39.v sim/fakeregfile_64x64.v
SCAN_LENGTHS = $$(awk '/^chain /{printf "+length%d=%d ", $$2, $$6}' $(SCAN_CHAINS))

# Build and run the shift bench on one netlist: $(1) netlist, $(2) run name
define scan_shift_run
	tclsh scripts/scan_shift/sim_netlist.tcl $(1) $(SCAN_DIR)/$(2)_sim.v $(SCAN_DIR)/$(2)_flops.v
	iverilog -g2012 -o $(SCAN_DIR)/$(2).vvp -s scan_shift_tb scripts/scan_shift/scan_shift_tb.v \
		$(SCAN_DIR)/$(2)_flops.v $(SCAN_DIR)/$(2)_sim.v $(MACRO_MODELS) $(KIT_MODELS)
	test -s $(SCAN_CHAINS)
	vvp -n $(SCAN_DIR)/$(2).vvp $(SCAN_LENGTHS) 2>&1 | tee $(SCAN_DIR)/$(2).log
endef

scan-shift:
	@mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(SCAN_DIR)/netlist.v $(OWN_OPENROAD) scripts/scan_shift/write_netlist.tcl
	$(call scan_shift_run,$(SCAN_DIR)/netlist.v,shift)
	@grep -q '^SCAN-SHIFT PASS' $(SCAN_DIR)/shift.log

# Cut one link in the middle of chain 7; the shift must fail there
scan-shift-bad:
	@mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(SCAN_DIR)/cut_netlist.v $(OWN_OPENROAD) tests/cases/scan_cut_link.tcl
	$(call scan_shift_run,$(SCAN_DIR)/cut_netlist.v,shift_cut)
	@grep -q '^SCAN-SHIFT FAIL' $(SCAN_DIR)/shift_cut.log || { echo "scan-shift-bad: the shift passed with a cut chain"; exit 1; }
	@grep -q '^scan-shift: chain  7 .* [1-9][0-9]* mismatches' $(SCAN_DIR)/shift_cut.log || \
		{ echo "scan-shift-bad: chain 7 showed no mismatch"; exit 1; }
	@echo "scan-shift-bad: the shift failed on the cut chain, as it must"

.PHONY: gate-bist gate-bist-bad gate-bist-race

# Memory BIST through the TAP on the latest netlist, in Verilator
BIST_NETLIST ?= $(firstword $(wildcard $(OWN_RESULTS)/6_final.v) $(OWN_RESULTS)/1_2_yosys.v)
BIST_DIR = $(OWN_DIR)/gate_bist
BIST_CELLS = $(BIST_DIR)/asap7_cells.v
BIST_SEEDS ?= 1 2 3
BIST_VERILATOR = verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
BIST_MODELS = $(BIST_CELLS) tests/gate_bist/clock_gates.v

# Cell models from the kit's Liberty, clock gates by hand
$(BIST_CELLS): scripts/gate_bist/cell_models.tcl
	@mkdir -p $(BIST_DIR)
	BIST_CELLS=$@ yosys -q -c scripts/gate_bist/cell_models.tcl

# Build a bench: $(1) top module, $(2) sources, $(3) run name
define gate_bist_build
	@echo "gate-bist: building $(3) in $(BIST_DIR)/$(3)_obj"
	$(BIST_VERILATOR) --top-module $(1) --Mdir $(BIST_DIR)/$(3)_obj -o $(3) $(2) > $(BIST_DIR)/$(3)_build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BIST_DIR)/$(3)_build.log; echo "gate-bist: $(3) did not build"; exit 1; }
	@grep '^- Verilator: Walltime' $(BIST_DIR)/$(3)_build.log
endef

# Run a bench once per seed; every flip-flop and memory word starts random
define gate_bist_seeds
	rm -f $(BIST_DIR)/$(1).log
	for seed in $(BIST_SEEDS); do \
		echo "gate-bist: $(1), seed $$seed" | tee -a $(BIST_DIR)/$(1).log; \
		timeout 1200 $(BIST_DIR)/$(1)_obj/$(1) +verilator+seed+$$seed +verilator+rand+reset+2 2>&1 | tee -a $(BIST_DIR)/$(1).log; \
	done
endef

# Shift register across a tree of 0 to 16 buffers and two clock gates
# The flip-flop models load with nonblocking assignments, and Verilator settles
# the buffers and clock gates of the tree before it applies them. A flip-flop
# late in the tree then never sees a value loaded on the same edge. The bench
# fails if a change of models or simulator breaks this.
gate-bist-race: $(BIST_CELLS)
	$(call gate_bist_build,clock_race_tb,tests/gate_bist/clock_race_tb.v tests/gate_bist/clock_race.v $(BIST_MODELS),race)
	$(call gate_bist_seeds,race)
	@test $$(grep -c '^CLOCK-RACE PASS' $(BIST_DIR)/race.log) -eq $(words $(BIST_SEEDS)) || \
		{ echo "gate-bist-race: a flip-flop took a value loaded on the same edge"; exit 1; }

# The netlist is read as written, with LVT, RVT and SLVT cells on their own models
gate-bist: gate-bist-race
	test -s $(BIST_NETLIST)
	@echo "gate-bist: netlist $(BIST_NETLIST)"
	$(call gate_bist_build,gate_bist_tb,tests/gate_bist/gate_bist_tb.v $(BIST_NETLIST) $(MACRO_MODELS) $(BIST_MODELS),bist)
	$(call gate_bist_seeds,bist)
	@test $$(grep -c '^GATE-BIST PASS' $(BIST_DIR)/bist.log) -eq $(words $(BIST_SEEDS)) || \
		{ echo "gate-bist: not every seed passed"; exit 1; }

# Hold bit 12 of the free-bitmap read data at 1; only that macro may fail
BIST_STUCK_MACROS = $(filter-out sim/fakeregfile_64x64.v,$(MACRO_MODELS)) $(BIST_DIR)/fakeregfile_64x64_stuck.v

gate-bist-bad: gate-bist-race
	test -s $(BIST_NETLIST)
	@echo "gate-bist-bad: netlist $(BIST_NETLIST)"
	sed 's/rdata_out <= mem\[raddr_in\];/rdata_out <= mem[raddr_in] | 64'"'"'h1000;/' sim/fakeregfile_64x64.v > $(BIST_DIR)/fakeregfile_64x64_stuck.v
	grep -q "64'h1000" $(BIST_DIR)/fakeregfile_64x64_stuck.v
	$(call gate_bist_build,gate_bist_tb,tests/gate_bist/gate_bist_tb.v $(BIST_NETLIST) $(BIST_STUCK_MACROS) $(BIST_MODELS),bist_stuck)
	$(call gate_bist_seeds,bist_stuck)
	@test $$(grep -c '^GATE-BIST FAIL: result 1000000000001 ' $(BIST_DIR)/bist_stuck.log) -eq $(words $(BIST_SEEDS)) || \
		{ echo "gate-bist-bad: the run did not report the free bitmap alone as failed"; exit 1; }
	@echo "gate-bist-bad: BIST failed on the stuck free-bitmap bit, as it must"

.PHONY: check-clock-ir check-clock-ir-bad

# Static drop at every clock-tree cell, from the sign-off run's voltage files
CLOCK_IR_ODB ?= $(OWN_RESULTS)/6_final.odb
CLOCK_IR_DIR ?= build/signoff-full/ir
CLOCK_IR_SUPPLY = 0.77
CLOCK_IR_CASE = tests/cases/clock_ir
CLOCK_IR_CASE_ENV = CLOCK_IR_DEF=$(CLOCK_IR_CASE)/clock_tree.def CLOCK_IR_SUPPLY=$(CLOCK_IR_SUPPLY) \
	CLOCK_IR_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"

check-clock-ir:
	@mkdir -p $(OWN_DIR)
	CLOCK_IR_ODB=$(CLOCK_IR_ODB) CLOCK_IR_DIR=$(CLOCK_IR_DIR) CLOCK_IR_SUPPLY=$(CLOCK_IR_SUPPLY) \
		$(OWN_OPENROAD) scripts/check_clock_ir.tcl 2>&1 | tee $(OWN_DIR)/check_clock_ir.log
	@grep -q '^CHECK-CLOCK-IR PASS' $(OWN_DIR)/check_clock_ir.log

# The hand-written case passes as written and fails with one clock buffer 1.9% low
check-clock-ir-bad:
	@mkdir -p $(OWN_DIR)
	$(CLOCK_IR_CASE_ENV) CLOCK_IR_DIR=$(CLOCK_IR_CASE)/pass $(OWN_OPENROAD) scripts/check_clock_ir.tcl 2>&1 | tee $(OWN_DIR)/check_clock_ir_case.log
	@grep -q '^CHECK-CLOCK-IR PASS: 6 clock-tree cells' $(OWN_DIR)/check_clock_ir_case.log || \
		{ echo "check-clock-ir-bad: the hand-written case did not pass with its six clock-tree cells"; exit 1; }
	$(CLOCK_IR_CASE_ENV) CLOCK_IR_DIR=$(CLOCK_IR_CASE)/drop $(OWN_OPENROAD) scripts/check_clock_ir.tcl > $(OWN_DIR)/check_clock_ir_bad.log 2>&1; \
		status=$$?; cat $(OWN_DIR)/check_clock_ir_bad.log; \
		if [ $$status -eq 0 ]; then echo "check-clock-ir-bad: the check accepted the low clock buffer"; exit 1; fi
	@grep -q '^check-clock-ir: VDD: clk_leaf (BUFx2_ASAP7_75t_R on clk) drops' $(OWN_DIR)/check_clock_ir_bad.log || \
		{ echo "check-clock-ir-bad: the check stopped for another reason"; exit 1; }
	@echo "check-clock-ir-bad: the check refused the low clock buffer, as it must"

.PHONY: check-skew check-skew-bad

# Core clock skew at both corners, on the latest database with a clock tree
SKEW_ODB ?= $(lastword $(wildcard $(addprefix $(OWN_RESULTS)/,4_cts.odb 5_route.odb 6_final.odb)))
SKEW_SPEF ?= $(wildcard $(basename $(SKEW_ODB)).spef)
SKEW_SDC = constraints/func.sdc

check-skew:
	@mkdir -p $(OWN_DIR)
	@test -n "$(SKEW_ODB)" || { echo "CHECK-SKEW FAIL: no database after clock tree synthesis in $(OWN_RESULTS)"; exit 1; }
	for corner in SS FF; do \
		SKEW_CORNER=$$corner SKEW_ODB=$(SKEW_ODB) SKEW_SDC=$(SKEW_SDC) SKEW_SPEF=$(SKEW_SPEF) \
			$(OWN_OPENROAD) scripts/check_skew.tcl 2>&1 | tee $(OWN_DIR)/check_skew_$$corner.log; \
	done
	@grep -q '^CHECK-SKEW PASS: SS ' $(OWN_DIR)/check_skew_SS.log
	@grep -q '^CHECK-SKEW PASS: FF ' $(OWN_DIR)/check_skew_FF.log

# Delay one flip-flop's clock, then one SRAM's, by sixteen buffers; the check must refuse each copy
check-skew-bad:
	@mkdir -p $(OWN_DIR)
	@test -n "$(SKEW_ODB)" || { echo "check-skew-bad: no database after clock tree synthesis in $(OWN_RESULTS)"; exit 1; }
	@for case in flop macro; do \
		SKEW_SOURCE_ODB=$(SKEW_ODB) SKEW_BAD_ODB=$(OWN_DIR)/skew_late_$$case.odb $(OWN_OPENROAD) tests/cases/skew_late_$$case.tcl \
			| tee $(OWN_DIR)/skew_late_$$case.log; \
		SKEW_CORNER=SS SKEW_ODB=$(OWN_DIR)/skew_late_$$case.odb SKEW_SDC=$(SKEW_SDC) SKEW_SPEF= \
			$(OWN_OPENROAD) scripts/check_skew.tcl > $(OWN_DIR)/check_skew_bad_$$case.log 2>&1; \
		status=$$?; cat $(OWN_DIR)/check_skew_bad_$$case.log; \
		if [ $$status -eq 0 ]; then echo "check-skew-bad: the check accepted the late $$case"; exit 1; fi; \
		sink=$$(sed -n "s/^skew_late_$$case: sixteen buffers before //p" $(OWN_DIR)/skew_late_$$case.log); \
		test -n "$$sink" && grep '^check-skew: SS: latest sink ' $(OWN_DIR)/check_skew_bad_$$case.log | grep -qF " at $$sink" && \
		grep -q '^CHECK-SKEW FAIL: SS core_clk spread' $(OWN_DIR)/check_skew_bad_$$case.log || \
			{ echo "check-skew-bad: the check stopped for another reason on the late $$case"; exit 1; }; \
		echo "check-skew-bad: the check refused the late $$case, as it must"; \
	done

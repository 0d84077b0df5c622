# Power-virus vectors and SRAM power

VIRUS_DIR = build/virus
VIRUS_THREADS = 2
VIRUS_SIGNOFF ?= build/signoff-full
VIRUS_RUN ?=
VIRUS_TEST = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb'))['power']['workload'])")
VIRUS_PLUSARGS = $(shell python3 -c "import json; runs = json.load(open('design.json'))['bench']['plusargs']; \
	print(next(run for run in runs if run.split()[0] == '+$(VIRUS_TEST)'))")
VIRUS_WRITER = python3 scripts/virus/write_vectors.py --period-ns $(BENCH_PERIOD) --rtl rtl/glassfish_ft.v
VIRUS_POWER_TABLE = python3 scripts/virus/power_table.py --limits signoff/glassfish_ft.limits.toml

.PHONY: virus virus-bad virus-power virus-power-bad

# Bench with the dump module bound in, beside the bench's own build
$(VIRUS_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_SOURCES) tb/glassfish_ft_tests.svh $(BENCH_MODELS) design.json \
		scripts/virus/port_dump.sv
	mkdir -p $(VIRUS_DIR)
	@echo "virus: building the bench with the port dump in $(VIRUS_DIR)/obj"
	$(call bench_build,$(VIRUS_DIR),$(VIRUS_THREADS),$(BENCH_RTL) $(BENCH_SOURCES) scripts/virus/port_dump.sv)

# The workload run with sign-off's seed and period, dumping every core edge
$(VIRUS_DIR)/workload.log $(VIRUS_DIR)/dump.txt &: $(VIRUS_DIR)/obj/bench
	@echo "virus: running $(VIRUS_PLUSARGS) with the port dump"
	$(VIRUS_DIR)/obj/bench $(VIRUS_PLUSARGS) +verilator+seed+1 +period_ns=$(BENCH_PERIOD) \
		+virus_dump=$(VIRUS_DIR)/dump.txt > $(VIRUS_DIR)/workload.log 2>&1 \
		|| { tail -5 $(VIRUS_DIR)/workload.log; exit 1; }
	@grep -v '^- ' $(VIRUS_DIR)/workload.log | tail -1 | grep -q '^BENCH PASS$$' || \
		{ echo "virus: the workload run did not pass"; tail -5 $(VIRUS_DIR)/workload.log; exit 1; }
	@grep '^FIGURE' $(VIRUS_DIR)/workload.log

# Vectors of the sign-off window, the activity file that sign-off's power check read, and the summary
virus: $(VIRUS_DIR)/workload.log $(VIRUS_DIR)/dump.txt
	@test -s $(VIRUS_SIGNOFF)/activity/activity.tcl || \
		{ echo "virus: no activity file in $(VIRUS_SIGNOFF); set VIRUS_SIGNOFF to a sign-off output folder"; exit 1; }
	cp $(VIRUS_SIGNOFF)/activity/activity.tcl $(VIRUS_DIR)/activity.tcl
	$(VIRUS_WRITER) --log $(VIRUS_DIR)/workload.log --dump $(VIRUS_DIR)/dump.txt \
		--activity $(VIRUS_DIR)/activity.tcl --report $(VIRUS_SIGNOFF)/report.json \
		--vectors $(VIRUS_DIR)/virus_vectors.txt --summary $(VIRUS_DIR)/summary.txt
	@ls -l $(VIRUS_DIR)/virus_vectors.txt

# Cut the dump in the middle of a line; the writer must refuse it
virus-bad: $(VIRUS_DIR)/workload.log $(VIRUS_DIR)/dump.txt
	head -c $$(( $$(stat -c %s $(VIRUS_DIR)/dump.txt) / 2 )) $(VIRUS_DIR)/dump.txt > $(VIRUS_DIR)/dump_cut.txt
	$(VIRUS_WRITER) --log $(VIRUS_DIR)/workload.log --dump $(VIRUS_DIR)/dump_cut.txt \
		--vectors $(VIRUS_DIR)/bad_vectors.txt --summary $(VIRUS_DIR)/bad_summary.txt > $(VIRUS_DIR)/bad.log 2>&1; \
		status=$$?; cat $(VIRUS_DIR)/bad.log; \
		if [ $$status -eq 0 ]; then echo "virus-bad: the writer accepted a cut dump"; exit 1; fi
	@grep -q '^write_vectors: FAIL: .*line [0-9]*' $(VIRUS_DIR)/bad.log || \
		{ echo "virus-bad: the writer stopped for another reason"; exit 1; }
	@echo "virus-bad: the writer refused the cut dump, as it must"

# SRAM power of a sign-off run, as a table for the specification
virus-power:
	@test -n "$(VIRUS_RUN)" || { echo "virus-power: name the sign-off run, for example VIRUS_RUN=r16"; exit 1; }
	@mkdir -p $(VIRUS_DIR)
	$(VIRUS_POWER_TABLE) --run $(VIRUS_RUN) $(VIRUS_SIGNOFF) > $(VIRUS_DIR)/power_table.rst
	@cat $(VIRUS_DIR)/power_table.rst

# Double bank 1's power in a copy of the instance table; the split must no longer add up
virus-power-bad:
	mkdir -p $(VIRUS_DIR)/power_bad/power
	awk -F '\t' -v OFS='\t' '$$1 == "u_bucket_store.u_bank_1.u_ram" { for (k = 3; k <= 6; k++) $$k *= 2 } 1' \
		$(VIRUS_SIGNOFF)/power/instances.tsv > $(VIRUS_DIR)/power_bad/power/instances.tsv
	ln -sf $(abspath $(VIRUS_SIGNOFF))/report.json $(VIRUS_DIR)/power_bad/report.json
	ln -sf $(abspath $(VIRUS_SIGNOFF))/power/power.tcl $(VIRUS_DIR)/power_bad/power/power.tcl
	$(VIRUS_POWER_TABLE) --run bad $(VIRUS_DIR)/power_bad > $(VIRUS_DIR)/power_bad.log 2>&1; \
		status=$$?; cat $(VIRUS_DIR)/power_bad.log; \
		if [ $$status -eq 0 ]; then echo "virus-power-bad: the table was built on a doubled bank 1"; exit 1; fi
	@grep -q '^power_table: FAIL: .* do not add up' $(VIRUS_DIR)/power_bad.log || \
		{ echo "virus-power-bad: the script stopped for another reason"; exit 1; }
	@echo "virus-power-bad: the script refused the doubled bank 1, as it must"

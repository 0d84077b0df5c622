# Unit test of the hash and cookie path

COOKIE_UNIT_DIR = build/crypto/unit
COOKIE_UNIT_RTL = rtl/fingerprint_hash.v rtl/flow_hash.v rtl/prefix_adder.v rtl/siphash_round.v \
	rtl/siphash_mac.v rtl/cookie_unit.v
COOKIE_UNIT_TB = tests/unit/cookie_path_tb.sv
COOKIE_UNIT_VECTORS = tests/cases/cookie_path_vectors.txt

.PHONY: unit-cookie unit-cookie-verilator unit-cookie-icarus unit-cookie-reference unit-cookie-bad

unit-cookie: unit-cookie-reference unit-cookie-verilator unit-cookie-icarus

# Check the reference against SipHash-2-4 and regenerate the vectors
unit-cookie-reference:
	mkdir -p $(COOKIE_UNIT_DIR)
	python3 tests/unit/cookie_reference.py --output $(COOKIE_UNIT_DIR)/cookie_path_vectors.txt
	diff -q $(COOKIE_UNIT_DIR)/cookie_path_vectors.txt $(COOKIE_UNIT_VECTORS)

$(COOKIE_UNIT_DIR)/verilator/cookie_path_tb: $(COOKIE_UNIT_TB) $(COOKIE_UNIT_RTL)
	mkdir -p $(COOKIE_UNIT_DIR)
	verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Mdir $(COOKIE_UNIT_DIR)/verilator \
		--top-module cookie_path_tb -o cookie_path_tb $(COOKIE_UNIT_TB) $(COOKIE_UNIT_RTL)

$(COOKIE_UNIT_DIR)/cookie_path_tb.vvp: $(COOKIE_UNIT_TB) $(COOKIE_UNIT_RTL)
	mkdir -p $(COOKIE_UNIT_DIR)
	iverilog -g2012 -o $@ -s cookie_path_tb $(COOKIE_UNIT_TB) $(COOKIE_UNIT_RTL)

# Run both simulators; each run passes only on its PASS line
unit-cookie-verilator: $(COOKIE_UNIT_DIR)/verilator/cookie_path_tb $(COOKIE_UNIT_VECTORS)
	$< +vectors=$(COOKIE_UNIT_VECTORS) | tee $(COOKIE_UNIT_DIR)/verilator.log
	grep -q '^PASS cookie_path_tb' $(COOKIE_UNIT_DIR)/verilator.log

unit-cookie-icarus: $(COOKIE_UNIT_DIR)/cookie_path_tb.vvp $(COOKIE_UNIT_VECTORS)
	vvp -n $< +vectors=$(COOKIE_UNIT_VECTORS) | tee $(COOKIE_UNIT_DIR)/icarus.log
	grep -q '^PASS cookie_path_tb' $(COOKIE_UNIT_DIR)/icarus.log

# Flip one expected cookie bit; the run must report FAIL
unit-cookie-bad: $(COOKIE_UNIT_DIR)/verilator/cookie_path_tb $(COOKIE_UNIT_VECTORS)
	$< +vectors=$(COOKIE_UNIT_VECTORS) +inject_error > $(COOKIE_UNIT_DIR)/bad.log
	grep '^FAIL cookie_path_tb' $(COOKIE_UNIT_DIR)/bad.log

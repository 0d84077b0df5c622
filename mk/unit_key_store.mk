# Unit test of the key-store port share

KEY_UNIT_DIR = build/key_store/unit
KEY_UNIT_RTL = rtl/key_store.v rtl/key_ram.v sim/fakeram7_2048x39.v
KEY_UNIT_TB = tests/unit/key_store_tb.sv

.PHONY: unit-key-store unit-key-store-bad

$(KEY_UNIT_DIR)/key_store_tb: $(KEY_UNIT_TB) $(KEY_UNIT_RTL)
	mkdir -p $(KEY_UNIT_DIR)
	iverilog -g2012 -o $@ -s key_store_tb $(KEY_UNIT_TB) $(KEY_UNIT_RTL)

# The run passes only on its PASS line
unit-key-store: $(KEY_UNIT_DIR)/key_store_tb
	vvp -n $< | tee $(KEY_UNIT_DIR)/key_store_tb.log
	grep -q '^PASS key_store_tb' $(KEY_UNIT_DIR)/key_store_tb.log

# Copy the key store with any renewal free to give way, without the run of
# four writing decisions; the run must report FAIL. The copy is refused
# unless exactly one line changed.
unit-key-store-bad: $(KEY_UNIT_TB) $(KEY_UNIT_RTL)
	mkdir -p $(KEY_UNIT_DIR)/bad
	sed 's/(~write_all & (run_before == WRITE_RUN))/~write_all/' rtl/key_store.v > $(KEY_UNIT_DIR)/bad/key_store.v
	test $$(diff rtl/key_store.v $(KEY_UNIT_DIR)/bad/key_store.v | grep -c '^>') -eq 1
	iverilog -g2012 -o $(KEY_UNIT_DIR)/bad/key_store_tb -s key_store_tb $(KEY_UNIT_TB) \
		$(KEY_UNIT_DIR)/bad/key_store.v rtl/key_ram.v sim/fakeram7_2048x39.v
	vvp -n $(KEY_UNIT_DIR)/bad/key_store_tb > $(KEY_UNIT_DIR)/bad/key_store_tb.log
	grep '^FAIL key_store_tb' $(KEY_UNIT_DIR)/bad/key_store_tb.log

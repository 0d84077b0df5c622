# Bench at another slot count

SLOTS ?= 8
SLOTS_DIR = build/tb_slots$(SLOTS)
SLOTS_RTL = $(patsubst rtl/%,$(SLOTS_DIR)/rtl/%,$(BENCH_RTL))
SLOTS_SOURCES = $(patsubst model/%,$(SLOTS_DIR)/model/%,$(BENCH_SOURCES))
SLOTS_TEST ?= fixed_threshold

.PHONY: bench-slots bench-slots-churn

# Copy the RTL and the reference model with the slot count changed. The
# copy is refused unless each file changed in exactly one line.
$(SLOTS_DIR)/.stamp: $(BENCH_RTL) $(BENCH_SOURCES) mk/bench_slots.mk
	@echo "bench-slots: copying the RTL and the model with SLOTS = $(SLOTS)"
	rm -rf $(SLOTS_DIR)/rtl $(SLOTS_DIR)/model
	mkdir -p $(SLOTS_DIR)/rtl $(SLOTS_DIR)/model
	cp rtl/*.v $(SLOTS_DIR)/rtl/
	cp model/glassfish_model.sv $(SLOTS_DIR)/model/
	sed -i 's/^    parameter SLOTS = 4$$/    parameter SLOTS = $(SLOTS)/' $(SLOTS_DIR)/rtl/glassfish_ft.v
	sed -i 's/^  localparam int SLOTS = 4;$$/  localparam int SLOTS = $(SLOTS);/' $(SLOTS_DIR)/model/glassfish_model.sv
	test $$(grep -c '^    parameter SLOTS = $(SLOTS)$$' $(SLOTS_DIR)/rtl/glassfish_ft.v) -eq 1
	test $$(grep -c '^  localparam int SLOTS = $(SLOTS);$$' $(SLOTS_DIR)/model/glassfish_model.sv) -eq 1
	test $$(diff rtl/glassfish_ft.v $(SLOTS_DIR)/rtl/glassfish_ft.v | grep -c '^>') -le 1
	test $$(diff model/glassfish_model.sv $(SLOTS_DIR)/model/glassfish_model.sv | grep -c '^>') -le 1
	touch $@

$(SLOTS_DIR)/obj/bench: $(SLOTS_DIR)/.stamp tb/glassfish_ft_tests.svh $(BENCH_MODELS) design.json
	@echo "bench-slots: building the bench with SLOTS = $(SLOTS)"
	$(call bench_build,$(SLOTS_DIR),$(BENCH_THREADS),$(SLOTS_RTL) $(SLOTS_SOURCES))

# Run one test on the copy; it passes only on its BENCH PASS line
define slots_run
	@echo "bench-slots: running +test=$(1) with SLOTS = $(SLOTS)"
	@log=$(SLOTS_DIR)/$(1).log; \
	start=$$(date +%s.%N); \
	$(SLOTS_DIR)/obj/bench +test=$(1) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	printf 'bench-slots: the run took %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(slots|cycles |lookups|FIGURE|inserts|ERROR|BENCH|back_to_back|with_hits)' $$log | head -40; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || grep -q '%Error' $$log; then \
		echo "bench-slots: +test=$(1) failed with SLOTS = $(SLOTS), see $$log"; exit 1; fi
	@echo "bench-slots: +test=$(1) passed with SLOTS = $(SLOTS)"
endef

# One run of the cookie traffic at a fixed threshold, for example
# make bench-slots SLOTS=6. SLOTS_TEST=full_table goes on with the table
# held full by entries that live 10,000 cycles.
bench-slots: $(SLOTS_DIR)/obj/bench
	$(call slots_run,$(SLOTS_TEST))

# Deletes and inserts at capacity at full rate, which the sign-off bench
# runs at four slots inside full_buckets
bench-slots-churn: $(SLOTS_DIR)/obj/bench
	$(call slots_run,delete_churn)

# Murphi models of the table update pipeline

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_NAMES := update_messages update_pipeline update_messages_move update_pipeline_move

# Relocation needs a full bucket pair and a free pointer, which the plan's
# size cannot reach, so each model also runs at one slot per bucket with
# three flows. The scrubber is left out there to stay within the time limit.
MODEL_MOVE_SIZE := -e 's/^  FLOWS: 2;/  FLOWS: 3;/' \
                   -e 's/^  POINTERS: 2;/  POINTERS: 3;/' \
                   -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
                   -e 's/^  BUCKETS1: 1;/  BUCKETS1: 2;/' \
                   -e 's/^  SPLIT_FINGERPRINT: false;/  SPLIT_FINGERPRINT: true;/' \
                   -e 's/^  SCRUBBER: true;/  SCRUBBER: false;/' \
                   -e 's/^  OTHER_FLOWS_DELETE: true;/  OTHER_FLOWS_DELETE: false;/'

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.m) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name (limit $(MODEL_TIME_LIMIT) s)"; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log || true; \
	  if [ $$status -eq 124 ]; then echo "model: $$name timed out"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log || tail -5 $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name failed, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

$(MODEL_BUILD)/%_move.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_MOVE_SIZE) $< > $@
	test $$(grep -c -E '^  (FLOWS: 3|POINTERS: 3|SLOTS: 1|BUCKETS1: 2|SPLIT_FINGERPRINT: true|SCRUBBER: false);' $@) -eq 6

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

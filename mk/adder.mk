# Proof of the kit-cell prefix adder against a + b, and its failure on a wrong reference

ADDER_DIR = build/adder_proof

.PHONY: adder-proof adder-proof-bad

adder-proof:
	@mkdir -p $(ADDER_DIR)
	ADDER_REFERENCE=tests/cases/reference_adder.v yosys -q -c scripts/adder_proof.tcl 2>&1 | tee $(ADDER_DIR)/proof.log
	@grep -q '^ADDER-PROOF PASS' $(ADDER_DIR)/proof.log

adder-proof-bad:
	@mkdir -p $(ADDER_DIR)
	ADDER_REFERENCE=tests/cases/reference_adder_bad.v yosys -q -c scripts/adder_proof.tcl > $(ADDER_DIR)/proof_bad.log 2>&1; \
		status=$$?; cat $(ADDER_DIR)/proof_bad.log; \
		if [ $$status -eq 0 ]; then echo "adder-proof-bad: the proof accepted a + b + 1"; exit 1; fi
	@grep -q 'Called with -verify and proof did fail' $(ADDER_DIR)/proof_bad.log || \
		{ echo "adder-proof-bad: the proof stopped for another reason"; exit 1; }
	@echo "adder-proof-bad: the proof refused the wrong reference, as it must"

# Formal proofs

YOSYS ?= yosys
PROVE_DIR := build/prove

.PHONY: prove prove-compactor prove-schedule
prove: prove-compactor prove-schedule
	@echo "prove: passed"

prove-compactor:
	@mkdir -p $(PROVE_DIR)
	@echo "prove: slice_compactor network equals a reference compaction"
	@echo "prove: all 2^32 lane patterns, row counts 0 to 15"
	$(YOSYS) -q -l $(PROVE_DIR)/compactor.log -s formal/compactor.ys
	@grep -q "SUCCESS" $(PROVE_DIR)/compactor.log

prove-schedule:
	@mkdir -p $(PROVE_DIR)
	@echo "prove: schedule and count invariants hold after every reset, by induction"
	$(YOSYS) -q -l $(PROVE_DIR)/schedule.log -s formal/schedule.ys
	@grep -q "Induction step proven: SUCCESS" $(PROVE_DIR)/schedule.log

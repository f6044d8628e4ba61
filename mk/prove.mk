# Compactor proof

YOSYS ?= yosys
PROVE_DIR := build/prove

.PHONY: prove
prove:
	@mkdir -p $(PROVE_DIR)
	@echo "prove: slice_compactor network equals a reference compaction"
	@echo "prove: all 2^32 lane patterns, row counts 0 to 15"
	$(YOSYS) -q -l $(PROVE_DIR)/compactor.log -s formal/compactor.ys
	@grep -q "SUCCESS" $(PROVE_DIR)/compactor.log
	@echo "prove: passed"

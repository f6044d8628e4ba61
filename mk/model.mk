# Murphi models, checked with rumur from the Debian package rumur

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := protocol pipeline

.PHONY: model $(MODELS:%=model-%) model-release-at-read

model: $(MODELS:%=model-%) model-release-at-read

# Generate and compile each verifier
MODEL_VERIFIERS := $(MODELS:%=$(MODEL_DIR)/%) $(MODEL_DIR)/protocol-release-at-read

$(MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/protocol-release-at-read.c: $(MODEL_DIR)/protocol-release-at-read.m
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each model, which must finish in time with no error
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%
	@echo "model: checking $* (time limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran out of time"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A3 'error trace for\|not hit' $(MODEL_DIR)/$*.log; \
	  echo "model: $* FAILED, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1
	@echo "model: $* passed"

# The protocol with slots released at read time must fail on the first
# design's fault, to show that the checks still see it.
$(MODEL_DIR)/protocol-release-at-read.m: model/protocol.m
	@mkdir -p $(MODEL_DIR)
	sed 's/RELEASE_AT_READ: false;/RELEASE_AT_READ: true;/' $< > $@
	@grep -q 'RELEASE_AT_READ: true;' $@ || { echo "model: switch RELEASE_AT_READ not found"; exit 1; }

model-release-at-read: $(MODEL_DIR)/protocol-release-at-read
	@echo "model: checking that a release at read time is caught"
	@timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/protocol-release-at-read.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: protocol-release-at-read ran out of time"; exit 1; \
	fi; \
	if ! grep -q 'slot released while the top holds its token' $(MODEL_DIR)/protocol-release-at-read.log; then \
	  echo "model: protocol-release-at-read FAILED to find the fault"; exit 1; \
	fi
	@echo "model: protocol-release-at-read failed as expected"

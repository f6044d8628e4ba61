# Function-level checks

.PHONY: scan-shift scan-shift-slice scan-shift-top four-state gatesim-slice-random
.PHONY: scan-shift-selftest four-state-selftest gatesim-slice-random-selftest checks-selftest

CHECKS_DIR = build/checks
CHECKS_THREADS ?= 4
CHECKS_SLICE_PLACE = build/slice/place
CHECKS_TOP_PLACE = build/top/place
CHECKS_SLICE_SYNTH = build/slice/synth

# Copy the kit's RVT cell models under the LVT and SLVT names, outside the
# repository, because the kit has no models of the other two flavours
CHECKS_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MODEL_GROUPS = AO INVBUF OA SIMPLE SEQ
CHECKS_CELL_DIR = $(CHECKS_DIR)/cells
CHECKS_CELL_MODELS = $(foreach group,$(CHECKS_MODEL_GROUPS),$(foreach vt,R L SL,$(CHECKS_CELL_DIR)/$(group)_$(vt).v))
CHECKS_SRAM_MODEL = sim/fakeram_256x128.sv

$(CHECKS_CELL_MODELS) &: $(wildcard $(CHECKS_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(CHECKS_CELL_DIR)
	@for group in $(CHECKS_MODEL_GROUPS); do \
	  source=$$(ls $(CHECKS_KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v 2>/dev/null | head -1); \
	  if [ -z "$$source" ]; then \
	    echo "checks: FAIL missing cell models of group $$group in $(CHECKS_KIT_MODELS)"; exit 1; \
	  fi; \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(CHECKS_CELL_DIR)/$${group}_$$vt.v; \
	  done; \
	done
	@echo "checks: cell models for R, L and SL in $(CHECKS_CELL_DIR)"

# Scan shift through every chain of the placed netlists
SCAN_SLICE_NETLIST ?= $(CHECKS_SLICE_PLACE)/gsob_slice.v
SCAN_SLICE_CHAINS ?= $(CHECKS_SLICE_PLACE)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(CHECKS_TOP_PLACE)/gsob_top.v
SCAN_TOP_CHAINS ?= $(CHECKS_TOP_PLACE)/scan_chains.txt
SCAN_SLICE_BENCH = tests/scan/scan_driver.sv tests/scan/slice_scan_tb.sv
SCAN_TOP_BENCH = tests/scan/scan_driver.sv tests/scan/slice_scan_stub.sv tests/scan/top_scan_tb.sv
SCAN_SHIFT = python3 scripts/scan_shift.py --simulate '$(CHECKS_GATE_SIM)'
SCAN_SHIFT_SLICE = $(SCAN_SHIFT) --level slice --top slice_scan_tb --bench $(SCAN_SLICE_BENCH) \
	--models $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODEL)
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --level top --top top_scan_tb --bench $(SCAN_TOP_BENCH) \
	--models $(CHECKS_CELL_MODELS)

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(CHECKS_SLICE_PLACE)/gsob_slice.odb $(CHECKS_CELL_MODELS)
	$(SCAN_SHIFT_SLICE) --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) --work $(CHECKS_DIR)/scan/slice

scan-shift-top: $(CHECKS_TOP_PLACE)/gsob_top.odb $(CHECKS_CELL_MODELS)
	$(SCAN_SHIFT_TOP) --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) --work $(CHECKS_DIR)/scan/top

# Four-state reset of the top RTL
FOUR_STATE_SOURCES = $(sort $(wildcard rtl/*.sv)) $(CHECKS_SRAM_MODEL) sim/ICGx1_ASAP7_75t_R.sv \
	tests/reset/top_four_state_tb.sv
FOUR_STATE = python3 scripts/four_state.py --simulate '$(CHECKS_RTL_SIM)' --top top_four_state_tb

four-state:
	$(FOUR_STATE) --sources $(FOUR_STATE_SOURCES) --work $(CHECKS_DIR)/four_state

# Gate-level idle reset of the synthesized slice from random state
GATESIM_NETLIST ?= $(CHECKS_SLICE_SYNTH)/gsob_slice.v
GATESIM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
GATESIM_RANDOM = python3 scripts/gatesim_random.py --simulate '$(CHECKS_RANDOM_SIM)' --top slice_idle_reset_tb \
	--module gsob_slice --bench tests/reset/slice_idle_reset_tb.sv --reset-rtl rtl/top_clock_reset.sv \
	--seeds $(GATESIM_SEEDS)
GATESIM_MODELS = $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODEL)

gatesim-slice-random: $(CHECKS_SLICE_SYNTH)/gsob_slice.v $(CHECKS_CELL_MODELS)
	$(GATESIM_RANDOM) --netlist $(GATESIM_NETLIST) --models $(GATESIM_MODELS) --work $(CHECKS_DIR)/gatesim_random

# Run each check on its bad cases, where it must fail for the reason that the
# case names, and on the design, where it must not fail for that reason
checks-selftest: scan-shift-selftest four-state-selftest gatesim-slice-random-selftest

# Read one key of a case file
case_key = $$(sed -n 's/^$(1): //p' $$case)

# Compare a case's run with the design's (case name, log of the design, log of the case)
define check_case_result
	if ! grep -qF "FAIL $$reason" $(3); then \
	  echo "selftest: $(1) did not fail on $$reason:"; tail -20 $(3); exit 1; \
	fi; \
	if grep -qF "FAIL $$reason" $(2); then \
	  echo "selftest: the design itself fails on $$reason, so $(1) proves nothing"; exit 1; \
	fi; \
	grep -m 3 -F "FAIL $$reason" $(3) | sed 's/^/selftest:   /'
endef

scan-shift-selftest: $(CHECKS_SLICE_PLACE)/gsob_slice.odb $(CHECKS_TOP_PLACE)/gsob_top.odb $(CHECKS_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "selftest: scan shift of the design at both levels"
	@$(SCAN_SHIFT_SLICE) --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --work $(CHECKS_DIR)/selftest/scan_slice > $(CHECKS_DIR)/selftest/scan_slice.log 2>&1 || true
	@$(SCAN_SHIFT_TOP) --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --work $(CHECKS_DIR)/selftest/scan_top > $(CHECKS_DIR)/selftest/scan_top.log 2>&1 || true
	@for case in tests/cases/scan_*.case; do \
	  name=$$(basename $$case .case); \
	  level=$(call case_key,level); \
	  reason=$(call case_key,reason); \
	  edit=$(call case_key,netlist_edit); \
	  missing=$(call case_key,missing); \
	  work=$(CHECKS_DIR)/selftest/$$name; \
	  mkdir -p $$work; \
	  echo "selftest: $$name must fail on $$reason"; \
	  if [ "$$level" = top ]; then \
	    netlist=$(SCAN_TOP_NETLIST); chains=$(SCAN_TOP_CHAINS); \
	  else \
	    netlist=$(SCAN_SLICE_NETLIST); chains=$(SCAN_SLICE_CHAINS); \
	  fi; \
	  if [ -n "$$edit" ]; then \
	    perl -0pe "$$edit" $$netlist > $$work/netlist.v; \
	    if cmp -s $$work/netlist.v $$netlist; then echo "selftest: $$name changed nothing"; exit 1; fi; \
	    netlist=$$work/netlist.v; \
	  fi; \
	  case "$$missing" in \
	    netlist) netlist=$$work/absent.v ;; \
	    chains) chains=$$work/absent_chains.txt ;; \
	  esac; \
	  if [ "$$level" = top ]; then \
	    $(SCAN_SHIFT_TOP) --netlist $$netlist --chains $$chains --work $$work > $$work.log 2>&1; \
	  else \
	    $(SCAN_SHIFT_SLICE) --netlist $$netlist --chains $$chains --work $$work > $$work.log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ]; then echo "selftest: $$name passed, but it must fail"; exit 1; fi; \
	  $(call check_case_result,$$name,$(CHECKS_DIR)/selftest/scan_$$level.log,$$work.log); \
	done
	@echo "selftest: every scan shift case failed for its reason"

four-state-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "selftest: four-state run of the design"
	@$(FOUR_STATE) --sources $(FOUR_STATE_SOURCES) --work $(CHECKS_DIR)/selftest/four_state \
	  > $(CHECKS_DIR)/selftest/four_state.log 2>&1 || true
	@for case in tests/cases/four_state_*.case; do \
	  name=$$(basename $$case .case); \
	  reason=$(call case_key,reason); \
	  file=$(call case_key,rtl_file); \
	  edit=$(call case_key,rtl_edit); \
	  missing=$(call case_key,missing); \
	  work=$(CHECKS_DIR)/selftest/$$name; \
	  mkdir -p $$work; \
	  echo "selftest: $$name must fail on $$reason"; \
	  sources="$(FOUR_STATE_SOURCES)"; \
	  if [ -n "$$file" ]; then \
	    perl -0pe "$$edit" $$file > $$work/$$(basename $$file); \
	    if cmp -s $$work/$$(basename $$file) $$file; then echo "selftest: $$name changed nothing"; exit 1; fi; \
	    sources=$$(echo $$sources | sed "s|$$file|$$work/$$(basename $$file)|"); \
	  fi; \
	  if [ -n "$$missing" ]; then \
	    sources=$$(echo $$sources | sed "s|$$missing|$$work/absent.sv|"); \
	  fi; \
	  if $(FOUR_STATE) --sources $$sources --work $$work > $$work.log 2>&1; then \
	    echo "selftest: $$name passed, but it must fail"; exit 1; \
	  fi; \
	  $(call check_case_result,$$name,$(CHECKS_DIR)/selftest/four_state.log,$$work.log); \
	done
	@echo "selftest: every four-state case failed for its reason"

gatesim-slice-random-selftest: $(CHECKS_SLICE_SYNTH)/gsob_slice.v $(CHECKS_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "selftest: random-state run of the design"
	@$(GATESIM_RANDOM) --netlist $(GATESIM_NETLIST) --models $(GATESIM_MODELS) \
	  --work $(CHECKS_DIR)/selftest/gatesim_random \
	  > $(CHECKS_DIR)/selftest/gatesim_random.log 2>&1 || true
	@for case in tests/cases/gatesim_*.case; do \
	  name=$$(basename $$case .case); \
	  reason=$(call case_key,reason); \
	  edit=$(call case_key,netlist_edit); \
	  missing=$(call case_key,missing); \
	  work=$(CHECKS_DIR)/selftest/$$name; \
	  mkdir -p $$work; \
	  echo "selftest: $$name must fail on $$reason"; \
	  netlist=$(GATESIM_NETLIST); \
	  models="$(GATESIM_MODELS)"; \
	  if [ -n "$$edit" ]; then \
	    perl -0pe "$$edit" $$netlist > $$work/netlist.v; \
	    if cmp -s $$work/netlist.v $$netlist; then echo "selftest: $$name changed nothing"; exit 1; fi; \
	    netlist=$$work/netlist.v; \
	  fi; \
	  if [ -n "$$missing" ]; then \
	    models=$$(echo $$models | tr ' ' '\n' | grep -v "$$missing" | tr '\n' ' '); \
	  fi; \
	  if $(GATESIM_RANDOM) --netlist $$netlist --models $$models --work $$work > $$work.log 2>&1; then \
	    echo "selftest: $$name passed, but it must fail"; exit 1; \
	  fi; \
	  $(call check_case_result,$$name,$(CHECKS_DIR)/selftest/gatesim_random.log,$$work.log); \
	done
	@echo "selftest: every random-state case failed for its reason"

# Measurements beyond the sign-off command

.PHONY: measure measure-parasitics flat-timing clock-skew trunk-share idle-power targets measure-selftest
.PHONY: spares spares-selftest

MEASURE_DIR = build/measure
MEASURE_THREADS ?= 4
MEASURE_SLICE ?= build/slice/eco
MEASURE_TOP ?= build/top/eco
MEASURE_SLICE_LEF ?= build/slice/abstract/gsob_slice_routed.lef
MEASURE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
MEASURE_GRADE ?= constraints/grade.tcl

# OpenSTA times the flat design, one session a thread, several at once
MEASURE_TIMER ?= sta -no_splash -exit
MEASURE_JOBS ?= 4

# Estimate the parasitics of a level without routed wires, which is only
# meant for trial runs on placed data
MEASURE_ESTIMATE ?=

MEASURE_LAYOUT = --timer '$(MEASURE_TIMER)' --extractor '$(MEASURE_EXTRACTOR)' \
	--top $(MEASURE_TOP) --slice $(MEASURE_SLICE) --slice-lef $(MEASURE_SLICE_LEF) --platform $(MEASURE_PLATFORM) --grade $(MEASURE_GRADE) \
	--threads $(MEASURE_THREADS) --jobs $(MEASURE_JOBS) --parasitics $(MEASURE_DIR)/parasitics $(if $(MEASURE_ESTIMATE),--estimate)

# Run the scripts one after the other, because each takes all the threads
.NOTPARALLEL: measure measure-selftest
measure: flat-timing clock-skew trunk-share idle-power targets

# Extract the parasitics of each level that has no SPEF of its own, once for
# the scripts that need them
measure-parasitics:
	python3 scripts/flat_timing.py $(MEASURE_LAYOUT) --parasitics-only --work $(MEASURE_DIR)/parasitics

# Flat timing in every mode and corner. Where sign-off has timed the same
# netlist of the top, the top's registers must meet its clock arrivals.
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= slow fast
FLAT_TIMING_SIGNOFF ?= build/signoff/gsob_top

flat-timing: measure-parasitics
	python3 scripts/flat_timing.py $(MEASURE_LAYOUT) --work $(MEASURE_DIR)/flat_timing \
	  --modes $(FLAT_TIMING_MODES) --corners $(FLAT_TIMING_CORNERS) \
	  $(if $(FLAT_TIMING_SIGNOFF),--signoff $(FLAT_TIMING_SIGNOFF))

# Insertion delay and skew of both domains at the slow corner
clock-skew: measure-parasitics
	python3 scripts/clock_skew.py $(MEASURE_LAYOUT) --work $(MEASURE_DIR)/clock_skew

# Trunk layer share of both levels' clock trunks. Each level's trunk nets are
# found by the definition in flow/lib/trunk_share.py, which the flow's own
# trunk report uses too.
MEASURE_LEFS = $(FLOW_KIT_LEFS) $(MEASURE_SLICE_LEF)
TRUNK_SLICE_DEF ?= $(MEASURE_SLICE)/gsob_slice.def
TRUNK_TOP_DEF ?= $(MEASURE_TOP)/gsob_top.def

trunk-share:
	python3 scripts/trunk_share.py --grade $(MEASURE_GRADE) --lef $(MEASURE_LEFS) \
	  --level gsob_slice $(TRUNK_SLICE_DEF) --level gsob_top $(TRUNK_TOP_DEF)

# Clock gating, SLVT share, slice utilization and channel widths
targets:
	python3 scripts/targets.py --lef $(MEASURE_LEFS) \
	  --slice-def $(MEASURE_SLICE)/gsob_slice.def --top-def $(MEASURE_TOP)/gsob_top.def

# Idle against full-load power, from the workload run on the netlists, or
# from the two windows' activity files where they are named
IDLE_POWER_BENCH = model/gsob_model.sv tb/gsob_port_checks.sv tb/gsob_tb.sv
IDLE_POWER_SAIF ?=

idle-power: measure-parasitics $(CHECKS_CELL_MODELS)
	python3 scripts/idle_power.py $(MEASURE_LAYOUT) --work $(MEASURE_DIR)/idle_power \
	  --run '$(MEASURE_RUN)' --activity '$(MEASURE_ACTIVITY)' --bench $(IDLE_POWER_BENCH) \
	  --models $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODEL) --lef $(MEASURE_LEFS) \
	  $(if $(IDLE_POWER_SAIF),--activity-saif $(IDLE_POWER_SAIF))

# Run each script on its bad case, where it must fail for the reason that the
# case names, and on the design, where it must not fail for that reason. A
# case's level folders link to the design's files, with the one input that
# the case names edited.
MEASURE_CASES ?= $(sort $(wildcard tests/cases/measure_*.case))

measure-selftest: $(CHECKS_CELL_MODELS)
	@mkdir -p $(MEASURE_DIR)/selftest
	@for case in $(MEASURE_CASES); do \
	  name=$$(basename $$case .case); \
	  target=$(call case_key,target); \
	  reason=$(call case_key,reason); \
	  input=$(call case_key,input); \
	  edit=$(call case_key,edit); \
	  options=$(call case_key,options); \
	  work=$(MEASURE_DIR)/selftest/$$name; \
	  saif=; \
	  rm -rf $$work; \
	  mkdir -p $$work/slice $$work/top; \
	  echo "selftest: $$target on the design"; \
	  $(MAKE) --no-print-directory $$target $$options > $$work/design.log 2>&1; \
	  for file in $(MEASURE_SLICE)/gsob_slice.*; do ln -s $$(realpath $$file) $$work/slice/; done; \
	  for file in $(MEASURE_TOP)/gsob_top.*; do ln -s $$(realpath $$file) $$work/top/; done; \
	  case "$$input" in \
	    slice_netlist) files=$$work/slice/gsob_slice.v ;; \
	    slice_def) files=$$work/slice/gsob_slice.def ;; \
	    top_netlist) files=$$work/top/gsob_top.v ;; \
	    top_def) files=$$work/top/gsob_top.def ;; \
	    activity) files="$$work/full.saif $$work/idle.saif"; saif="$$files"; \
	      for window in full idle; do \
	        cp $(MEASURE_DIR)/idle_power/$$window.saif $$work/ || { echo "selftest: $$name has no activity"; exit 1; }; \
	      done ;; \
	    *) echo "selftest: $$name names no known input"; exit 1 ;; \
	  esac; \
	  for file in $$files; do \
	    perl -0pe "$$edit" $$file > $$file.edited || exit 1; \
	    if cmp -s $$file.edited $$file; then echo "selftest: $$name changed nothing in $$file"; exit 1; fi; \
	    rm $$file; mv $$file.edited $$file; \
	  done; \
	  echo "selftest: $$name must fail on $$reason"; \
	  if $(MAKE) --no-print-directory $$target $$options MEASURE_SLICE=$$work/slice MEASURE_TOP=$$work/top \
	    MEASURE_DIR=$$work/measure IDLE_POWER_SAIF="$$saif" \
	    > $$work/case.log 2>&1; then \
	    echo "selftest: $$name passed, but it must fail"; exit 1; \
	  fi; \
	  $(call check_case_result,$$name,$$work/design.log,$$work/case.log); \
	done
	@echo "selftest: every measurement case failed for its reason"

# Spare cell inventory of each routed level, with the count of groups that
# the level's settings ask for
SPARES_DIR = $(FLOW_OUT)/spares
SPARES_SLICE_DEF ?= $(MEASURE_SLICE)/gsob_slice.def
SPARES_TOP_DEF ?= $(MEASURE_TOP)/gsob_top.def
spare_groups = $(shell sed -n 's/^set spare_groups //p' flow/$(1)/setup.tcl)

spares:
	python3 scripts/spare_inventory.py --level gsob_slice --def $(SPARES_SLICE_DEF) \
	  --groups $(call spare_groups,gsob_slice) --report $(SPARES_DIR)/gsob_slice.txt
	python3 scripts/spare_inventory.py --level gsob_top --def $(SPARES_TOP_DEF) \
	  --groups $(call spare_groups,gsob_top) --report $(SPARES_DIR)/gsob_top.txt

# The inventory must pass on the placed slice and fail on a spare input left
# open and on a spare output that drives a net
SPARES_SELFTEST_DEF ?= $(FLOW_SLICE_DIR)/place/gsob_slice.def
SPARES_SELFTEST = python3 scripts/spare_inventory.py --level gsob_slice --groups $(call spare_groups,gsob_slice)

spares-selftest: $(FLOW_SLICE_DIR)/place/gsob_slice.odb
	@mkdir -p $(SPARES_DIR)/selftest
	$(SPARES_SELFTEST) --def $(SPARES_SELFTEST_DEF) --report $(SPARES_DIR)/selftest/design.txt
	@sed 's/( spare_order_0_nand A )//' $(SPARES_SELFTEST_DEF) > $(SPARES_DIR)/selftest/open_input.def
	@if $(SPARES_SELFTEST) --def $(SPARES_DIR)/selftest/open_input.def --report $(SPARES_DIR)/selftest/open_input.txt \
	  > $(SPARES_DIR)/selftest/open_input.log; then echo "spares-selftest: an open input passed"; exit 1; fi
	@grep "FAIL.*spare_order_0_nand leaves A open" $(SPARES_DIR)/selftest/open_input.log
	@sed 's/( spare_order_0_nand A )/( spare_order_0_nand A ) ( spare_order_0_nor Y )/' $(SPARES_SELFTEST_DEF) \
	  > $(SPARES_DIR)/selftest/driven_net.def
	@if $(SPARES_SELFTEST) --def $(SPARES_DIR)/selftest/driven_net.def --report $(SPARES_DIR)/selftest/driven_net.txt \
	  > $(SPARES_DIR)/selftest/driven_net.log; then echo "spares-selftest: a driven net passed"; exit 1; fi
	@grep "FAIL.*spare_order_0_nor drives" $(SPARES_DIR)/selftest/driven_net.log
	@echo "spares-selftest: every bad case failed for its reason"

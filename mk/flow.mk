# Layout flow through placement

FLOW_OUT ?= build
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_GRADE ?= constraints/grade.tcl
SLICE_NETLIST ?= $(FLOW_OUT)/slice/synth/gsob_slice.v
TOP_NETLIST ?= $(FLOW_OUT)/top/synth/gsob_top.v
SLICE_SDC ?= constraints/gsob_slice.func.sdc
TOP_SDC ?= constraints/gsob_top.func.sdc
SLICE_ABSTRACT_FROM ?= place
CHECK_STAGE ?= place

FLOW_SLICE_DIR = $(FLOW_OUT)/slice
FLOW_TOP_DIR = $(FLOW_OUT)/top
FLOW_SLICE_VIEWS = $(FLOW_SLICE_DIR)/abstract/gsob_slice.lef $(FLOW_SLICE_DIR)/abstract/gsob_slice.lib
FLOW_LIB = flow/lib/common.tcl flow/lib/scan.tcl
FLOW_KIT_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef

.PHONY: floorplan-slice gpl-slice place-slice abstract-slice floorplan-top place-top eqcheck-gpl-slice
.PHONY: pictures check-floorplan-slice check-floorplan-top check-floorplan-selftest flow-inputs

floorplan-slice: $(FLOW_SLICE_DIR)/floorplan/gsob_slice.odb
gpl-slice: $(FLOW_SLICE_DIR)/gpl/gsob_slice.odb $(FLOW_SLICE_DIR)/gpl/gsob_slice.v
place-slice: $(FLOW_SLICE_DIR)/place/gsob_slice.odb
abstract-slice: $(FLOW_SLICE_VIEWS)
floorplan-top: $(FLOW_TOP_DIR)/floorplan/gsob_top.odb
place-top: $(FLOW_TOP_DIR)/place/gsob_top.odb
pictures: doc/images/gsob_slice.png doc/images/gsob_top.png

# Rewrite a stage's stamp only when the sums of its inputs change, so that a
# new date alone redoes nothing
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-inputs,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: new inputs for $(@D)"; fi
endef

# Run one flow script: design, build folder, script, stage folder, settings
define flow_run
	@echo "flow: $(1) $(3) into $(2)/$(4)"
	@mkdir -p $(2)/$(4)
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) FLOW_GRADE=$(FLOW_GRADE) \
	  FLOW_BUILD=$(2) $(5) \
	  $(PNR) $(PNR_LOG) $(2)/$(4)/$(4).log flow/$(1)/$(3).tcl || { rm -f $@; exit 1; }
endef

# Slice stages
$(FLOW_SLICE_DIR)/floorplan/inputs.sha256: $(FLOW_LIB) flow/gsob_slice/setup.tcl \
  flow/gsob_slice/floorplan.tcl $(SLICE_NETLIST) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/floorplan/gsob_slice.odb: $(FLOW_SLICE_DIR)/floorplan/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),floorplan,floorplan,FLOW_NETLIST=$(SLICE_NETLIST))

$(FLOW_SLICE_DIR)/pdn/inputs.sha256: $(FLOW_LIB) flow/gsob_slice/setup.tcl flow/gsob_slice/pdn.tcl \
  $(FLOW_SLICE_DIR)/floorplan/gsob_slice.odb flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/pdn/gsob_slice.odb: $(FLOW_SLICE_DIR)/pdn/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),pdn,pdn)

$(FLOW_SLICE_DIR)/place/inputs.sha256: $(FLOW_LIB) flow/gsob_slice/setup.tcl \
  flow/gsob_slice/place.tcl $(FLOW_SLICE_DIR)/pdn/gsob_slice.odb $(SLICE_SDC) $(FLOW_GRADE) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/gpl/inputs.sha256: $(FLOW_LIB) flow/lib/gpl_checks.tcl flow/gsob_slice/setup.tcl \
  flow/gsob_slice/place.tcl $(FLOW_SLICE_DIR)/pdn/gsob_slice.odb $(SLICE_SDC) $(FLOW_GRADE) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/gpl/gsob_slice.odb: $(FLOW_SLICE_DIR)/gpl/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),place,gpl,FLOW_STAGE=gpl FLOW_SDC=$(SLICE_SDC))

# The stage writes its netlist beside its database
$(FLOW_SLICE_DIR)/gpl/gsob_slice.v: $(FLOW_SLICE_DIR)/gpl/gsob_slice.odb
	@test -f $@ || { echo "flow: $@ is missing"; exit 1; }

# Prove the netlist after global placement equal to the RTL
eqcheck-gpl-slice: $(FLOW_SLICE_DIR)/gpl/gsob_slice.v
	@$(MAKE) --no-print-directory eqcheck-slice SLICE_EQUIVALENCE_NETLIST=$<

$(FLOW_SLICE_DIR)/place/gsob_slice.odb: $(FLOW_SLICE_DIR)/place/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),place,place,FLOW_STAGE=place FLOW_SDC=$(SLICE_SDC))

$(FLOW_SLICE_DIR)/abstract/inputs.sha256: $(FLOW_LIB) flow/gsob_slice/setup.tcl flow/gsob_slice/abstract.tcl \
  $(FLOW_SLICE_DIR)/$(SLICE_ABSTRACT_FROM)/gsob_slice.odb $(SLICE_SDC) $(FLOW_GRADE) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_VIEWS) &: $(FLOW_SLICE_DIR)/abstract/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),abstract,abstract,FLOW_SDC=$(SLICE_SDC) FLOW_ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM))

# Top stages
FLOW_TOP_ENV = FLOW_SLICE_LEF=$(FLOW_SLICE_DIR)/abstract/gsob_slice.lef FLOW_SLICE_LIB=$(FLOW_SLICE_DIR)/abstract/gsob_slice.lib

$(FLOW_TOP_DIR)/floorplan/inputs.sha256: $(FLOW_LIB) flow/gsob_top/setup.tcl flow/gsob_top/floorplan.tcl \
  $(TOP_NETLIST) $(FLOW_SLICE_VIEWS) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/floorplan/gsob_top.odb: $(FLOW_TOP_DIR)/floorplan/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),floorplan,floorplan,$(FLOW_TOP_ENV) FLOW_NETLIST=$(TOP_NETLIST))

$(FLOW_TOP_DIR)/pdn/inputs.sha256: $(FLOW_LIB) flow/gsob_top/setup.tcl flow/gsob_top/pdn.tcl \
  $(FLOW_TOP_DIR)/floorplan/gsob_top.odb flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/pdn/gsob_top.odb: $(FLOW_TOP_DIR)/pdn/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),pdn,pdn,$(FLOW_TOP_ENV))

$(FLOW_TOP_DIR)/place/inputs.sha256: $(FLOW_LIB) flow/gsob_top/setup.tcl flow/gsob_top/place.tcl \
  $(FLOW_TOP_DIR)/pdn/gsob_top.odb $(TOP_SDC) $(FLOW_GRADE) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/place/gsob_top.odb: $(FLOW_TOP_DIR)/place/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),place,place,$(FLOW_TOP_ENV) FLOW_STAGE=place FLOW_SDC=$(TOP_SDC))

# Pictures of the placed levels, drawn by KLayout with each unit in a colour
# of its own and each region framed. The bank select has no colour, because
# its cells lose the unit's name in synthesis.
SLICE_PICTURE_UNITS = u_ingress u_count_store u_order u_prefix_sum u_compactor u_schedule u_drain u_out_fifo
TOP_PICTURE_UNITS = u_order_queue u_wave_status u_scout u_drain_select u_merge u_vertex_offset u_out_stage \
  u_axi_regs u_clock_reset

define flow_picture
	@mkdir -p $(@D) $(FLOW_OUT)/pictures
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_LEFS="$(2)" FLOW_PICTURE_DEF=$(1) FLOW_PICTURE_PNG=$@ \
	  FLOW_PICTURE_UNITS="$(3)" klayout -zz -r flow/lib/picture.py > $(FLOW_OUT)/pictures/$(notdir $@).log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/pictures/$(notdir $@).log; exit 1; }
	@echo "flow: drew $@"
endef

doc/images/gsob_slice.png: $(FLOW_SLICE_DIR)/place/gsob_slice.odb flow/lib/picture.py
	$(call flow_picture,$(FLOW_SLICE_DIR)/place/gsob_slice.def,$(FLOW_KIT_LEFS),$(SLICE_PICTURE_UNITS))

doc/images/gsob_top.png: $(FLOW_TOP_DIR)/place/gsob_top.odb flow/lib/picture.py
	$(call flow_picture,$(FLOW_TOP_DIR)/place/gsob_top.def,$(FLOW_KIT_LEFS) $(FLOW_SLICE_DIR)/abstract/gsob_slice.lef,$(TOP_PICTURE_UNITS))

# Floorplan and scan checks on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef "$(FLOW_KIT_LEFS)"

check-floorplan-slice: $(FLOW_SLICE_DIR)/$(CHECK_STAGE)/gsob_slice.odb
	$(CHECK_FLOORPLAN) --level gsob_slice --settings flow/gsob_slice/setup.tcl \
	  --def $(FLOW_SLICE_DIR)/$(CHECK_STAGE)/gsob_slice.def

check-floorplan-top: $(FLOW_TOP_DIR)/place/gsob_top.odb
	$(CHECK_FLOORPLAN) --level gsob_top --settings flow/gsob_top/setup.tcl --def $(FLOW_TOP_DIR)/place/gsob_top.def \
	  --lef $(FLOW_SLICE_DIR)/abstract/gsob_slice.lef

# The check must fail on each bad case for the reason that the case names,
# and must not fail for that reason on the design as it stands
check-floorplan-selftest: $(FLOW_SLICE_DIR)/$(CHECK_STAGE)/gsob_slice.odb
	@mkdir -p $(FLOW_OUT)/check_floorplan
	@$(CHECK_FLOORPLAN) --level gsob_slice --settings flow/gsob_slice/setup.tcl \
	  --def $(FLOW_SLICE_DIR)/$(CHECK_STAGE)/gsob_slice.def > $(FLOW_OUT)/check_floorplan/design.log 2>&1 || true
	@for case in tests/cases/floorplan_*.case; do \
	  name=$$(basename $$case .case); \
	  reason=$$(sed -n 's/^reason: //p' $$case); \
	  settings=$$(sed -n 's/^settings: //p' $$case); \
	  edit=$$(sed -n 's/^def_edit: //p' $$case); \
	  echo "selftest: $$name must fail on $$reason"; \
	  if grep -q "^FAIL $$reason" $(FLOW_OUT)/check_floorplan/design.log; then \
	    echo "selftest: the design itself fails on $$reason, so $$name proves nothing"; exit 1; \
	  fi; \
	  sed -e "$$edit" $(FLOW_SLICE_DIR)/$(CHECK_STAGE)/gsob_slice.def > $(FLOW_OUT)/check_floorplan/$$name.def; \
	  if cmp -s $(FLOW_OUT)/check_floorplan/$$name.def $(FLOW_SLICE_DIR)/$(CHECK_STAGE)/gsob_slice.def && [ -z "$$settings" ]; then \
	    echo "selftest: $$name changed nothing"; exit 1; \
	  fi; \
	  if $(CHECK_FLOORPLAN) --level gsob_slice --settings flow/gsob_slice/setup.tcl $${settings:+--settings $$settings} \
	    --def $(FLOW_OUT)/check_floorplan/$$name.def > $(FLOW_OUT)/check_floorplan/$$name.log 2>&1; then \
	    echo "selftest: $$name passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$reason" $(FLOW_OUT)/check_floorplan/$$name.log; then \
	    echo "selftest: $$name failed for another reason:"; cat $(FLOW_OUT)/check_floorplan/$$name.log; exit 1; \
	  fi; \
	  grep "^FAIL $$reason" $(FLOW_OUT)/check_floorplan/$$name.log | sed 's/^/selftest:   /'; \
	done
	@echo "selftest: every bad case failed for its reason"

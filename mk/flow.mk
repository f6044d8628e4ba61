# Layout flow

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
FLOW_CLOCK_LIB = flow/lib/clock.tcl
FLOW_SPARE_LIB = flow/lib/spares.tcl $(FLOW_CLOCK_LIB)
FLOW_SDC_HELPER = /opt/signoff/sdc.tcl
FLOW_SLICE_LIBS = $(foreach flavour,ss tt ff,$(FLOW_SLICE_DIR)/abstract/gsob_slice_$(flavour).lib)
FLOW_SLICE_GDS = $(FLOW_SLICE_DIR)/final/gsob_slice.gds
FLOW_KIT_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef

.PHONY: floorplan-slice gpl-slice place-slice abstract-slice floorplan-top place-top equivalence-gpl-slice
.PHONY: cts-slice route-slice eco-slice gds-slice views-slice
.PHONY: pictures check-floorplan-slice check-floorplan-top check-floorplan-selftest flow-inputs

floorplan-slice: $(FLOW_SLICE_DIR)/floorplan/gsob_slice.odb
gpl-slice: $(FLOW_SLICE_DIR)/gpl/gsob_slice.odb $(FLOW_SLICE_DIR)/gpl/gsob_slice.v
place-slice: $(FLOW_SLICE_DIR)/place/gsob_slice.odb
abstract-slice: $(FLOW_SLICE_VIEWS)
cts-slice: $(FLOW_SLICE_DIR)/cts/gsob_slice.odb
route-slice: $(FLOW_SLICE_DIR)/drt/gsob_slice.odb
eco-slice: $(FLOW_SLICE_DIR)/eco/gsob_slice.odb
gds-slice: $(FLOW_SLICE_GDS)
views-slice: $(FLOW_SLICE_LIBS) $(FLOW_SLICE_DIR)/abstract/gsob_slice_routed.lef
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

# The extraction of routed layouts runs in OpenROAD, as sign-off's does
FLOW_EXTRACTOR = openroad -threads $(FLOW_THREADS) -no_splash -no_init -exit

# Run one flow script: design, build folder, script, stage folder, settings
# and, where a stage runs several times, the name of the log
define flow_run
	@echo "flow: $(1) $(3) into $(2)/$(4)"
	@mkdir -p $(2)/$(4)
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) FLOW_GRADE=$(FLOW_GRADE) \
	  FLOW_EXTRACTOR='$(FLOW_EXTRACTOR)' FLOW_BUILD=$(2) $(5) \
	  $(PNR) $(PNR_LOG) $(2)/$(4)/$(or $(6),$(4)).log flow/$(1)/$(3).tcl || { rm -f $@; exit 1; }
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

$(FLOW_SLICE_DIR)/place/inputs.sha256: $(FLOW_LIB) $(FLOW_SPARE_LIB) flow/gsob_slice/setup.tcl \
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
equivalence-gpl-slice: $(FLOW_SLICE_DIR)/gpl/gsob_slice.v
	@$(MAKE) --no-print-directory equivalence-slice SLICE_EQUIVALENCE_NETLIST=$<

$(FLOW_SLICE_DIR)/place/gsob_slice.odb: $(FLOW_SLICE_DIR)/place/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),place,place,FLOW_STAGE=place FLOW_SDC=$(SLICE_SDC))

$(FLOW_SLICE_DIR)/abstract/inputs.sha256: $(FLOW_LIB) flow/gsob_slice/setup.tcl flow/gsob_slice/abstract.tcl \
  $(FLOW_SLICE_DIR)/$(SLICE_ABSTRACT_FROM)/gsob_slice.odb $(SLICE_SDC) $(FLOW_GRADE) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_VIEWS) &: $(FLOW_SLICE_DIR)/abstract/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),abstract,abstract,FLOW_SDC=$(SLICE_SDC) FLOW_ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM))

# The slice's clock tree, routing, ECO, GDS and views run at 8 threads, so
# that their results repeat
cts-slice route-slice eco-slice gds-slice views-slice: FLOW_THREADS = 8

$(FLOW_SLICE_DIR)/cts/inputs.sha256: $(FLOW_LIB) $(FLOW_CLOCK_LIB) flow/gsob_slice/setup.tcl \
  flow/gsob_slice/cts.tcl tools/pnr.mk $(FLOW_SLICE_DIR)/place/gsob_slice.odb $(SLICE_SDC) $(FLOW_GRADE) \
  $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/cts/gsob_slice.odb: $(FLOW_SLICE_DIR)/cts/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),cts,cts,FLOW_SDC=$(SLICE_SDC) FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" \
	  FLOW_CLOCK_REPAIR="$(PNR_CLOCK_REPAIR)" FLOW_OPT_CONFIG="$(PNR_OPT_CONFIG)")

$(FLOW_SLICE_DIR)/grt/inputs.sha256: $(FLOW_LIB) $(FLOW_CLOCK_LIB) flow/lib/slice_route.tcl flow/gsob_slice/setup.tcl \
  flow/gsob_slice/grt.tcl tools/pnr.mk $(FLOW_SLICE_DIR)/cts/gsob_slice.odb $(SLICE_SDC) $(FLOW_GRADE) \
  $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/grt/gsob_slice.odb: $(FLOW_SLICE_DIR)/grt/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),grt,grt,FLOW_SDC=$(SLICE_SDC) FLOW_NET_LAYERS="$(PNR_NET_LAYERS)" \
	  FLOW_OPT_CONFIG="$(PNR_OPT_CONFIG)")

$(FLOW_SLICE_DIR)/drt/inputs.sha256: $(FLOW_LIB) $(FLOW_CLOCK_LIB) flow/lib/trunk_share.py \
  flow/gsob_slice/setup.tcl flow/gsob_slice/drt.tcl tools/pnr.mk $(FLOW_SLICE_DIR)/grt/gsob_slice.odb $(SLICE_SDC) \
  $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/drt/gsob_slice.odb: $(FLOW_SLICE_DIR)/drt/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),drt,drt,FLOW_SDC=$(SLICE_SDC) FLOW_NET_LAYERS="$(PNR_NET_LAYERS)" \
	  FLOW_OPT_CONFIG="$(PNR_OPT_CONFIG)")

# The stage writes its DEF beside its database
$(FLOW_SLICE_DIR)/drt/gsob_slice.def: $(FLOW_SLICE_DIR)/drt/gsob_slice.odb
	@test -f $@ || { echo "flow: $@ is missing"; exit 1; }

# The ECO round on the routed database, whose result is the slice's final
# layout
$(FLOW_SLICE_DIR)/eco/inputs.sha256: $(FLOW_LIB) $(FLOW_CLOCK_LIB) flow/lib/slice_route.tcl flow/lib/trunk_share.py \
  flow/gsob_slice/setup.tcl flow/gsob_slice/eco.tcl tools/pnr.mk $(FLOW_SLICE_DIR)/drt/gsob_slice.odb $(SLICE_SDC) \
  $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/eco/gsob_slice.odb: $(FLOW_SLICE_DIR)/eco/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),eco,eco,FLOW_SDC=$(SLICE_SDC) FLOW_NET_LAYERS="$(PNR_NET_LAYERS)" \
	  FLOW_OPT_CONFIG="$(PNR_OPT_CONFIG)")

# The stage writes its DEF and netlist beside its database
$(FLOW_SLICE_DIR)/eco/gsob_slice.def $(FLOW_SLICE_DIR)/eco/gsob_slice.v: $(FLOW_SLICE_DIR)/eco/gsob_slice.odb
	@test -f $@ || { echo "flow: $@ is missing"; exit 1; }

# Merge the final DEF with the cells' layouts. The SRAM has no layout in the
# platform and stays an empty cell of its own name.
FLOW_CELL_GDS = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_SLICE_DIR)/final/inputs.sha256: flow/lib/gds_merge.py $(FLOW_SLICE_DIR)/eco/gsob_slice.def \
  $(FLOW_KIT_LEFS) $(FLOW_CELL_GDS) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_GDS): $(FLOW_SLICE_DIR)/final/inputs.sha256
	@echo "flow: merging $(FLOW_SLICE_DIR)/eco/gsob_slice.def into $@"
	@mkdir -p $(@D)
	FLOW_GDS_DESIGN=gsob_slice FLOW_GDS_DEF=$(FLOW_SLICE_DIR)/eco/gsob_slice.def \
	  FLOW_GDS_TECH=$(FLOW_PLATFORM)/KLayout/asap7.lyt FLOW_GDS_LEFS="$(FLOW_KIT_LEFS)" \
	  FLOW_GDS_CELLS="$(FLOW_CELL_GDS)" FLOW_GDS_ALLOW_EMPTY='^fakeram' FLOW_GDS_OUT=$@ \
	  klayout -zz -r flow/lib/gds_merge.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@cat $(@D)/gds.log

# Timing views of the routed slice, one corner a session, and its abstract
$(FLOW_SLICE_DIR)/views/inputs.sha256: $(FLOW_LIB) flow/lib/handoff.tcl flow/gsob_slice/setup.tcl flow/gsob_slice/views.tcl \
  $(FLOW_SLICE_DIR)/eco/gsob_slice.odb $(SLICE_SDC) $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_SLICE_DIR)/abstract/gsob_slice_ss.lib: $(FLOW_SLICE_DIR)/views/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),views,views,FLOW_SDC=$(SLICE_SDC) FLOW_CORNER=slow,views_ss)

$(FLOW_SLICE_DIR)/abstract/gsob_slice_tt.lib: $(FLOW_SLICE_DIR)/views/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),views,views,FLOW_SDC=$(SLICE_SDC) FLOW_CORNER=typical,views_tt)

$(FLOW_SLICE_DIR)/abstract/gsob_slice_ff.lib: $(FLOW_SLICE_DIR)/views/inputs.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),views,views,FLOW_SDC=$(SLICE_SDC) FLOW_CORNER=fast,views_ff)

# The slow corner's session writes the abstract too
$(FLOW_SLICE_DIR)/abstract/gsob_slice_routed.lef: $(FLOW_SLICE_DIR)/abstract/gsob_slice_ss.lib
	@test -f $@ || { echo "flow: $@ is missing"; exit 1; }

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

$(FLOW_TOP_DIR)/place/inputs.sha256: $(FLOW_LIB) $(FLOW_SPARE_LIB) flow/lib/top_scan.tcl flow/gsob_top/setup.tcl \
  flow/gsob_top/place.tcl $(FLOW_TOP_DIR)/pdn/gsob_top.odb $(TOP_SDC) $(FLOW_GRADE) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/place/gsob_top.odb: $(FLOW_TOP_DIR)/place/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),place,place,$(FLOW_TOP_ENV) FLOW_STAGE=place FLOW_SDC=$(TOP_SDC))

# From the clock tree on, the top reads the routed slice: its abstract, which
# must equal the one the top was placed with, and its timing view of each
# corner. These stages run at 8 threads, so that their results repeat.
FLOW_TOP_GDS = $(FLOW_TOP_DIR)/final/gsob_top.gds

.PHONY: cts-top route-top eco-top gds-top
cts-top: $(FLOW_TOP_DIR)/cts/gsob_top.odb
route-top: $(FLOW_TOP_DIR)/drt/gsob_top.odb
eco-top: $(FLOW_TOP_DIR)/eco/gsob_top.odb
gds-top: $(FLOW_TOP_GDS)
cts-top route-top eco-top gds-top: FLOW_THREADS = 8

FLOW_TOP_CLOCK_LIB = $(FLOW_CLOCK_LIB) flow/lib/top_clock.tcl
FLOW_TOP_ROUTED_ENV = FLOW_SLICE_LEF=$(FLOW_SLICE_DIR)/abstract/gsob_slice_routed.lef \
  FLOW_PLACED_SLICE_LEF=$(FLOW_SLICE_DIR)/abstract/gsob_slice.lef \
  FLOW_SLICE_CORNER_LIBS="slow $(FLOW_SLICE_DIR)/abstract/gsob_slice_ss.lib typical $(FLOW_SLICE_DIR)/abstract/gsob_slice_tt.lib fast $(FLOW_SLICE_DIR)/abstract/gsob_slice_ff.lib" \
  FLOW_SDC=$(TOP_SDC) FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" FLOW_LOCAL_TREE_OPTIONS="$(PNR_LOCAL_TREE_OPTIONS)" \
  FLOW_NET_LAYERS="$(PNR_NET_LAYERS)" FLOW_NET_LAYERS_RESET="$(PNR_NET_LAYERS_RESET)" \
  FLOW_ROUTED_REPAIR="$(PNR_ROUTED_REPAIR)" FLOW_FINISH_ROUTE="$(PNR_FINISH_ROUTE)" FLOW_ROUTE_CHECK="$(PNR_ROUTE_CHECK)"

$(FLOW_TOP_DIR)/cts/inputs.sha256: $(FLOW_LIB) $(FLOW_TOP_CLOCK_LIB) flow/gsob_top/setup.tcl flow/gsob_top/cts.tcl \
  tools/pnr.mk $(FLOW_TOP_DIR)/place/gsob_top.odb $(FLOW_SLICE_LIBS) $(TOP_SDC) $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/cts/gsob_top.odb: $(FLOW_TOP_DIR)/cts/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),cts,cts,$(FLOW_TOP_ROUTED_ENV))

$(FLOW_TOP_DIR)/grt/inputs.sha256: $(FLOW_LIB) $(FLOW_TOP_CLOCK_LIB) flow/gsob_top/setup.tcl flow/gsob_top/grt.tcl \
  tools/pnr.mk $(FLOW_TOP_DIR)/cts/gsob_top.odb $(FLOW_SLICE_LIBS) $(TOP_SDC) $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/grt/gsob_top.odb: $(FLOW_TOP_DIR)/grt/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),grt,grt,$(FLOW_TOP_ROUTED_ENV))

$(FLOW_TOP_DIR)/drt/inputs.sha256: $(FLOW_LIB) $(FLOW_TOP_CLOCK_LIB) flow/lib/trunk_share.py flow/gsob_top/setup.tcl \
  flow/gsob_top/drt.tcl tools/pnr.mk $(FLOW_TOP_DIR)/grt/gsob_top.odb $(FLOW_SLICE_LIBS) $(TOP_SDC) $(FLOW_GRADE) \
  $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/drt/gsob_top.odb: $(FLOW_TOP_DIR)/drt/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),drt,drt,$(FLOW_TOP_ROUTED_ENV))

# The stage writes its DEF beside its database
$(FLOW_TOP_DIR)/drt/gsob_top.def: $(FLOW_TOP_DIR)/drt/gsob_top.odb
	@test -f $@ || { echo "flow: $@ is missing"; exit 1; }

# Repair on the extracted routes, and route the changes
$(FLOW_TOP_DIR)/eco/inputs.sha256: $(FLOW_LIB) $(FLOW_TOP_CLOCK_LIB) flow/lib/slice_route.tcl flow/gsob_top/setup.tcl \
  flow/gsob_top/eco.tcl tools/pnr.mk $(FLOW_TOP_DIR)/drt/gsob_top.odb $(FLOW_SLICE_LIBS) $(TOP_SDC) $(FLOW_GRADE) \
  $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/eco/gsob_top.odb: $(FLOW_TOP_DIR)/eco/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),eco,eco,$(FLOW_TOP_ROUTED_ENV))

$(FLOW_TOP_DIR)/eco/gsob_top.def: $(FLOW_TOP_DIR)/eco/gsob_top.odb
	@test -f $@ || { echo "flow: $@ is missing"; exit 1; }

# Merge the routed DEF with the cells' layouts, the slice left as an empty
# cell, and then draw the routed slice's own GDS into that cell
$(FLOW_TOP_DIR)/final/inputs.sha256: flow/lib/gds_merge.py flow/gsob_top/gds.py $(FLOW_TOP_DIR)/eco/gsob_top.def \
  $(FLOW_KIT_LEFS) $(FLOW_CELL_GDS) $(FLOW_SLICE_GDS) $(FLOW_SLICE_LIBS) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_GDS): $(FLOW_TOP_DIR)/final/inputs.sha256
	@echo "flow: merging $(FLOW_TOP_DIR)/eco/gsob_top.def and $(FLOW_SLICE_GDS) into $@"
	@mkdir -p $(@D)
	FLOW_GDS_DESIGN=gsob_top FLOW_GDS_DEF=$(FLOW_TOP_DIR)/eco/gsob_top.def \
	  FLOW_GDS_TECH=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  FLOW_GDS_LEFS="$(FLOW_KIT_LEFS) $(FLOW_SLICE_DIR)/abstract/gsob_slice_routed.lef" \
	  FLOW_GDS_CELLS="$(FLOW_CELL_GDS)" FLOW_GDS_ALLOW_EMPTY='^gsob_slice$$' FLOW_GDS_OUT=$(@D)/gsob_top_cells.gds \
	  klayout -zz -r flow/lib/gds_merge.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	FLOW_GDS_TOP=$(@D)/gsob_top_cells.gds FLOW_GDS_BLOCK=$(FLOW_SLICE_GDS) FLOW_GDS_BLOCK_CELL=gsob_slice \
	  FLOW_GDS_ALLOW_EMPTY='^fakeram' FLOW_GDS_OUT=$@ \
	  klayout -zz -r flow/gsob_top/gds.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@rm -f $(@D)/gsob_top_cells.gds
	@cat $(@D)/gds.log

# Pictures of the placed levels, drawn by KLayout with each unit and the
# spare cells in a colour of their own and each region framed. The bank
# select has no colour, because its cells lose the unit's name in synthesis.
SLICE_PICTURE_UNITS = u_ingress u_count_store u_order u_prefix_sum u_compactor u_schedule u_drain u_out_fifo spare_
TOP_PICTURE_UNITS = u_order_queue u_wave_status u_scout u_drain_select u_merge u_vertex_offset u_out_stage \
  u_axi_regs u_clock_reset spare_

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

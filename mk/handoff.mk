# Hand-off views for chip integration

HANDOFF_DIR = $(FLOW_OUT)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Every view of a level, in the level's folder
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(foreach flavour,ss tt ff,$(1)_$(flavour).lib) \
  $(1).v $(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) grade.tcl)

HANDOFF_SLICE_VIEWS = $(call handoff_views,gsob_slice)
HANDOFF_TOP_VIEWS = $(call handoff_views,gsob_top)

.PHONY: handoff handoff-slice handoff-top

handoff: $(HANDOFF_DIR)/manifest.txt
handoff-slice: $(HANDOFF_SLICE_VIEWS)
handoff-top: $(HANDOFF_TOP_VIEWS)

# Stop where a session left out a file that it writes beside its target
define handoff_written
	@test -f $@ || { echo "handoff: $@ is missing"; exit 1; }
endef

# Slice. Its corner sessions are the layout flow's views rules, which also
# write the parasitics, and the slow corner's the netlists.
HANDOFF_SLICE_SPEFS = $(HANDOFF_CORNERS:%=$(FLOW_SLICE_DIR)/views/%.spef)
HANDOFF_SLICE_SDCS = $(HANDOFF_MODES:%=$(FLOW_SLICE_DIR)/views/gsob_slice.%.sdc)

$(FLOW_SLICE_DIR)/views/slow.spef $(FLOW_SLICE_DIR)/views/gsob_slice.v $(FLOW_SLICE_DIR)/views/gsob_slice_physical.v: \
  $(FLOW_SLICE_DIR)/abstract/gsob_slice_ss.lib
	$(handoff_written)

$(FLOW_SLICE_DIR)/views/typical.spef: $(FLOW_SLICE_DIR)/abstract/gsob_slice_tt.lib
	$(handoff_written)

$(FLOW_SLICE_DIR)/views/fast.spef: $(FLOW_SLICE_DIR)/abstract/gsob_slice_ff.lib
	$(handoff_written)

# Write each mode's constraints in a session of its own
$(HANDOFF_MODES:%=$(FLOW_SLICE_DIR)/views/inputs_%.sha256): $(FLOW_SLICE_DIR)/views/inputs_%.sha256: $(FLOW_LIB) \
  flow/lib/handoff.tcl flow/gsob_slice/setup.tcl flow/gsob_slice/views.tcl $(FLOW_SLICE_DIR)/eco/gsob_slice.odb \
  $(HANDOFF_SLICE_SPEFS) constraints/gsob_slice.%.sdc $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(HANDOFF_SLICE_SDCS): $(FLOW_SLICE_DIR)/views/gsob_slice.%.sdc: $(FLOW_SLICE_DIR)/views/inputs_%.sha256
	$(call flow_run,gsob_slice,$(FLOW_SLICE_DIR),views,views,FLOW_SDC=constraints/gsob_slice.$*.sdc FLOW_MODE=$*,views_$*)

# Top. Its corner sessions read the routed slice's view of their corner, as
# the top's own stages do.
HANDOFF_TOP_SPEFS = $(HANDOFF_CORNERS:%=$(FLOW_TOP_DIR)/views/%.spef)
HANDOFF_TOP_SDCS = $(HANDOFF_MODES:%=$(FLOW_TOP_DIR)/views/gsob_top.%.sdc)

$(FLOW_TOP_DIR)/views/inputs.sha256: $(FLOW_LIB) flow/lib/handoff.tcl flow/gsob_top/setup.tcl flow/gsob_top/views.tcl \
  $(FLOW_TOP_DIR)/eco/gsob_top.odb $(FLOW_SLICE_DIR)/abstract/gsob_slice_routed.lef $(FLOW_SLICE_LIBS) $(TOP_SDC) \
  $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

$(FLOW_TOP_DIR)/abstract/gsob_top_ss.lib: $(FLOW_TOP_DIR)/views/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),views,views,$(FLOW_TOP_ROUTED_ENV) FLOW_CORNER=slow,views_ss)

$(FLOW_TOP_DIR)/abstract/gsob_top_tt.lib: $(FLOW_TOP_DIR)/views/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),views,views,$(FLOW_TOP_ROUTED_ENV) FLOW_CORNER=typical,views_tt)

$(FLOW_TOP_DIR)/abstract/gsob_top_ff.lib: $(FLOW_TOP_DIR)/views/inputs.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),views,views,$(FLOW_TOP_ROUTED_ENV) FLOW_CORNER=fast,views_ff)

$(FLOW_TOP_DIR)/views/slow.spef $(FLOW_TOP_DIR)/abstract/gsob_top_routed.lef $(FLOW_TOP_DIR)/views/gsob_top.v \
  $(FLOW_TOP_DIR)/views/gsob_top_physical.v: $(FLOW_TOP_DIR)/abstract/gsob_top_ss.lib
	$(handoff_written)

$(FLOW_TOP_DIR)/views/typical.spef: $(FLOW_TOP_DIR)/abstract/gsob_top_tt.lib
	$(handoff_written)

$(FLOW_TOP_DIR)/views/fast.spef: $(FLOW_TOP_DIR)/abstract/gsob_top_ff.lib
	$(handoff_written)

$(HANDOFF_MODES:%=$(FLOW_TOP_DIR)/views/inputs_%.sha256): $(FLOW_TOP_DIR)/views/inputs_%.sha256: $(FLOW_LIB) \
  flow/lib/handoff.tcl flow/gsob_top/setup.tcl flow/gsob_top/views.tcl $(FLOW_TOP_DIR)/eco/gsob_top.odb \
  $(FLOW_SLICE_DIR)/abstract/gsob_slice_routed.lef $(FLOW_SLICE_LIBS) $(HANDOFF_TOP_SPEFS) constraints/gsob_top.%.sdc \
  $(FLOW_GRADE) $(FLOW_SDC_HELPER) flow-inputs
	$(flow_stamp)

# The mode's constraints take the place of the functional ones that the
# routed stages' settings name
$(HANDOFF_TOP_SDCS): $(FLOW_TOP_DIR)/views/gsob_top.%.sdc: $(FLOW_TOP_DIR)/views/inputs_%.sha256
	$(call flow_run,gsob_top,$(FLOW_TOP_DIR),views,views,$(FLOW_TOP_ROUTED_ENV) FLOW_SDC=constraints/gsob_top.$*.sdc \
	  FLOW_MODE=$*,views_$*)

# Copy each view into the level's folder, and stop on an empty one
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@ || { echo "handoff: $@ is empty"; rm -f $@; exit 1; }
endef

# Copy rules of a level: design and build folder
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final/$(1).gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/abstract/$(1)_routed.lef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/%.lib: $(2)/abstract/%.lib
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/%.v: $(2)/views/%.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(2)/views/%.spef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/%.sdc: $(2)/views/%.sdc
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/grade.tcl: $(FLOW_GRADE)
	$$(handoff_copy)
endef

$(eval $(call handoff_copies,gsob_slice,$(FLOW_SLICE_DIR)))
$(eval $(call handoff_copies,gsob_top,$(FLOW_TOP_DIR)))

# List every view with its size and sum
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS)
	@echo "handoff: listing $(words $^) views in $@"
	@cd $(HANDOFF_DIR) && { \
	  printf '%-34s %12s  %s\n' view bytes sha256; \
	  for view in $(^:$(HANDOFF_DIR)/%=%); do \
	    printf '%-34s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	  done; } > manifest.txt.new
	@mv $@.new $@
	@cat $@

# Synthesis, equivalence and early sign-off

.PHONY: synth-slice synth-top equivalence-slice early early-slice early-top synth-stamps

# Sources of each level
RTL_PACKAGES ?= $(sort $(wildcard rtl/*_pkg.sv))
SLICE_RTL ?= $(RTL_PACKAGES) rtl/sram_256x128.sv rtl/clock_gate.sv \
	$(sort $(wildcard rtl/slice_*.sv)) rtl/gsob_slice.sv
TOP_RTL ?= $(RTL_PACKAGES) rtl/clock_gate.sv rtl/reset_sync.sv rtl/port_release.sv \
	$(sort $(wildcard rtl/top_*.sv)) rtl/gsob_slice.sv rtl/gsob_top.sv

# Rewrite a stamp only when the content of its inputs or settings changes, so
# that a stage is redone on new content and not on new dates
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

synth-stamps:

# Slice synthesis
SLICE_SYNTH = build/slice/synth
SLICE_SYNTH_INPUTS = $(SLICE_RTL) constraints/gsob_slice.synth.sdc constraints/gsob_slice.func.sdc constraints/grade.tcl \
	/opt/signoff/sdc.tcl $(SYNTHESIS_FILES)

synth-slice: $(SLICE_SYNTH)/gsob_slice.v

$(SLICE_SYNTH)/inputs.sha256: synth-stamps
	$(call content_stamp,$@,$(SLICE_SYNTH_INPUTS),$(synthesis_version); echo $(SYNTH_LIBS) $(TOOL_THREADS))

$(SLICE_SYNTH)/gsob_slice.v: $(SLICE_SYNTH)/inputs.sha256
	@echo "synth-slice: synthesizing gsob_slice"
	$(call run_synthesis,gsob_slice,$(SLICE_SYNTH),constraints/gsob_slice.synth.sdc,,$(SLICE_RTL))

# Top synthesis, with the slice as a black box timed by the SS view of the
# placed slice. The view is a prerequisite, so that make brings it up to date
# before the stamp sums it. Without that, a run rewrote the view after the
# top's synthesis and left the top with a netlist made for the old view.
TOP_SYNTH = build/top/synth
SLICE_VIEW ?= build/slice/abstract/gsob_slice.lib
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/gsob_top.func.sdc constraints/grade.tcl \
	/opt/signoff/sdc.tcl $(SYNTHESIS_FILES) $(SLICE_VIEW)

synth-top: $(TOP_SYNTH)/gsob_top.v

$(TOP_SYNTH)/inputs.sha256: synth-stamps $(SLICE_VIEW)
	$(call content_stamp,$@,$(TOP_SYNTH_INPUTS),$(synthesis_version); echo $(SYNTH_LIBS) $(TOOL_THREADS))

$(TOP_SYNTH)/gsob_top.v: $(TOP_SYNTH)/inputs.sha256
	@echo "synth-top: synthesizing gsob_top"
	$(call run_synthesis,gsob_top,$(TOP_SYNTH),constraints/gsob_top.func.sdc,gsob_slice,$(TOP_RTL),$(SLICE_VIEW))

# Slice equivalence, of the synthesized netlist unless another one is named
SLICE_EQUIVALENCE_NETLIST ?= $(SLICE_SYNTH)/gsob_slice.v
SLICE_EQUIVALENCE = build/slice/equivalence
SLICE_EQUIVALENCE_INPUTS = $(SLICE_RTL) $(SLICE_EQUIVALENCE_NETLIST) $(SLICE_SYNTH)/hints/hints.lec \
	$(EQUIVALENCE_FILES)

equivalence-slice: $(SLICE_EQUIVALENCE)/passed

$(SLICE_EQUIVALENCE)/inputs.sha256: synth-stamps $(SLICE_EQUIVALENCE_NETLIST)
	$(call content_stamp,$@,$(SLICE_EQUIVALENCE_INPUTS),$(equivalence_version); echo $(SYNTH_LIBS))

$(SLICE_EQUIVALENCE)/passed: $(SLICE_EQUIVALENCE)/inputs.sha256
	@echo "equivalence-slice: proving $(SLICE_EQUIVALENCE_NETLIST) against the RTL"
	@rm -f $@
	$(call run_equivalence,$(realpath $(SLICE_EQUIVALENCE)),gsob_slice,$(SLICE_EQUIVALENCE_NETLIST),$(SLICE_SYNTH)/hints,$(SLICE_RTL))
	@cp $(SLICE_EQUIVALENCE)/inputs.sha256 $@
	@echo "equivalence-slice: passed"

# Early sign-off of each level, on its placed DEF once there is one
SLICE_PLACED_DEF ?= build/slice/place/gsob_slice.def
TOP_PLACED_DEF ?= build/top/place/gsob_top.def
SLICE_EARLY_INPUT = $(firstword $(wildcard $(SLICE_PLACED_DEF)) $(SLICE_SYNTH)/gsob_slice.v)
TOP_EARLY_INPUT = $(firstword $(wildcard $(TOP_PLACED_DEF)) $(TOP_SYNTH)/gsob_top.v)

early: early-slice early-top

early-slice: $(SLICE_EARLY_INPUT)
	@echo "early-slice: checking the constraints on $<"
	signoff run signoff/gsob_slice.toml --early $<

early-top: $(TOP_EARLY_INPUT)
	@echo "early-top: checking the constraints on $<"
	signoff run signoff/gsob_top.toml --early $<

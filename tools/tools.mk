# Synthesis and equivalence tools

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8
EQUIVALENCE_WALL_S ?= 1800

# SS libraries, RVT first, the SRAM last
SYNTH_VTS ?= RVT LVT SLVT
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(firstword $(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(ASAP7_NLDM)/fakeram_256x128.lib

# Scripts, job files and versions that go into the content stamps
SYNTHESIS_FILES = tools/synth.tcl tools/tools.mk
EQUIVALENCE_FILES = tools/eqcheck/gsob_slice.yaml tools/tools.mk
synthesis_version = $(GATESYN) --version
equivalence_version = $(GATESYN) --version; $(EQCHECK) --version

# Synthesize one level: top, output folder, SDC, black box, sources and the
# timing views of hardened blocks
define run_synthesis
	@$(GATESYN) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) blackbox=$(4) threads=$(TOOL_THREADS) \
		$(addprefix lib=,$(SYNTH_LIBS) $(6)) $(5) > $(2)/synth.log 2>&1 \
		|| { tail -20 $(2)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-6]|SEQ-011' $(2)/synth.log || true
	@cat $(2)/counts.txt
endef

# Prove a netlist equal to the RTL: run folder, top, netlist, hints, sources.
# The checker refuses paths through links and inputs in its own folder, so the
# run folder is a real path and the inputs are copied one folder below it. The
# scan outputs come off both sides, because scan is compared by simulation.
define run_equivalence
	@rm -rf $(1)/in && mkdir -p $(1)/in
	@echo "equivalence: writing the reference"
	@$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		-o $(1)/in/ref.v --findings $(1)/in/ref.findings $(5) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	@perl -0pe '$(drop_scan_out)' $(3) > $(1)/in/net.v
	@cp -r $(4) $(1)/in/hints
	@sed -e "s|@LIBERTY@|[$(subst $(tools_space),$(tools_comma) ,$(strip $(patsubst %,'%',$(SYNTH_LIBS))))]|" \
		-e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' \
		tools/eqcheck/$(2).yaml > $(1)/job.yaml
	@echo "equivalence: running the check in $(1)"
	@cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef

# Make the scan outputs of a netlist internal wires
drop_scan_out = s{(module\s+\S+\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}se; \
	s{\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;}{wire$$1 scan_out;}
tools_comma := ,
tools_empty :=
tools_space := $(tools_empty) $(tools_empty)

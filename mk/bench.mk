# Testbench runs

.PHONY: bench bench-build bench-four-state bench-slots bench-slots-build

BENCH_DIR = build/bench
BENCH_THREADS ?= 4
BENCH_TOP = gsob_tb
BENCH_PERIOD_NS ?= 1
# The slice watch binds into the design, which the sign-off's bench must not
# do, so it is built here and left out of the bench in design.json
BENCH_SOURCES = tb/gsob_tb.sv tb/gsob_port_checks.sv model/gsob_model.sv \
	$(sort $(wildcard rtl/*.sv)) sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv \
	tb/gsob_slice_watch.sv
BENCH_DATA = tests/cases/compaction.hex

# One word per run, its plusargs joined by commas
BENCH_RUNS ?= test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 \
	test=random,seed=4 test=core_reset,seed=1 test=core_reset,seed=2 test=axi_reset \
	test=empty test=single,verilator+rand+reset+2 test=errors test=directed

# Builds at other slot counts, each with its own runs
BENCH_SLOT_COUNTS = 12 6
BENCH_RUNS_12 ?= test=slot_tags test=early_token test=random,seed=1 test=random,seed=2
BENCH_RUNS_6 ?= test=slot_tags test=early_token test=random,seed=1

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

bench-slots-build: $(foreach n,$(BENCH_SLOT_COUNTS),$(BENCH_DIR)/slots$(n)/obj/V$(BENCH_TOP))

# Build the bench in $(1) with the extra options $(2)
define bench_compile
	@mkdir -p $(1)
	@echo "bench: building $(BENCH_TOP) in $(1)/obj $(2)"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module $(BENCH_TOP) $(2) \
		-Mdir $(1)/obj $(BENCH_SOURCES) > $(1)/build.log 2>&1 \
		|| { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
endef

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_SOURCES)
	$(call bench_compile,$(BENCH_DIR))

$(BENCH_DIR)/slots%/obj/V$(BENCH_TOP): $(BENCH_SOURCES)
	$(call bench_compile,$(BENCH_DIR)/slots$*,-GWAVE_SLOTS=$* +define+GSOB_WAVE_SLOTS=$*)

# Run the runs $(2) of the bench in $(1) from the project root, as the sign-off
# does, and pass only when each run ends with BENCH PASS. The simulator's own
# closing lines start with a dash and are skipped.
define bench_runs
	failed=0; total=0; \
	for run in $(2); do \
		args="$$(echo $$run | sed -e 's/^/+/' -e 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		log=$(1)/$$(echo $$run | tr '=,' '-_').log; \
		start=$$(date +%s.%N); \
		$(1)/obj/V$(BENCH_TOP) $$args > $$log 2>&1; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		total=$$(awk "BEGIN { print $$total + $$seconds }"); \
		verdict=$$(grep -v '^- ' $$log | tail -1); \
		[ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$' $$log || failed=1; \
		printf 'bench: %-24s %-11s %5.1f s  %s\n' "$$run" "$${verdict:-no verdict}" $$seconds \
			"$$(grep -E '^FIGURE (stream_idle|count_to_row)_cycles' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	printf 'bench: all runs in %s %5.1f s\n' $(1) $$total; \
	[ $$failed -eq 0 ]
endef

# The sign-off's runs first, then the other slot counts, all of them even after a failure
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP) $(BENCH_DATA)
	@status=0; \
	( $(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS)) ) || status=1; \
	$(MAKE) --no-print-directory bench-slots || status=1; \
	exit $$status

bench-slots: bench-slots-build $(BENCH_DATA)
	@status=0; \
	$(foreach n,$(BENCH_SLOT_COUNTS),echo "bench: WAVE_SLOTS = $(n)"; \
		( $(call bench_runs,$(BENCH_DIR)/slots$(n),$(BENCH_RUNS_$(n))) ) || status=1;) \
	exit $$status

# The workload in the four-state simulator
bench-four-state: $(BENCH_SOURCES) $(BENCH_DATA)
	@mkdir -p $(BENCH_DIR)
	@echo "bench-four-state: running the workload in the four-state simulator"
	@$(call run_four_state,$(BENCH_TOP),$(BENCH_SOURCES),+test=workload +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/four-state-workload.log); \
	status=$$?; \
	grep -E '^(FIGURE|BENCH [0-9])' $(BENCH_DIR)/four-state-workload.log; \
	grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/four-state-workload.log | tail -1; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^BENCH FAIL$$' $(BENCH_DIR)/four-state-workload.log)" = "0" ] \
		&& grep -q '^BENCH PASS$$' $(BENCH_DIR)/four-state-workload.log

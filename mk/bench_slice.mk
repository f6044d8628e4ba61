# Slice testbench runs

.PHONY: bench-slice bench-slice-build

BENCH_SLICE_DIR = build/bench_slice
BENCH_SLICE_THREADS ?= 4
BENCH_SLICE_TOP = gsob_slice_tb
BENCH_SLICE_PERIOD_NS ?= 1
BENCH_SLICE_SOURCES = tb/slice/gsob_slice_tb.sv rtl/sram_256x128.sv rtl/clock_gate.sv \
	$(sort $(wildcard rtl/slice_*.sv)) rtl/gsob_slice.sv \
	sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv

# One word per run, its plusargs joined by commas
BENCH_SLICE_RUNS ?= test=random,seed=1,column=0 test=random,seed=2,column=1 \
	test=random,seed=3,column=2 test=random,seed=4,column=3 \
	test=stream,seed=5,column=0 test=stream,seed=6,column=3 \
	test=empty,seed=7,column=2 test=errors,seed=8,column=1 test=errors,seed=12,column=3 \
	test=reset,seed=9,column=0 test=reset,seed=10,column=3,verilator+rand+reset+2,verilator+seed+10 \
	test=latency,seed=11,column=0

bench-slice-build: $(BENCH_SLICE_DIR)/obj/V$(BENCH_SLICE_TOP)

$(BENCH_SLICE_DIR)/obj/V$(BENCH_SLICE_TOP): $(BENCH_SLICE_SOURCES)
	@mkdir -p $(BENCH_SLICE_DIR)
	@echo "bench-slice: building $(BENCH_SLICE_TOP) in $(BENCH_SLICE_DIR)/obj"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_SLICE_THREADS) --top-module $(BENCH_SLICE_TOP) \
		-Mdir $(BENCH_SLICE_DIR)/obj $(BENCH_SLICE_SOURCES) > $(BENCH_SLICE_DIR)/build.log 2>&1 \
		|| { grep -E '%Error' $(BENCH_SLICE_DIR)/build.log | head -20; exit 1; }

# Run each run from the project root and pass only when every run ends with
# BENCH PASS. Lines of the simulator's own start with a dash and are skipped.
bench-slice: $(BENCH_SLICE_DIR)/obj/V$(BENCH_SLICE_TOP)
	@failed=0; total=0; \
	for run in $(BENCH_SLICE_RUNS); do \
		args="$$(echo $$run | sed -e 's/^/+/' -e 's/,/ +/g') +period_ns=$(BENCH_SLICE_PERIOD_NS)"; \
		log=$(BENCH_SLICE_DIR)/$$(echo $$run | tr '=,+' '-__').log; \
		start=$$(date +%s.%N); \
		$(BENCH_SLICE_DIR)/obj/V$(BENCH_SLICE_TOP) $$args > $$log 2>&1; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		total=$$(awk "BEGIN { print $$total + $$seconds }"); \
		verdict=$$(grep -v '^- ' $$log | tail -1); \
		[ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$' $$log || failed=1; \
		printf 'bench-slice: %-40s %-11s %5.1f s\n' "$$run" "$${verdict:-no verdict}" $$seconds; \
		[ "$$verdict" = "BENCH PASS" ] || grep -E '^ERROR' $$log | head -3; \
	done; \
	printf 'bench-slice: all runs %5.1f s\n' $$total; \
	exit $$failed

include = "signoff/gsob_slice.limits.toml"
design = "designs/gsob_slice.json"

[files]
synth = "build/slice/synth/gsob_slice.v"
def = "build/slice/eco/gsob_slice.def"
gds = "build/slice/final/gsob_slice.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gsob_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsob_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"

# Port budgets derived from the top's, in the slice's constraints
[[timing.port]]
name = ["wr_*", "cnt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rel_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst", "ord_*", "drn_pull", "drn_skip*", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["wave_*", "err_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["drn_valid", "drn_data*", "drn_lane*", "drn_index*", "drn_last"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Slice-level bench, for the drain outputs that the top does not read
[[extra_bench]]
top = "gsob_slice_tb"
files = ["tb/slice/gsob_slice_tb.sv"]
plusargs = [
    "+test=random +seed=1 +column=0",
    "+test=random +seed=2 +column=1",
    "+test=random +seed=3 +column=2",
    "+test=random +seed=4 +column=3",
    "+test=stream +seed=5 +column=0",
    "+test=stream +seed=6 +column=3",
    "+test=empty +seed=7 +column=2",
    "+test=errors +seed=8 +column=1",
    "+test=errors +seed=12 +column=3",
    "+test=reset +seed=9 +column=0",
    "+test=reset +seed=10 +column=3 +verilator+rand+reset+2 +verilator+seed+10",
    "+test=latency +seed=11 +column=0",
]

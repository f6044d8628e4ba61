include = "signoff/gsob_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/top/synth/gsob_top.v"
def = "build/top/eco/gsob_top.def"
gds = "build/top/final/gsob_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "gsob_slice"
lef = "build/slice/abstract/gsob_slice_routed.lef"
gds = "build/slice/final/gsob_slice.gds"
lib = { slow = "build/slice/abstract/gsob_slice_ss.lib", typical = "build/slice/abstract/gsob_slice_tt.lib", fast = "build/slice/abstract/gsob_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gsob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsob_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously into two-flop synchronizers"

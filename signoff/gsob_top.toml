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
lef = "build/handoff/gsob_slice/gsob_slice.lef"
gds = "build/handoff/gsob_slice/gsob_slice.gds"
lib = { slow = "build/handoff/gsob_slice/gsob_slice_ss.lib", typical = "build/handoff/gsob_slice/gsob_slice_tt.lib", fast = "build/handoff/gsob_slice/gsob_slice_ff.lib" }

# Bluster-GSOB interface, AXI4-Lite port: every response is OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every read and write with OKAY, as the interface gives for the AXI4-Lite port"

# Bluster-GSOB integration guide, Clocks: the scan chains cross between clk
# and s_axi_aclk through lock-up latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lock-up latch stands where a scan chain passes from a flop of one clock to a flop of the other, clocked by the launching flop's clock and transparent while it is low, so that the shift holds against any offset between the two clock pins"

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
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously into its two-flop synchronizer, which releases it on the second clk edge"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_clock_reset.u_axi_reset_sync.stage_q"]
modes = ["func"]
reason = "the AXI reset is asserted asynchronously into its two-flop synchronizer, which releases it on the second s_axi_aclk edge"

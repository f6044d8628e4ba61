# Bluster-GSOB slice: the specification's limits
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 26,000-instance estimate
cells = 52000

[limits]
clock_slew_ps = 50
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram_256x128 = 4.0 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Slice outline at 52% utilization, from the frozen RTL's routed cell area
[[goal]]
figure = "die_area_um2"
max = 29400

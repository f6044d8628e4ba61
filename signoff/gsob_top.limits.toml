# Bluster-GSOB top: the specification's limits
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 17,000-instance estimate of the top's own logic
cells = 34000

[limits]
clock_slew_ps = 50
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.080
max_delay_ns = 2.0

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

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

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ord_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_stream_idle_cycles"
max = 0

[[goal]]
figure = "bench_count_to_row_cycles"
max = 12

# Top outline: four slices at their 52% outline across, channels of at most
# 12 um, and the east and west columns as sized at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 301000

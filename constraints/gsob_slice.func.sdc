# gsob_slice functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode never shifts, so the shift enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads, as the top drives and loads them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/grade.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Shader core inputs: the top's 400 ps, its port buffer and a short wire from
# the die edge, which the outer slice edge lies on (50 ps)
set core_inputs [get_ports {wr_valid wr_slot* wr_lane* wr_row* wr_data* cnt_valid cnt_slot* cnt_data*}]
set_input_delay {*}$core_clock -max 450 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# Shader core outputs: the top's 400 ps, the gate that holds them low in
# reset, its port buffer and a short wire (100 ps)
set core_outputs [get_ports {wr_ready cnt_ready rel_valid rel_slot*}]
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Centre channel inputs: a register in the top's east or west column (100 ps
# clock to output) and up to 700 um of repeated wire on M4 (450 ps)
set channel_inputs [get_ports {rst ord_valid ord_slot* drn_pull drn_skip* scan_in*}]
set_input_delay {*}$core_clock -max 550 $channel_inputs
set_input_delay {*}$core_clock -min 0 $channel_inputs

# Centre channel outputs: up to 700 um of repeated wire on M4 (450 ps) and the
# setup of the top's register (50 ps)
set channel_outputs [get_ports {wave_valid wave_skips* wave_rows* err_write err_count scan_out*}]
set_output_delay {*}$core_clock -max 500 $channel_outputs
set_output_delay {*}$core_clock -min 0 $channel_outputs

# Drained rows: the merge stage of the slice's own column stands in the
# channel beside it, behind about 50 um of wire and a three-way select (250 ps)
set drain_outputs [get_ports {drn_valid drn_data* drn_lane* drn_index* drn_last}]
set_output_delay {*}$core_clock -max 250 $drain_outputs
set_output_delay {*}$core_clock -min 0 $drain_outputs

# Shift enable
# The case analysis above holds it low for timing, but the layout flow frees
# it so that shift paths get hold repair, and then it needs a budget.
set_input_delay {*}$core_clock -max 550 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# gsob_slice scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds the shift enable high, which selects the scan path of every
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads, as the top drives and loads them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/grade.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Every port: the top's 3000 ps and up to 700 um of the top's wire (500 ps)
set inputs [get_ports -filter {direction == input} {rst wr_* cnt_* ord_* drn_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$core_clock -max 3500 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 3500 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# gsob_top scan shift mode

# Clocks
# Both clocks shift at 100 MHz from the same source and are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Pin offset allowance
# The chip aligns the two clock pins only within its own tolerance, so every
# path between the domains carries 50 ps more, in both directions because the
# offset can take either sign. An uncertainty between two clocks replaces each
# clock's own, so these are the sums (30 + 50 ps and 8 + 50 ps).
set_clock_uncertainty -setup 80 -from clk -to s_axi_aclk
set_clock_uncertainty -setup 80 -from s_axi_aclk -to clk
set_clock_uncertainty -hold 58 -from clk -to s_axi_aclk
set_clock_uncertainty -hold 58 -from s_axi_aclk -to clk
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds the shift enable high, which selects the scan path of every
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift, so that no
# reset disturbs the shifted state and no reset path needs a bound here.
set_case_analysis 1 [get_ports {rst_n s_axi_aresetn}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/grade.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axi_aclk]

# Core domain ports
set core_inputs [get_ports -filter {direction == input} {core* ord_* out_ready scan_in*}]
set core_outputs [get_ports -filter {direction == output} {core* ord_ready out_* scan_out*}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$axi_clock -max 3000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 3000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

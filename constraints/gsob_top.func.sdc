# gsob_top functional mode

# Clocks
# The AXI clock is the core clock's source divided by two outside the block,
# with rising edges aligned, so both clocks start at 0 and are timed together.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name s_axi_aclk -period 2000 -waveform {0 1000} [get_ports s_axi_aclk]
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

# Functional mode never shifts, so the shift enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/grade.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axi_aclk]

# Shader core ports
set core_inputs [get_ports -filter {direction == input} core*]
set core_outputs [get_ports -filter {direction == output} core*]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Order tokens
set_input_delay {*}$core_clock -max 500 [get_ports {ord_valid ord_slice* ord_slot*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ord_valid ord_slice* ord_slot*}]
set_output_delay {*}$core_clock -max 500 [get_ports ord_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ord_ready]

# Output stream
set out_outputs [get_ports -filter {direction == output} out_*]
set_output_delay {*}$core_clock -max 500 $out_outputs
set_output_delay {*}$core_clock -min 0 $out_outputs
set_input_delay {*}$core_clock -max 500 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$axi_clock -max 900 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 900 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Scan ports
set_input_delay {*}$core_clock -max 500 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Each slice passes its chain ends through AND gates with scan_en, which the
# slices' timing views, written with scan_en free for the shift mode, do not
# show. With scan_en low the slices' scan outputs stay at 0 and their scan
# inputs reach no flop, so their pins are held at 0 in this mode, as the top's
# own chain ends are through its gates. The scan shift run asserts both at
# gate level while scan_en is low. As false paths, they left the top's scan
# outputs with no timed path at all.
set_case_analysis 0 [get_pins u_slice*/scan_out*]
set_case_analysis 0 [get_pins u_slice*/scan_in*]

# Resets
# Both resets are asserted asynchronously into two-flop synchronizers and gate
# the ready outputs at once, and they have no input delay. The core reset is
# bounded to the 1.5 ns within which the interface promises the ready outputs
# low, since its path crosses the die to the east and edge ports.
set_max_delay 1500 -ignore_clock_latency -from [get_ports rst_n]
# The AXI reset is bounded to one AXI cycle, its own promise.
set_max_delay 2000 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# No clock edge relates the reset inputs to the registers, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# Shift enable
# The case analysis above holds it low for timing, but the layout flow frees
# it so that shift paths get hold repair, and then it needs a budget.
set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

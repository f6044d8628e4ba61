# Slice clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]

flow_read_stage place {slow fast}
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_set_wire_rc
flow_set_extraction_rules
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# Estimate the leaf wires on their own layer, not at the kit's clock average
set_wire_rc -clock -layer $clock_leaf_layer

# Build no tree on the port's net. The tree builder would put a buffer chain
# in front of the root gate to balance the loads beside it, which adds that
# chain to every register, so the port's net is buffered here and the loads
# beside the gate are delayed on their own branch.
set block [ord::get_db_block]
set_cts_config -skip_nets [get_nets $clock_port]
foreach gate [list $root_gate $capture_gate] {
  [$block findInst $gate] swapMaster [[ord::get_db] findMaster $root_gate_master]
}

# Bring the clock gates to their registers, and size them for the registers
# that they drive, so that the tree is balanced for their final sizes
flow_move_gates_to_loads [list $root_gate] $gate_distance
detailed_placement
flow_size_gates [list $root_gate] $gate_presize_slew $gate_sizes
detailed_placement

# Hang the other loads of the port's net, the always-on counter of the clock
# control, on a buffer of their own, whose net gets a tree. Left on the port's
# net, which the tree builder skips, such loads saw a slew of 2 ns and the
# builder delayed the whole tree for them. The capture gate stays on the
# port's net like the root gate. Behind the side root, its registers came
# through one gate more than the rest, and the builder deepened the whole
# tree by 40 ps to match them.
set port_net [[$block findBTerm $clock_port] getNet]
set side_pins {}
set side_xs {}
set side_ys {}
foreach load [flow_net_loads $port_net] {
  if {[[$load getInst] getName] ni [list $root_gate $capture_gate]} {
    lappend side_pins [get_pins [$load getName]]
    lassign [$load getAvgXY] found x y
    lappend side_xs $x
    lappend side_ys $y
  }
}
set side_middle [list [flow_to_um [expr {[tcl::mathop::+ {*}$side_xs] / [llength $side_xs]}]] \
  [flow_to_um [expr {[tcl::mathop::+ {*}$side_ys] / [llength $side_ys]}]]]
insert_buffer -load_pins $side_pins -buffer_cell $clock_root_buffer -buffer_name side_root \
  -net_name side_clock -location $side_middle
foreach load [flow_net_loads $port_net] {
  if {[[$load getInst] getName] ni [list $root_gate $capture_gate]} {
    set side_root [$load getInst]
    set side_net [[$side_root findITerm Y] getNet]
  }
}
flow_step "side root [$side_root getName] for [llength $side_pins] loads"
detailed_placement

flow_step "building the clock tree"
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -distance_between_buffers $clock_buffer_distance {*}$::env(FLOW_CTS_OPTIONS)

# Buffer the port's net halfway to the root gate
set pin_box [[$block findBTerm $clock_port] getBBox]
lassign [[[$block findInst $root_gate] findITerm CLK] getAvgXY] found gate_x gate_y
set middle [list [flow_to_um [expr {([$pin_box xCenter] + $gate_x) / 2}]] \
  [flow_to_um [expr {([$pin_box yCenter] + $gate_y) / 2}]]]
insert_buffer -net [get_nets $clock_port] -buffer_cell $clock_root_buffer -buffer_name clock_port \
  -net_name clock_port -location $middle

# Buffer the capture gate's branch three quarters of the way from the clock
# pin, because the tree builder moves that gate to its registers at the outer
# edge, where the port's net alone gave its delay buffers a slew of 63 ps
lassign [[[$block findInst $capture_gate] findITerm CLK] getAvgXY] found capture_x capture_y
set middle [list [flow_to_um [expr {([$pin_box xCenter] + 3 * $capture_x) / 4}]] \
  [flow_to_um [expr {([$pin_box yCenter] + 3 * $capture_y) / 4}]]]
insert_buffer -load_pins [get_pins $capture_gate/CLK] -buffer_cell $clock_root_buffer -buffer_name capture_port \
  -net_name capture_port -location $middle

# Size the gates again for the wires that the tree left them, and even out
# the tree around them
flow_size_gates [list $root_gate] $gate_max_slew $gate_sizes
detailed_placement
{*}$::env(FLOW_CLOCK_REPAIR)
detailed_placement

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
incr unmatched [flow_read_constraints $::env(FLOW_SDC)]

# Delay the side tree as a whole until its registers meet the mean arrival
set side_registers {}
set queue [list $side_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach load [flow_net_loads $net] {
    set inst [$load getInst]
    if {[flow_is_repeater $inst]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[flow_is_flop $inst]} {
      lappend side_registers [$load getName]
    }
  }
}
for {set count 0} {$count < 40} {incr count} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock_name slow]
  set times [dict values [dict get [flow_clock_arrivals $clock_name [get_pins $side_registers]] slow]]
  set gap [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$gap < $side_delay_step / 2} {
    break
  }
  insert_buffer -buffer_cell $side_delay_buffer -load_pins [get_pins [$side_root getName]/A] \
    -buffer_name side_delay -net_name side_delay
}
flow_step [format "delayed the side tree's %d registers by %d repeaters, %.1f ps from the mean" \
  [llength $side_registers] $count $gap]
detailed_placement

# Bring each side gate's registers to the mean arrival, and read the
# constraints again for the mean that results
flow_delay_side_gates $clock_name $clock_port $root_gate $side_delay_buffer $side_delay_step
detailed_placement
incr unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_step "constraints that match nothing: $unmatched"

flow_step "trunk nets: [lmap net [flow_clock_trunk $clock_port $root_gate] {$net getName}]"

estimate_parasitics -placement
set port_pins [flow_port_register_pins [list $clock_port $scan_enable]]
flow_report_timing cts tree [flow_clock_figures $clock_name $port_pins]

# Buffer every port that switches, and keep those buffers through the repairs
flow_step "buffering every port"
set_opt_config {*}$::env(FLOW_OPT_CONFIG)
buffer_ports -inputs -outputs

# Free the scan enable, which the functional constraints hold low, so that
# its tree is repaired too
flow_step "repairing slew, load and fanout"
flow_free_scan_enable $scan_enable
repair_design
flow_hold_scan_enable $scan_enable

flow_step "repairing setup"
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Repair hold with the scan enable free, so that the shift paths get hold
# buffers too
flow_step "repairing hold"
flow_free_scan_enable $scan_enable
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
flow_hold_scan_enable $scan_enable

# Mend the limits that the repairs broke
flow_step "repairing slew, load and fanout again"
flow_free_scan_enable $scan_enable
repair_design
flow_hold_scan_enable $scan_enable

flow_step "detailed placement"
detailed_placement
check_placement -verbose

flow_save cts
flow_write_netlist cts
estimate_parasitics -placement
flow_report_timing cts repair [flow_clock_figures $clock_name $port_pins]

# Top global route

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow lib top_clock.tcl]

top_read_stage cts {slow fast}
set ::clock_tree_built 1
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_step "constraints that match nothing: $unmatched"
flow_set_wire_rc
flow_set_extraction_rules
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_leaf_layer
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep both trunks on the trunk layers, as built
set trunk_layers [dict get $::grade::trunk_layers $design]
set trunk_nets [top_trunk_nets $clock_port $trunk_prefix]
set axi_trunk_nets [top_trunk_nets $axi_clock_port $axi_trunk_prefix]
set trunk_handles [lmap net [concat $trunk_nets $axi_trunk_nets] {get_nets [$net getName]}]
{*}$::env(FLOW_NET_LAYERS) [join $trunk_layers -] $trunk_handles
set feed_nets [top_gate_feed_nets $clock_port $trunk_gate_pattern]
if {![llength $feed_nets]} {
  error "no net feeds a clock gate named $trunk_gate_pattern from the column buffers"
}
{*}$::env(FLOW_NET_LAYERS) [join $trunk_layers -] [lmap net $feed_nets {get_nets [$net getName]}]
flow_step "gate feed nets on [join $trunk_layers -]: [llength $feed_nets]"
set_dont_touch $trunk_handles
flow_step "trunk nets on [join $trunk_layers -]: [llength $trunk_handles]"

flow_step "global route"
file mkdir $build_dir/grt
# The router writes the report only where overflow remains, so drop an old one
file delete -force $build_dir/grt/congestion.rpt
global_route -congestion_report_file $build_dir/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
set slice_pins [lmap inst [flow_macros] {format %s/%s [$inst getName] $clock_port}]
set slice_latency [top_block_clock_latency [dict get $slice_corner_libs slow] $clock_port \
  [get_property [get_pins [lindex $slice_pins 0]] slew_max] $::grade::clock_early $::grade::cell_late]
set port_pins [flow_port_register_pins [list $clock_port $axi_clock_port $scan_enable]]
flow_report_timing grt route [flow_clock_figures $clock_port $port_pins]
top_report_clocks grt route $slice_pins $slice_latency $port_pins

# Repair on the global routes and route the changed nets again
flow_step "repairing on the global routes"
global_route -start_incremental
flow_free_scan_enable $scan_enable
repair_design -slew_margin $route_slew_margin
flow_hold_scan_enable $scan_enable
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
flow_free_scan_enable $scan_enable
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $route_slew_margin
flow_hold_scan_enable $scan_enable
detailed_placement
file delete -force $build_dir/grt/congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion.rpt
check_placement -verbose

flow_save grt
estimate_parasitics -global_routing
flow_report_timing grt repair [flow_clock_figures $clock_port $port_pins]
top_report_clocks grt repair $slice_pins $slice_latency $port_pins

# Count the overflow. The router writes the report only where some remains,
# and it stops on overflow unless told to allow it, so a missing report means
# none.
set overflow 0
if {[file exists $build_dir/grt/congestion.rpt]} {
  set overflow [flow_count_violations $build_dir/grt/congestion.rpt]
}
flow_step "global route overflow: $overflow"

# Stop ahead of detailed routing on overflow or on timing far from met
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$overflow > 0 || $worst < $route_least_setup || $hold < $route_least_hold} {
  error [format "not ready for detailed routing: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $worst $hold]
}

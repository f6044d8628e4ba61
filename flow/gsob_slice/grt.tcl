# Slice global route

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow lib slice_route.tcl]

flow_read_stage cts {slow fast}
set ::clock_tree_built 1
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_step "constraints that match nothing: $unmatched"
flow_set_wire_rc
flow_set_extraction_rules
set_wire_rc -clock -layer $clock_leaf_layer
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_opt_config {*}$::env(FLOW_OPT_CONFIG)

# Keep the clock trunk on its own layers
set trunk_layers [dict get $::grade::trunk_layers $design]
set trunk [lmap net [flow_clock_trunk $clock_port $root_gate] {$net getName}]
{*}$::env(FLOW_NET_LAYERS) [join $trunk_layers -] [get_nets $trunk]
flow_step "trunk nets on [join $trunk_layers -]: $trunk"

flow_step "global route"
file delete -force $build_dir/grt/congestion.rpt
global_route -congestion_report_file $build_dir/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
set port_pins [flow_port_register_pins [list $clock_port $scan_enable]]
flow_report_timing grt route [flow_clock_figures $clock_name $port_pins]

# Map the use of the tracks, and measure it in the outer band, where the
# shader core ports come in
set die [[ord::get_db_block] getDieArea]
set die_box [list 0 0 [flow_to_um [$die xMax]] [flow_to_um [$die yMax]]]
set band_box [list 0 [expr {[flow_to_um [$die yMax]] - $outer_band_depth}] {*}[lrange $die_box 2 3]]
set congestion [flow_congestion_map $build_dir/grt/route_map.txt route [flow_layer_range $signal_layers] \
  $macro_blocked_layers [list die $die_box outer_band $band_box]]

# Repair on the global routes and route the changed nets again
flow_step "repairing on the global routes"
global_route -start_incremental
flow_free_scan_enable $scan_enable
repair_design -slew_margin $route_slew_margin
flow_hold_scan_enable $scan_enable
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
flow_free_scan_enable $scan_enable
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design -slew_margin $route_slew_margin
flow_hold_scan_enable $scan_enable
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion.rpt
check_placement -verbose

flow_save grt
estimate_parasitics -global_routing
flow_report_timing grt repair [flow_clock_figures $clock_name $port_pins]
lappend congestion {*}[flow_congestion_map $build_dir/grt/repair_map.txt repair [flow_layer_range $signal_layers] \
  $macro_blocked_layers [list die $die_box outer_band $band_box]]
set file [open $build_dir/grt/congestion.txt w]
puts $file [join $congestion \n]
close $file
flow_step "use of the tracks, also in $build_dir/grt/congestion.txt"
foreach line $congestion {
  puts "  $line"
}

# The router writes a congestion report only where it overflows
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

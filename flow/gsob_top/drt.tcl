# Top detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow lib top_clock.tcl]

top_read_stage grt {slow fast}
set ::clock_tree_built 1
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_step "constraints that match nothing: $unmatched"
flow_set_wire_rc
flow_set_extraction_rules
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep both trunks on the trunk layers, and route again for the guides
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
global_route -verbose

flow_step "detailed route"
file mkdir $build_dir/drt
detailed_route -output_drc $build_dir/drt/route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1

# Repair what the extracted routes still miss, and route the changed nets
flow_step "repairing on the extracted routes"
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
{*}$::env(FLOW_ROUTED_REPAIR) -setup_margin 0 -hold_margin $routed_hold_margin -extract_args $extraction \
  -repair_args {-skip_last_gasp} -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]

# Mend the markers that the repair's routing left
set left [{*}$::env(FLOW_FINISH_ROUTE)]
flow_step "router violations after the repair: $left"

flow_step "filling the rows"
filler_placement $fill_masters
global_connect
check_placement -verbose

# Count the router's violations on the filled layout
{*}$::env(FLOW_ROUTE_CHECK) -output_drc $build_dir/drt/drc.rpt
set violations [flow_count_violations $build_dir/drt/drc.rpt]
flow_step "router violations after fill: $violations"

# Save before extraction, which drops the router's patches
flow_save drt
flow_write_netlist drt

flow_step "extracting parasitics"
flow_extract $build_dir/drt/route.spef
set slice_pins [lmap inst [flow_macros] {format %s/%s [$inst getName] $clock_port}]
set slice_latency [top_block_clock_latency [dict get $slice_corner_libs slow] $clock_port \
  [get_property [get_pins [lindex $slice_pins 0]] slew_max] $::grade::clock_early $::grade::cell_late]
set port_pins [flow_port_register_pins [list $clock_port $axi_clock_port $scan_enable]]
flow_report_timing drt route [flow_clock_figures $clock_port $port_pins]
top_report_clocks drt route $slice_pins $slice_latency $port_pins

flow_step "trunk layer share from the routed DEF"
flow_report_trunk $build_dir/drt/$design.def $trunk_layers $build_dir/drt/trunk.txt

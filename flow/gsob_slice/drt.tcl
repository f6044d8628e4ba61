# Slice detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]

flow_read_stage grt {slow fast}
set ::clock_tree_built 1
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_step "constraints that match nothing: $unmatched"
flow_set_wire_rc
flow_set_extraction_rules
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_opt_config {*}$::env(FLOW_OPT_CONFIG)

# Keep the clock trunk on its own layers
set trunk_layers [dict get $::grade::trunk_layers $design]
set trunk [lmap net [flow_clock_trunk $clock_port $root_gate] {$net getName}]
{*}$::env(FLOW_NET_LAYERS) [join $trunk_layers -] [get_nets $trunk]
flow_step "trunk nets on [join $trunk_layers -]: $trunk"

global_route -verbose

flow_step "detailed route"
file mkdir $build_dir/drt
detailed_route -output_drc $build_dir/drt/route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
flow_step "router violations after routing: [flow_count_violations $build_dir/drt/route_drc.rpt]"

# Fill the gaps in the rows after routing. Plain fillers only, because decap
# cells carry metal that can break the spacing to the routed wires.
flow_step "filling the rows"
filler_placement $fill_masters
global_connect
check_placement -verbose

# Count the router's violations on the filled layout
drt::check_drc -output_file $build_dir/drt/drc.rpt
set violations [flow_count_violations $build_dir/drt/drc.rpt]
flow_step "router violations after fill: $violations"

# Save before extraction, which drops the router's patches
flow_save drt
flow_write_netlist drt

flow_step "extracting parasitics"
flow_extract $build_dir/drt/$design.spef
set port_pins [flow_port_register_pins [list $clock_port $scan_enable]]
flow_report_timing drt route [flow_clock_figures $clock_name $port_pins]

flow_step "trunk layer share from the routed DEF"
flow_report_trunk $build_dir/drt/$design.def $trunk_layers $build_dir/drt/trunk.txt

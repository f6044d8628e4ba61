# Slice ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow lib slice_route.tcl]

# Clock slew (ps) that the upsized clock buffers keep under
set eco_clock_slew 45

flow_read_stage drt {slow fast}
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

# Time the routed layout on its extracted wires
flow_step "extracting parasitics of the routed layout"
file mkdir $build_dir/eco
flow_extract $build_dir/eco/before.spef
set port_pins [flow_port_register_pins [list $clock_port $scan_enable]]
flow_report_timing eco before

# Repair on the extracted wires. The routed cells stay where they are, and
# only new and resized cells are legalized.
set snapshot [flow_eco_snapshot]
remove_fillers
global_route -start_incremental

flow_step "repairing slew, load and fanout"
flow_free_scan_enable $scan_enable
repair_design -slew_margin $eco_slew_margin
flow_hold_scan_enable $scan_enable

# The clock tree's slew is left to the tree builder, which aims at 40 ps, and
# a few of its routed wires reach the 50 ps limit. Where the driver has the
# largest size already, as the port's buffer has, the load moves towards it.
flow_upsize_clock_drivers $clock_buffers $eco_clock_slew 3
flow_pull_clock_buffers $clock_buffers $eco_clock_slew

# Repair setup and hold only where they miss, because each change costs a
# route, and the repairs also touch ends that meet narrowly. A lone resized
# buffer was seen to leave the router a violation that it could not clear.
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup < 0} {
  flow_step [format "repairing setup from %.1f ps" $setup]
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
} else {
  flow_step [format "setup slack %.1f ps needs no repair" $setup]
}

flow_free_scan_enable $scan_enable
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$hold < $eco_hold_margin} {
  flow_step [format "repairing hold from %.1f ps" $hold]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
  set_dont_use $hold_cells

  # Repair the slew of the new hold buffers, which reached 119 ps on scan
  # paths, with twice the margin, since 10% left two pins 2 ps over once routed
  repair_design -slew_margin [expr {2 * $eco_slew_margin}]
} else {
  flow_step [format "hold slack %.1f ps needs no repair" $hold]
}
flow_hold_scan_enable $scan_enable

flow_step "legalizing the new and resized cells"
set locked [flow_eco_lock_unchanged $snapshot]
detailed_placement
flow_eco_unlock $locked
check_placement -verbose

# Hand the touched nets back to the router. The incremental global route
# takes their wires off where the edits changed them, and the detailed route
# goes on from what is left. Wires destroyed here by hand were seen to stay
# open, because a net whose only change is a resized cell gets no new guide.
set touched [flow_eco_touched_nets $snapshot]
flow_step "nets touched by the ECO: [llength $touched]"
global_route -end_incremental

# Route again while violations are left. On the routed layout the router
# can give up on shader core pins at the die edge that the new wires wall in,
# and a second pass, with every net in place, clears what the first left.
# The repairs also take the wires off nets whose changes they undo, and in a
# crowded spot the router was seen to leave such nets open pass after pass,
# so the last pass routes every signal net afresh, which takes about a minute.
for {set pass 1} {$pass <= $eco_route_passes} {incr pass} {
  if {$pass == $eco_route_passes && $pass > 1} {
    flow_step "taking the wires off every signal net"
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -verbose
  }
  flow_step "detailed route, pass $pass"
  detailed_route -output_drc $build_dir/eco/route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
  set violations [flow_count_violations $build_dir/eco/route_drc.rpt]
  flow_step "router violations after routing: $violations"
  if {$violations == 0} {
    break
  }
}

flow_step "filling the rows"
filler_placement $fill_masters
global_connect
check_placement -verbose

drt::check_drc -output_file $build_dir/eco/drc.rpt
set violations [flow_count_violations $build_dir/eco/drc.rpt]
flow_step "router violations after fill: $violations"

# Save before extraction, which drops the router's patches
flow_save eco
flow_write_netlist eco

flow_step "extracting parasitics"
flow_extract $build_dir/eco/$design.spef
flow_report_timing eco route [flow_clock_figures $clock_name $port_pins]

# Mend the slew that the routes left over the limits on the extracted wires,
# and route the changes. The last pass above routes every net afresh, and in
# the outer band a few long nets from the capture registers came out up to
# 9 ps over the 80 ps limit.
set over [flow_limit_violations eco route]
set last route
if {$over > 0} {
  set last mend
  flow_step "mending $over limit violations on the routed layout"
  set snapshot [flow_eco_snapshot]
  remove_fillers
  global_route -start_incremental
  flow_free_scan_enable $scan_enable
  repair_design -slew_margin [expr {2 * $eco_slew_margin}]
  flow_hold_scan_enable $scan_enable
  flow_upsize_clock_drivers $clock_buffers $eco_clock_slew 3
  flow_pull_clock_buffers $clock_buffers $eco_clock_slew
  set locked [flow_eco_lock_unchanged $snapshot]
  detailed_placement
  flow_eco_unlock $locked
  check_placement -verbose
  flow_step "nets touched by the mending: [llength [flow_eco_touched_nets $snapshot]]"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco/mend_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  drt::check_drc -output_file $build_dir/eco/drc.rpt
  set violations [flow_count_violations $build_dir/eco/drc.rpt]
  flow_step "router violations after mending and fill: $violations"
  flow_save eco
  flow_write_netlist eco
  flow_extract $build_dir/eco/$design.spef
  flow_report_timing eco mend [flow_clock_figures $clock_name $port_pins]
}

flow_step "trunk layer share from the routed DEF"
if {[flow_report_trunk $build_dir/eco/$design.def $trunk_layers $build_dir/eco/trunk.txt]} {
  flow_step "a trunk net keeps less than its share on the trunk layers, see $build_dir/eco/trunk.txt"
}

if {$violations > 0} {
  error "the ECO left $violations router violations"
}
set over [flow_limit_violations eco $last]
if {$over > 0} {
  error "the ECO left $over pins over the slew, load or fanout limits, see $build_dir/eco/${last}_limits.rpt"
}

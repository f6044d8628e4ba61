# Top ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow lib top_clock.tcl]
source [file join $flow_root flow lib slice_route.tcl]

# The ECO's own settings: the slew margin (percent) kept by the repair, the
# setup and hold slack (ps) that it aims at, the detailed routing passes and
# the clock slew (ps) that upsized clock buffers keep under. With the
# router's own extraction, +3.1 ps of setup here was -4.2 ps at sign-off, on
# out_ready into a clock gate's enable; the ECO now times on an extraction
# made as sign-off's is, and keeps the setup margin.
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 5
set eco_route_passes 3
set eco_clock_slew 45

top_read_stage drt {slow fast}
set ::clock_tree_built 1
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_step "constraints that match nothing: $unmatched"
flow_set_wire_rc
flow_set_extraction_rules
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep both trunks and the gates' feeds on the trunk layers, untouched
set trunk_layers [dict get $::grade::trunk_layers $design]
set trunk_nets [concat [top_trunk_nets $clock_port $trunk_prefix] [top_trunk_nets $axi_clock_port $axi_trunk_prefix]]
set feed_nets [top_gate_feed_nets $clock_port $trunk_gate_pattern]
if {![llength $feed_nets]} {
  error "no net feeds a clock gate named $trunk_gate_pattern from the column buffers"
}
set trunk_handles [lmap net [concat $trunk_nets $feed_nets] {get_nets [$net getName]}]
{*}$::env(FLOW_NET_LAYERS) [join $trunk_layers -] $trunk_handles
set_dont_touch $trunk_handles
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${trunk_prefix}* [$inst getName]] || [string match ${axi_trunk_prefix}* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
flow_step "trunk and feed nets on [join $trunk_layers -]: [llength $trunk_handles]"

# Route every signal net again where the detailed route left violations,
# which can hold an open net that stops extraction. Routing only the marked
# nets again left five of six open, because a net with no new guide gets no
# new wire.
file mkdir $build_dir/eco
{*}$::env(FLOW_ROUTE_CHECK) -output_drc $build_dir/eco/start_drc.rpt
set marked {}
set file [open $build_dir/eco/start_drc.rpt]
foreach line [split [read $file] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $marked} {
      lappend marked $name
    }
  }
}
close $file
if {[llength $marked]} {
  flow_step "routing every signal net again for [llength $marked] nets with router violations: [join $marked]"
  remove_fillers
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -verbose
  detailed_route -output_drc $build_dir/eco/start_route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
  set left [{*}$::env(FLOW_FINISH_ROUTE)]
  flow_step "router violations after routing again: $left"
  filler_placement $fill_masters
  global_connect
  {*}$::env(FLOW_ROUTE_CHECK) -output_drc $build_dir/eco/start_drc.rpt
  set violations [flow_count_violations $build_dir/eco/start_drc.rpt]
  if {$violations > 0} {
    error "$violations router violations are left before the ECO, see $build_dir/eco/start_drc.rpt"
  }
}

# Time the routed layout on its extracted wires
flow_step "extracting parasitics of the routed layout"
flow_extract $build_dir/eco/before.spef
set port_pins [flow_port_register_pins [list $clock_port $axi_clock_port $scan_enable]]
flow_report_timing eco before [flow_clock_figures $clock_port $port_pins]

# Find the gates whose registers come out past the clock target once routed
# The clock stage counts each gate's delay chain in whole buffers on placement
# estimates, and a routed chain buffer can be slower than its estimate. A gate
# whose registers come out past the target, as the clock stage sets it, loses
# whole buffers from the gate's end of its chain until they no longer would.
set slice_pins [lmap inst [flow_macros] {format %s/%s [$inst getName] $clock_port}]
set pin_mean [top_mean_arrival $clock_port $slice_pins slow]
set pin_slew [get_property [get_pins [lindex $slice_pins 0]] slew_max]
set slice_latency [top_block_clock_latency [dict get $slice_corner_libs slow] $clock_port $pin_slew \
  $::grade::clock_early $::grade::cell_late]
set clock_target [expr {$pin_mean + $slice_latency + $slice_clock_margin}]
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $trunk_gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}
proc eco_gate_chain {gate} {
  set chain {}
  set iterm [$gate findITerm CLK]
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![flow_is_repeater $inst] || ![string match *_delay* [$inst getName]]} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set iterm [$inst findITerm A]
  }
  return $chain
}
proc eco_remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach load [flow_net_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
}
proc eco_gate_registers {gate} {
  set groups {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [flow_net_loads $net] {
      set inst [$load getInst]
      if {[flow_is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[flow_is_flop $inst]} {
        dict lappend groups [$net getName] [$load getName]
      }
    }
  }
  return $groups
}
set trims {}
foreach gate $gates {
  set chain [eco_gate_chain $gate]
  if {[llength $chain] < 2} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap {net pins} [eco_gate_registers $gate] {
    top_mean_arrival $clock_port $pins slow
  }]]
  set over [expr {$latest - $clock_target}]
  set chain_in [top_mean_arrival $clock_port [list [[lindex $chain 0] getName]/A] slow]
  set chain_out [top_mean_arrival $clock_port [list [$gate getName]/CLK] slow]
  set per_buffer [expr {($chain_out - $chain_in) / [llength $chain]}]
  set count 0
  if {$over > 0} {
    set count [expr {min([llength $chain] - 1, int(ceil($over / $per_buffer)))}]
    dict set trims [$gate getName] $count
  }
  flow_step [format "%s: registers %.1f ps past the target, %d chain buffers of %.1f ps, %d to take out" \
    [$gate getName] $over [llength $chain] $per_buffer $count]
}

# Repair on the extracted wires. The routed cells stay where they are, and
# only new and resized cells are legalized.
set snapshot [flow_eco_snapshot]
remove_fillers
global_route -start_incremental

# Take out the second of two buffers in a row that stand within 1 um in the
# delay chain in front of one of the top's instantiated gates. A chain laid
# in two rounds can start its second round on the side where the first ended,
# which leaves a net of 0.1 um that cannot keep its share on the trunk
# layers. Moving such a buffer instead put the gate's registers 30 to 56 ps
# later (spares-5 and spares-6).
set removed 0
set beside {}
foreach gate $gates {
  set chain [eco_gate_chain $gate]
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && abs([[$inst getBBox] xCenter] - [[$previous getBBox] xCenter]) < [flow_um 1.0]} {
      eco_remove_chain_buffer $inst
      dict incr beside [$gate getName]
      incr removed
      continue
    }
    set previous $inst
  }
}
flow_step "took out $removed delay buffers of the gates' chains that stood beside the one before"

# Take the buffers nearest the gate out of each late chain, counting those
# that the step above took out
set trimmed 0
dict for {name count} $trims {
  if {[dict exists $beside $name]} {
    set count [expr {$count - [dict get $beside $name]}]
  }
  set gate [[ord::get_db_block] findInst $name]
  set chain [eco_gate_chain $gate]
  for {set index 0} {$index < $count} {incr index} {
    eco_remove_chain_buffer [lindex $chain end-$index]
    incr trimmed
  }
}
flow_step "took out $trimmed delay buffers of the chains of late gates"

# The scan enable's tree and the scan wires between the slices are repaired
# too, which the functional constraints hold low everywhere else. Left
# constant, the wires from the slices' scan outputs kept slews of up to
# 126 ps at sign-off, which checks them in both modes.
flow_step "repairing slew, load and fanout"
flow_free_scan_enable $scan_enable
set slice_scan_pins [get_pins {u_slice*/scan_out* u_slice*/scan_in*}]
unset_case_analysis $slice_scan_pins
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 $slice_scan_pins
flow_hold_scan_enable $scan_enable

# The local trees aim at 40 ps of slew, and a few routed wires reach the
# 50 ps limit
flow_upsize_clock_drivers $clock_buffers $eco_clock_slew 3

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup < $eco_setup_margin} {
  flow_step [format "repairing setup from %.1f ps" $setup]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
} else {
  flow_step [format "setup slack %.1f ps needs no repair" $setup]
}

flow_free_scan_enable $scan_enable
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$hold < $eco_hold_margin} {
  flow_step [format "repairing hold from %.1f ps" $hold]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
} else {
  flow_step [format "hold slack %.1f ps needs no repair" $hold]
}
flow_hold_scan_enable $scan_enable

flow_step "legalizing the new and resized cells"
set locked [flow_eco_lock_unchanged $snapshot]
detailed_placement
flow_eco_unlock $locked
check_placement -verbose

set touched [flow_eco_touched_nets $snapshot]
flow_step "nets touched by the ECO: [llength $touched]"
global_route -end_incremental

# Route the changes, and again while violations are left. The last pass
# routes every signal net afresh, as above.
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

{*}$::env(FLOW_ROUTE_CHECK) -output_drc $build_dir/eco/drc.rpt
set violations [flow_count_violations $build_dir/eco/drc.rpt]
flow_step "router violations after fill: $violations"

# Save before extraction, which drops the router's patches
flow_save eco
flow_write_netlist eco

flow_step "extracting parasitics"
flow_extract $build_dir/eco/route.spef
set slice_pins [lmap inst [flow_macros] {format %s/%s [$inst getName] $clock_port}]
set slice_latency [top_block_clock_latency [dict get $slice_corner_libs slow] $clock_port \
  [get_property [get_pins [lindex $slice_pins 0]] slew_max] $::grade::clock_early $::grade::cell_late]
flow_report_timing eco route [flow_clock_figures $clock_port $port_pins]
top_report_clocks eco route $slice_pins $slice_latency $port_pins

flow_step "trunk layer share from the routed DEF"
if {[flow_report_trunk $build_dir/eco/$design.def $trunk_layers $build_dir/eco/trunk.txt]} {
  flow_step "a trunk net keeps less than its share on the trunk layers, see $build_dir/eco/trunk.txt"
}

if {$violations > 0} {
  error "the ECO left $violations router violations"
}
set over [flow_limit_violations eco route]
if {$over > 0} {
  error "the ECO left $over pins over the slew, load or fanout limits, see $build_dir/eco/route_limits.rpt"
}

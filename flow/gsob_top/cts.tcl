# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow lib top_clock.tcl]

top_read_stage place {slow fast}

# Stop on a routed slice abstract unlike the placed one
set abstracts {}
foreach path [list $::env(FLOW_SLICE_LEF) $::env(FLOW_PLACED_SLICE_LEF)] {
  set file [open $path]
  lappend abstracts [regsub -all -line {^#.*$} [read $file] {}]
  close $file
}
if {[lindex $abstracts 0] ne [lindex $abstracts 1]} {
  error "$::env(FLOW_SLICE_LEF) differs from $::env(FLOW_PLACED_SLICE_LEF), so place the top again"
}

set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_set_wire_rc
flow_set_extraction_rules
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_wire_rc -clock -layer $clock_leaf_layer

# Copy clock gates whose registers lie far apart, one copy for each square of
# the span that holds some of them, so that no gate drives a long wire. Gates
# that drive other gates are split by groups further on.
set block [ord::get_db_block]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {[llength [top_gated_nets $gated]] || [top_net_span $gated] <= $gate_tree_span} {
    continue
  }
  set squares {}
  foreach load [flow_net_loads $gated] {
    lassign [$load getAvgXY] found x y
    dict lappend squares [expr {int([flow_to_um $x] / $gate_tree_span)}]_[expr {int([flow_to_um $y] / $gate_tree_span)}] $load
  }
  set first 1
  dict for {square members} $squares {
    if {$first} {
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$square]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_$square]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $members {
      $load disconnect
      $load connect $net
    }
    lassign [[lindex $members 0] getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
flow_step "copied $copies clock gates whose registers lie far apart"

# Take the loads off the clock nets
set loads {}
foreach port [list $clock_port $axi_clock_port] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    dict lappend loads $port $iterm
    $iterm disconnect
  }
}

# Find the channel and the column taps under the slices' clock pins
set slices [lmap inst [flow_macros] {if {[[$inst getMaster] getName] ne $slice_master} continue; set inst}]
set channel_bottom 0.0
set channel_top 1e9
set west_edge 1e9
set east_edge 0.0
set columns {}
foreach inst $slices {
  lassign [[$inst findITerm $clock_port] getAvgXY] found x y
  set x [flow_to_um $x]
  if {[lsearch -real -exact $columns $x] < 0} {
    lappend columns $x
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set channel_top [expr {min($channel_top, [flow_to_um [$box yMin]])}]
  } else {
    set channel_bottom [expr {max($channel_bottom, [flow_to_um [$box yMax]])}]
  }
  set west_edge [expr {min($west_edge, [flow_to_um [$box xMin]])}]
  set east_edge [expr {max($east_edge, [flow_to_um [$box xMax]])}]
}
set columns [lsort -real $columns]
if {[llength $columns] != 4} {
  error "expected the slices' clock pins in 4 columns, found $columns"
}
set middle_y [expr {($channel_bottom + $channel_top) / 2}]
lassign $columns column0 column1 column2 column3
set half_west [expr {($column0 + $column1) / 2}]
set half_east [expr {($column2 + $column3) / 2}]
set root_x [expr {($half_west + $half_east) / 2}]
set pin_y [flow_to_um [[[$block findBTerm $clock_port] getBBox] yCenter]]
flow_step [format "centre channel %.3f to %.3f um, column taps at %s um" $channel_bottom $channel_top $columns]

# Build the trunk
set prefix $trunk_prefix
set trunk [top_build_trunk $clock_port [list \
  [list ${prefix}_entry $trunk_entry_x $pin_y {} $trunk_master] \
  [list ${prefix}_root_west $root_x $middle_y ${prefix}_entry $trunk_split_master] \
  [list ${prefix}_root_east $root_x $middle_y ${prefix}_entry $trunk_split_master] \
  [list ${prefix}_half_west0 $half_west $middle_y ${prefix}_root_west $trunk_split_master] \
  [list ${prefix}_half_west1 $half_west $middle_y ${prefix}_root_west $trunk_split_master] \
  [list ${prefix}_half_east2 $half_east $middle_y ${prefix}_root_east $trunk_split_master] \
  [list ${prefix}_half_east3 $half_east $middle_y ${prefix}_root_east $trunk_split_master] \
  [list ${prefix}_tap0 $column0 $middle_y ${prefix}_half_west0 $trunk_master] \
  [list ${prefix}_tap1 $column1 $middle_y ${prefix}_half_west1 $trunk_master] \
  [list ${prefix}_tap2 $column2 $middle_y ${prefix}_half_east2 $trunk_master] \
  [list ${prefix}_tap3 $column3 $middle_y ${prefix}_half_east3 $trunk_master]] $trunk_master $trunk_step]

# Name the group of a sink: the west column, the east column or the stretch
# of channel nearest a column tap
proc top_group_of {iterm} {
  global west_edge east_edge columns
  lassign [$iterm getAvgXY] found x y
  set x [flow_to_um $x]
  if {$x < $west_edge} {
    return west
  }
  if {$x > $east_edge} {
    return east
  }
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  return channel$nearest
}

# Hang the slices on their taps and sort the other loads. A clock gate that
# drives other gates gets a copy for each group that it reaches, standing at
# the group's tap as a root of its own, so that the gates behind it come no
# later than those under the group's buffer.
set groups {}
set gate_roots {}
foreach iterm [dict get $loads $clock_port] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set tap [string index [top_group_of $iterm] end]
    $iterm connect [dict get $trunk ${prefix}_tap$tap]
    continue
  }
  set gated {}
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
  }
  if {$gated eq "" || ![llength [top_gated_nets $gated]]} {
    dict lappend groups [top_group_of $iterm] $iterm
    continue
  }
  set shares {}
  foreach load [flow_net_loads $gated] {
    dict lappend shares [top_group_of $load] $load
  }
  set first 1
  dict for {group members} $shares {
    if {$first} {
      set copy $inst
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$group]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_$group]
      [$copy findITerm GCLK] connect $net
      foreach load $members {
        $load disconnect
        $load connect $net
      }
    }
    set first 0
    dict set gate_roots $group [list $copy $iterm]
    flow_step "[$copy getName] drives [llength $members] loads in $group"
  }
}

# Give each tap one buffer for the top's own registers, so that the tap's
# net, the last of the trunk, reaches only the slices and that buffer. The
# buffer stands a little along the channel on the side away from the trunk's
# last split, because a tap net of two short drops to the slices would count
# its ways into pins against its share of trunk layers.
set column_nets {}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  set split [expr {$column < 2 ? $half_west : $half_east}]
  lappend column_x [expr {$x < $split ? $x - $column_buffer_offset : $x + $column_buffer_offset}]
  set buffer [top_place_buffer ${clock_port}_column$column $branch_master [lindex $column_x end] $middle_y]
  [$buffer findITerm A] connect [dict get $trunk ${prefix}_tap$column]
  dict set column_nets $column [top_output_net $buffer]
}

# Hang the groups' roots and the gate copies on the column buffers
set taps {west 0 channel0 0 channel1 1 channel2 2 channel3 3 east 3}
set roots {}
dict for {group iterms} $groups {
  set column [dict get $taps $group]
  set root [top_place_buffer ${clock_port}_$group $branch_master [lindex $column_x $column] $middle_y]
  [$root findITerm A] connect [dict get $column_nets $column]
  set net [top_output_net $root]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set roots $clock_port $group $root
  flow_step "root [$root getName] on tap $column drives [llength $iterms] sinks"
}
dict for {group pair} $gate_roots {
  lassign $pair copy iterm
  set column [dict get $taps $group]
  set master [$copy getMaster]
  $copy setLocation [expr {[flow_um [lindex $column_x $column]] - [$master getWidth] / 2}] \
    [expr {[flow_um $middle_y] - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  [$copy findITerm CLK] connect [dict get $column_nets $column]
  dict set roots $clock_port gate_$group $copy
}

# Run the AXI clock beside the trunk to a tap at each column up to the last
# that holds its registers, and hang a root for each group there
set axi_groups {}
foreach iterm [dict get $loads $axi_clock_port] {
  dict lappend axi_groups [top_group_of $iterm] $iterm
}
set last [tcl::mathfunc::max {*}[lmap group [dict keys $axi_groups] {dict get $taps $group}]]
set axi_y [expr {$middle_y - $axi_trunk_offset}]
set nodes [list [list ${axi_trunk_prefix}_entry $trunk_entry_x \
  [flow_to_um [[[$block findBTerm $axi_clock_port] getBBox] yCenter]] {} $trunk_master]]
set parent ${axi_trunk_prefix}_entry
for {set column 0} {$column <= $last} {incr column} {
  lappend nodes [list ${axi_trunk_prefix}_tap$column [lindex $columns $column] $axi_y $parent $trunk_master]
  set parent ${axi_trunk_prefix}_tap$column
}
set axi_trunk [top_build_trunk $axi_clock_port $nodes $trunk_master $trunk_step]
dict for {group iterms} $axi_groups {
  set column [dict get $taps $group]
  set root [top_place_buffer ${axi_clock_port}_$group $branch_master [lindex $columns $column] $axi_y]
  [$root findITerm A] connect [dict get $axi_trunk ${axi_trunk_prefix}_tap$column]
  set net [top_output_net $root]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set roots $axi_clock_port $group $root
  flow_step "root [$root getName] on AXI tap $column drives [llength $iterms] sinks"
}
global_connect
detailed_placement

# Route both trunks on the trunk layers, in wide wires. The taps' short nets
# keep plain ones, because a wide wire that turns there breaks the layers'
# rule of plain rectangles.
set trunk_layers [dict get $::grade::trunk_layers $design]
set trunk_nets [concat [top_trunk_nets $clock_port $prefix] [top_trunk_nets $axi_clock_port $axi_trunk_prefix]]
set trunk_range [join $trunk_layers :]
create_ndr -name $trunk_rule -width [list $trunk_range $trunk_rule_width] \
  -spacing [list $trunk_range $trunk_rule_spacing]
foreach net $trunk_nets {
  if {![string match ${prefix}_tap* [$net getName]]} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
}
{*}$::env(FLOW_NET_LAYERS) [join $trunk_layers -] [lmap net $trunk_nets {get_nets [$net getName]}]
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] || [string match ${axi_trunk_prefix}* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
flow_step "trunk nets on [join $trunk_layers -]: [llength $trunk_nets]"

# Move the clock gates to their registers, but for the roots
flow_move_gates_to_loads [lmap pair [dict values $gate_roots] {[lindex $pair 0] getName}] $gate_distance
detailed_placement

# Build the local trees on the roots' nets, and behind the clock gates that
# drive more loads, or loads further apart, than a gate can. Each root is
# balanced to the slices below, not to the other roots.
set tree_nets {}
dict for {clock branches} $roots {
  dict for {group root} $branches {
    set net [top_root_net $root]
    lappend tree_nets $net
    foreach gated [top_gated_nets $net] {
      if {[llength [flow_net_loads $gated]] > $gate_tree_loads || [top_net_span $gated] > $gate_tree_span} {
        lappend tree_nets $gated
      }
    }
  }
}
flow_step "building the local trees on [llength $tree_nets] nets"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {get_nets [$net getName]}] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -distance_between_buffers $clock_buffer_distance {*}$::env(FLOW_CTS_OPTIONS) {*}$::env(FLOW_LOCAL_TREE_OPTIONS)
flow_size_gates {} $clock_max_slew $gate_sizes
detailed_placement

# Propagate the clocks
set ::clock_tree_built 1
incr unmatched [flow_read_constraints $::env(FLOW_SDC)]
estimate_parasitics -placement

# Aim at the slices' registers: their clock pins' mean arrival and the
# latency of the slice's own tree from its timing view
set slice_pins [lmap inst $slices {format %s/%s [$inst getName] $clock_port}]
set pin_mean [top_mean_arrival $clock_port $slice_pins slow]
set pin_slew [get_property [get_pins [lindex $slice_pins 0]] slew_max]
set slice_latency [top_block_clock_latency [dict get $slice_corner_libs slow] $clock_port $pin_slew \
  $::grade::clock_early $::grade::cell_late]
set target [expr {$pin_mean + $slice_latency + $slice_clock_margin}]
flow_step [format "slices' clock pins at %.1f ps, their registers at %.1f ps more, the top's at %.1f ps" \
  $pin_mean $slice_latency $target]

# Balance each root
dict for {clock branches} $roots {
  dict for {group root} $branches {
    lassign [top_balance_root $clock $root $target $delay_master $branch_master $delay_step $level_rounds] added late
    flow_step [format "balanced %s with %d buffers, its latest registers %.1f ps past the target" \
      [$root getName] $added $late]
  }
}
detailed_placement

# Free the delay buffers' nets of the trunk's layers and wide wires, which
# those made on a trunk net took over
set delay_nets {}
foreach net [$block getNets] {
  if {[string match *_delay* [$net getName]]} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
      $net setNonDefaultRule NULL
    }
    lappend delay_nets [get_nets [$net getName]]
  }
}
{*}$::env(FLOW_NET_LAYERS_RESET) $delay_nets

# Keep the nets from the column buffers to the instantiated clock gates, the
# delay buffers' among them, on the trunk layers, since the trunk ends at
# those gates
set feed_nets [top_gate_feed_nets $clock_port $trunk_gate_pattern]
if {![llength $feed_nets]} {
  error "no net feeds a clock gate named $trunk_gate_pattern from the column buffers"
}
{*}$::env(FLOW_NET_LAYERS) [join $trunk_layers -] [lmap net $feed_nets {get_nets [$net getName]}]
flow_step "gate feed nets on [join $trunk_layers -]: [llength $feed_nets]"

# Keep the trunks through the repairs
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] || [string match ${axi_trunk_prefix}* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [lmap net $trunk_nets {get_nets [$net getName]}]

# Time the ports from the tree's mean arrival
incr unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_step "constraints that match nothing: $unmatched"
estimate_parasitics -placement
set port_pins [flow_port_register_pins [list $clock_port $axi_clock_port $scan_enable]]
flow_report_timing cts tree [flow_clock_figures $clock_port $port_pins]
top_report_clocks cts tree $slice_pins $slice_latency $port_pins

# Repair the scan enable's tree too
flow_step "repairing slew, load and fanout"
flow_free_scan_enable $scan_enable
repair_design
flow_hold_scan_enable $scan_enable

# Repair setup without the last gasp, which would move the balanced tree
flow_step "repairing setup"
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Repair hold at both corners, shift paths included
flow_step "repairing hold"
flow_free_scan_enable $scan_enable
repair_timing -hold -hold_margin $hold_margin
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
flow_report_timing cts repair [flow_clock_figures $clock_port $port_pins]
top_report_clocks cts repair $slice_pins $slice_latency $port_pins

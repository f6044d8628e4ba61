# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

flow_read_kit
flow_step "reading $::env(FLOW_NETLIST)"
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Find the slices, in name order
set block [ord::get_db_block]
set slices {}
foreach inst [flow_macros] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
set slice_width [flow_to_um [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [flow_to_um [[[lindex $slices 0] getMaster] getHeight]]

# Size the edge columns for their units. Only the units' registers keep their
# names, so their logic is counted as a multiple of their register area, and
# the units are given a span of the column around the centre channel, where
# their wires from the slices arrive.
set die_height [expr {2 * ($slice_height + $outer_gap) + $centre_channel}]
set all_area [expr {[flow_cell_area] + [flow_scan_area_growth $scan_keep]}]
foreach side {west east} {
  set area [flow_cell_area [set ${side}_units]]
  set width [expr {$area * $column_logic_factor / $column_density / $column_span \
    + $core_margin_x + $macro_halo_x}]
  set width [expr {ceil(max($width, $column_min) / $site_step) * $site_step}]
  set ${side}_width $width
  flow_step [format "%s column: %.1f um2 of cells, %.3f um wide" $side $area $width]
}
set die_width [expr {$west_width + 4 * $slice_width + 3 * $slice_channel + $east_width}]
flow_step [format "die %.3f x %.3f um, %.2f times as wide as tall, %.1f um2 of cells with scan" \
  $die_width $die_height [expr {$die_width / $die_height}] $all_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices: 0 to 3 west to east in the north row, 4 to 7 mirrored
# in the south row, so each slice's outer edge lies along the die edge. A
# strip of rows is left between them for the buffers of the core ports.
set index 0
foreach inst $slices {
  set column [expr {$index % 4}]
  set x [expr {$west_width + $column * ($slice_width + $slice_channel)}]
  if {$index < 4} {
    set y [expr {$die_height - $outer_gap - $slice_height}]
    set orient R0
  } else {
    set y $outer_gap
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Keep signals off the slices below M7
flow_cover_macros $macro_blocked_layers

# Cut the centre channel's rows short of its east mouth
# Every merge row and drain bus turns into the east column there, and the repair
# buffers that gathered in the last microns of the channel overflowed the global
# route across the whole height of the mouth.
set mouth_east [flow_um [expr {$west_width + 4 * $slice_width + 3 * $slice_channel}]]
set mouth_west [expr {$mouth_east - [flow_um $mouth_keepout]}]
set mouth_south [flow_um [expr {$outer_gap + $slice_height}]]
set mouth_north [expr {$mouth_south + [flow_um $centre_channel]}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $mouth_south || [$box yMax] > $mouth_north
      || [$box xMin] >= $mouth_west || [$box xMax] <= $mouth_east} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set step [$row getSpacing]
  set sites [$row getSiteCount]
  set west_sites [expr {($mouth_west - $x) / $step}]
  set east_skip [expr {($mouth_east - $x + $step - 1) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $step
  odb::dbRow_create $block ${name}_east $site [expr {$x + $east_skip * $step}] $y $orient $direction \
    [expr {$sites - $east_skip}] $step
  incr cut
}
flow_step "cut $cut rows of the centre channel $mouth_keepout um short of its east mouth"

# Cut the rows around the slices and tap them. The rows of the channels
# between slices are narrower than the tap distance, so their end caps, which
# are taps too, serve them.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# Fence the east and west units into their columns and each merge stage into
# the centre channel beside its column
set core [$block getCoreArea]
set core_left [flow_to_um [$core xMin]]
set core_right [flow_to_um [$core xMax]]
set core_bottom [flow_to_um [$core yMin]]
set core_top [flow_to_um [$core yMax]]
flow_fence west_column $west_units [list $core_left $core_bottom \
  [expr {$west_width - $macro_halo_x}] $core_top] middle_y $column_density
flow_fence east_column $east_units [list [expr {$die_width - $east_width + $macro_halo_x}] \
  $core_bottom $core_right $core_top] middle_y $column_density
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_width + $column * ($slice_width + $slice_channel)}]
  set y [expr {$outer_gap + $slice_height}]
  flow_fence merge_$column [list [format $merge_units $column]] [list $x $y \
    [expr {$x + $slice_width}] [expr {$y + $centre_channel}]] middle_x $merge_density
}

# Put each core's pins on the die edge straight over its slice's outer pins
set outer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^core(\d+)_(.+)$} $name -> core pin]} {
    continue
  }
  set inst [lindex $slices $core]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "slice [$inst getName] has no pin $pin for port $name"
  }
  set shape [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$shape getGeometry] 0] getTechLayer] getName]
  set rect [$iterm getBBox]
  set x [flow_to_um [expr {([$rect xMin] + [$rect xMax]) / 2}]]
  set width [flow_to_um [$rect dx]]
  set length [flow_to_um [$rect dy]]
  if {$core < 4} {
    set y [expr {$die_height - $length / 2}]
  } else {
    set y [expr {$length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
  incr outer
}
flow_step "placed $outer core pins over their slices"

# Centre the order and output pins on the east edge, and the AXI, clock,
# reset and scan pins on the west edge, both at the centre channel
set pin_pitch [expr {$side_pin_pitch_tracks * [flow_to_um [[[ord::get_db_tech] findLayer $side_pin_layer] getPitch]]}]
foreach {edge patterns} [list right $east_ports left $west_ports] {
  set ports {}
  foreach pattern $patterns {
    foreach port [flow_ports $pattern] {
      if {$port ni $ports} {
        lappend ports $port
      }
    }
  }
  set start [expr {$die_height / 2 - [llength $ports] * $pin_pitch / 2}]
  flow_place_pin_row $ports $edge $side_pin_layer $start $side_pin_pitch_tracks
  flow_step "placed [llength $ports] pins on the $edge edge"
}

# Stop on a port that no rule placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}

# Swap in the scan flops and hand every clock gate the scan enable
file mkdir $build_dir/floorplan
flow_swap_scan $scan_enable $scan_keep $build_dir/floorplan/scan_flops.txt
flow_connect_gate_enables $scan_enable $gate_test_pin

# Record the floorplan's sizes
set counts [flow_count_instances]
set report [open $build_dir/floorplan/floorplan.rpt w]
puts $report [format "%-24s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %.2f" aspect [expr {$die_width / $die_height}]]
puts $report [format "%-24s %.3f x %.3f um" slice $slice_width $slice_height]
puts $report [format "%-24s %.3f um" west_column $west_width]
puts $report [format "%-24s %.3f um" east_column $east_width]
puts $report [format "%-24s %.3f um" slice_channel $slice_channel]
puts $report [format "%-24s %.3f um" centre_channel $centre_channel]
puts $report [format "%-24s %d" taps [dict get $counts taps]]
puts $report [format "%-24s %.2f %%" utilization [expr {100 * [dict get $counts utilization]}]]
close $report

flow_save floorplan

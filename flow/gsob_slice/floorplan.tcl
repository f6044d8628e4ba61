# Slice floorplan

source [file join [file dirname [info script]] setup.tcl]

flow_read_kit
flow_step "reading $::env(FLOW_NETLIST)"
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Size the core
set block [ord::get_db_block]
set macros [flow_macros]
if {[llength $macros] != 8} {
  error "expected 8 SRAMs, found [llength $macros]"
}
set sram_master [[lindex $macros 0] getMaster]
set sram_width [flow_to_um [$sram_master getWidth]]
set sram_height [flow_to_um [$sram_master getHeight]]
set macro_area [expr {[llength $macros] * $sram_width * $sram_height}]
set scan_area [expr {[flow_cell_area] + [flow_scan_area_growth $scan_keep]}]
set cell_area [expr {$scan_area * (1 + $repair_growth)}]
set core_height [expr {ceil((2 * $sram_height + $sram_gap + 2 * $sram_strip) / $row_height - 1e-6) * $row_height}]
set min_width [expr {4 * $sram_width + 2 * $pair_channel + $middle_min}]
flow_step [format "cells %.1f um2 with scan, %.1f um2 placed, SRAMs %.1f um2, core height %.2f um" \
  $scan_area $cell_area $macro_area $core_height]

# Build rows, SRAM columns and taps, then resize once for the tap area
set tap_area 0.0
set previous_width 0.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set needed [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
  set core_width [expr {ceil($needed / $core_height / $site_step) * $site_step}]
  if {$core_width < $min_width} {
    set core_width [expr {ceil($min_width / $site_step) * $site_step}]
    flow_step "core width held at the SRAM arrangement's minimum"
  }
  if {abs($core_width - $previous_width) < $site_step / 2} {
    break
  }
  if {$pass > 1} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tap_master} {
        odb::dbInst_destroy $inst
      }
    }
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
    foreach inst $macros {
      $inst setPlacementStatus PLACED
    }
  }
  set previous_width $core_width
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  flow_step [format "pass %d: die %.3f x %.3f um" $pass $die_width $die_height]

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
      [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Stand the SRAMs in four columns of two. The two SRAMs of a read pair
  # (slots 2p and 2p + 1) face each other at one height across a channel,
  # the first turned (MY) so that its pins look east.
  set core_left $core_margin_x
  set core_right [expr {$die_width - $core_margin_x}]
  set column_x [list \
    $core_left \
    [expr {$core_left + $sram_width + $pair_channel}] \
    [expr {$core_right - 2 * $sram_width - $pair_channel}] \
    [expr {$core_right - $sram_width}]]
  set column_orient {MY R0 MY R0}
  set base_y [expr {$core_margin_y + $sram_strip}]
  set index 0
  foreach inst $macros {
    set pair [expr {$index / 2}]
    set column [expr {2 * ($pair / 2) + $index % 2}]
    set x [lindex $column_x $column]
    set y [expr {$base_y + ($pair % 2) * ($sram_height + $sram_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $column_orient $column] -exact
    incr index
  }

  # Cut the rows around the SRAMs and tap them
  tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
    -row_min_width $row_min_width
  set counts [flow_count_instances]
  set tap_area [dict get $counts tap_area]
  flow_step [format "pass %d: %d taps, utilization %.2f %%" $pass [dict get $counts taps] \
    [expr {100 * [dict get $counts utilization]}]]
}

# Fix the SRAMs
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Keep signals off the SRAMs below M5
flow_cover_macros $macro_blocked_layers

# Fence the port units to the ends of the middle column, between the pairs,
# clear of the port strips
set core [$block getCoreArea]
set middle_box [list \
  [expr {[lindex $column_x 1] + $sram_width + $macro_halo_x}] [flow_to_um [$core yMin]] \
  [expr {[lindex $column_x 2] - $macro_halo_x}] [flow_to_um [$core yMax]]]
foreach {band spec} $unit_bands {
  lassign $spec patterns side density clearance
  lassign $middle_box left bottom right top
  switch $side {
    top {set top [expr {$top - $clearance}]}
    bottom {set bottom [expr {$bottom + $clearance}]}
  }
  flow_fence $band $patterns [list $left $bottom $right $top] $side $density
}

# Guide the registers that drive each SRAM's pins into a strip down the middle
# of its pair channel. The strip is a region for these registers alone, so
# the rest of the channel stays open to other cells.
for {set channel 0} {$channel < 2} {incr channel} {
  set patterns {}
  for {set slot [expr {4 * $channel}]} {$slot < 4 * $channel + 4} {incr slot} {
    foreach pattern $slot_registers {
      lappend patterns [format $pattern $slot]
    }
    for {set bit 0} {$bit < $address_bits} {incr bit} {
      lappend patterns [format $slot_address_register [expr {$slot * $address_bits + $bit}]]
    }
  }
  set left [expr {[lindex $column_x [expr {2 * $channel}]] + $sram_width + $macro_halo_x}]
  set right [expr {[lindex $column_x [expr {2 * $channel + 1}]] - $macro_halo_x}]
  flow_fence channel_$channel $patterns [list $left $base_y $right [expr {$base_y + 2 * $sram_height + $sram_gap}]] \
    middle_x $channel_density $channel_strip
}

# Keep pins off the M5 straps
set keepouts {}
set pair [expr {2 * $strap5_width + $strap5_spacing}]
for {set x [expr {$core_margin_x + $strap5_offset}]} {$x < $die_width} {set x [expr {$x + $strap5_pitch}]} {
  lappend keepouts [list [expr {$x - $pin_strap_clearance}] [expr {$x + $pair + $pin_strap_clearance}]]
}
set pin_pitch [expr {$pin_pitch_tracks * [flow_to_um [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]}]

# Put the shader core ports on one segment of the outer (north) edge
set ports {}
foreach pattern $outer_ports {
  lappend ports {*}[flow_ports $pattern]
}
set span [expr {[llength $ports] * $pin_pitch * 1.1}]
set start [expr {$die_width / 2 - $span / 2}]
flow_place_pin_row $ports top $pin_layer $start $pin_pitch_tracks $keepouts
flow_step "placed [llength $ports] outer pins from x = [format %.2f $start] um"

# Put the drain, order, report, error, reset, scan and clock pins on the inner (south) edge
set ports {}
foreach pattern $inner_ports {
  foreach port [flow_ports $pattern] {
    if {$port ni $ports} {
      lappend ports $port
    }
  }
}
set span [expr {[llength $ports] * $pin_pitch * 1.1}]
set start [expr {$die_width / 2 - $span / 2}]
flow_place_pin_row $ports bottom $pin_layer $start $pin_pitch_tracks $keepouts
flow_step "placed [llength $ports] inner pins from x = [format %.2f $start] um"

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
set middle_width [expr {[lindex $column_x 2] - [lindex $column_x 1] - $sram_width}]
set report [open $build_dir/floorplan/floorplan.rpt w]
puts $report [format "%-24s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %.3f x %.3f um" core [expr {$die_width - 2 * $core_margin_x}] $core_height]
puts $report [format "%-24s %s" sram_columns_x [lmap x $column_x {format %.3f $x}]]
puts $report [format "%-24s %s" sram_column_orient $column_orient]
puts $report [format "%-24s %.3f um" pair_channel $pair_channel]
puts $report [format "%-24s %.3f um" middle_column $middle_width]
puts $report [format "%-24s %d" taps [dict get $counts taps]]
puts $report [format "%-24s %.2f %%" utilization [expr {100 * [dict get $counts utilization]}]]
close $report

flow_save floorplan

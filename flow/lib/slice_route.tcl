# Slice routing library

# Tell whether a point (database units) lies on a macro
proc flow_on_macro {x y macro_boxes} {
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Write the global router's use of each gcell as a map of characters, from
# blank (idle) to @ (full) and X (over capacity), a block of gcells to the
# character, and report the use of the named boxes (microns) in lines that
# begin with the label. Layers that the macros block are left out over them,
# because their blockage counts as use.
proc flow_congestion_map {file label layers blocked_layers boxes {block_size 4}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no global route to map"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set macro_boxes [lmap inst [flow_macros] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  # Find the macro and the boxes of each gcell once
  set box_bounds {}
  foreach {name box} $boxes {
    lappend box_bounds $name [lmap value $box {flow_um $value}]
  }
  array set on_macro {}
  array set in_boxes {}
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x [lindex $grid_x $i]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set y [lindex $grid_y $j]
      set on_macro($i,$j) [flow_on_macro $x $y $macro_boxes]
      set in_boxes($i,$j) {}
      foreach {name bounds} $box_bounds {
        lassign $bounds x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          lappend in_boxes($i,$j) $name
        }
      }
    }
  }

  # Sum capacity and use by block of the map and by box
  set columns [expr {([llength $grid_x] + $block_size - 1) / $block_size}]
  set rows [expr {([llength $grid_y] + $block_size - 1) / $block_size}]
  array set capacity {}
  array set usage {}
  array set box_capacity {}
  array set box_usage {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set blocked [expr {$layer_name in $blocked_layers}]
    foreach {name bounds} $box_bounds {
      set box_capacity($name,$layer_name) 0.0
      set box_usage($name,$layer_name) 0.0
    }
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      for {set j 0} {$j < [llength $grid_y]} {incr j} {
        if {$blocked && $on_macro($i,$j)} {
          continue
        }
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set key [expr {$i / $block_size}],[expr {$j / $block_size}]
        if {![info exists capacity($key)]} {
          set capacity($key) 0.0
          set usage($key) 0.0
        }
        set capacity($key) [expr {$capacity($key) + $cell_capacity}]
        set usage($key) [expr {$usage($key) + $cell_usage}]
        foreach name $in_boxes($i,$j) {
          set box_capacity($name,$layer_name) [expr {$box_capacity($name,$layer_name) + $cell_capacity}]
          set box_usage($name,$layer_name) [expr {$box_usage($name,$layer_name) + $cell_usage}]
        }
      }
    }
  }

  # Draw the map, north up
  set shades " .:-=+*#%@"
  set full 0
  set over 0
  set lines {}
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      if {![info exists capacity($key)] || $capacity($key) <= 0} {
        append line " "
        continue
      }
      set ratio [expr {$usage($key) / $capacity($key)}]
      if {$ratio > 1.0} {
        append line X
        incr over
      } else {
        append line [string index $shades [expr {min(9, int($ratio * 10))}]]
      }
      if {$ratio >= 0.9} {
        incr full
      }
    }
    lappend lines $line
  }
  set step [flow_to_um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]
  set out [open $file w]
  puts $out [format "Global route use of %s, %.2f um to the character, north up" [join $layers ,] \
    [expr {$step * $block_size}]]
  puts $out [join $lines \n]
  close $out

  # Report each box by layer
  set report {}
  lappend report [format "%-30s %d of %d" ${label}_blocks_at_90_pct $full [expr {$rows * $columns}]]
  lappend report [format "%-30s %d" ${label}_blocks_over $over]
  foreach {name bounds} $box_bounds {
    set total_capacity 0.0
    set total_usage 0.0
    foreach layer_name $layers {
      set layer_capacity $box_capacity($name,$layer_name)
      set layer_usage $box_usage($name,$layer_name)
      set total_capacity [expr {$total_capacity + $layer_capacity}]
      set total_usage [expr {$total_usage + $layer_usage}]
      lappend report [format "%-30s %.1f %%" ${label}_${name}_$layer_name \
        [expr {100.0 * $layer_usage / max(1.0, $layer_capacity)}]]
    }
    lappend report [format "%-30s %.1f %%" ${label}_$name [expr {100.0 * $total_usage / max(1.0, $total_capacity)}]]
  }
  return $report
}

# Note each instance's master and place and each net's pins, so that an ECO
# can find what its edits touched
proc flow_eco_snapshot {} {
  set cells {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return [dict create cells $cells nets $nets]
}

# Lock every instance that an ECO left as it was, so that legalizing moves
# only new, resized and moved cells, and free them again
proc flow_eco_lock_unchanged {snapshot} {
  set locked {}
  set cells [dict get $snapshot cells]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
      continue
    }
    if {[dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc flow_eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# List the signal nets that an ECO touched: new nets, nets whose pins
# changed, and nets of new, moved or resized instances
proc flow_eco_touched_nets {snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set nets [dict get $snapshot nets]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# List the routing layers of a range such as M2-M6, bottom up
proc flow_layer_range {range} {
  lassign [split $range -] low high
  set tech [ord::get_db_tech]
  set first [[$tech findLayer $low] getRoutingLevel]
  set last [[$tech findLayer $high] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $first && $level <= $last} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# Give the next size to each clock buffer whose clock loads see more than the
# limit (ps), a few passes over. Buffers held by dont_touch keep their size.
proc flow_upsize_clock_drivers {sizes limit passes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set upsized {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set pin CLK
      } elseif {[flow_is_repeater $inst] || [flow_is_flop $inst]} {
        set pin [expr {[flow_is_flop $inst] ? "CLK" : "A"}]
      } else {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver_term [[$iterm getNet] getFirstOutput]
      if {$driver_term eq "NULL"} {
        continue
      }
      set driver [$driver_term getInst]
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1 || [$driver isDoNotTouch]} {
        continue
      }
      if {[get_property [get_pins [$inst getName]/$pin] slew_max] <= $limit} {
        continue
      }
      $driver swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      dict set upsized [$driver getName] 1
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  flow_step "gave [dict size $upsized] clock buffers a larger size for slew over $limit ps"
}

# Move each clock buffer whose input sees more than the limit (ps), and whose
# driver already has the largest size, halfway towards that driver. The
# driver's net then ends nearer, and the buffer's own net, which it drives
# alone, takes the rest of the run. The legalizer puts it on a site later.
proc flow_pull_clock_buffers {sizes limit} {
  set largest [lindex $sizes end]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sizes [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch]} {
      continue
    }
    set iterm [$inst findITerm A]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set driver_term [[$iterm getNet] getFirstOutput]
    if {$driver_term eq "NULL" || [[[$driver_term getInst] getMaster] getName] ne $largest} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew <= $limit} {
      continue
    }
    set driver [$driver_term getInst]
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    $inst setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    flow_step [format "moved clock buffer %s, %.1f ps at its input, halfway towards %s" \
      [$inst getName] $slew [$driver getName]]
    incr moved
  }
  return $moved
}

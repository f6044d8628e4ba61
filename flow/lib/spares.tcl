# Spare cells

source [file join [file dirname [info script]] clock.tcl]

# One group's cells by role, without the flavour. The kit has no 2:1 mux
# cell, and synthesis builds the units' muxes from AO22 with an inverter on
# the select, so the group's mux is an AO22.
set spare_roles {
  flop0 SDFHx1 flop1 SDFHx1
  nand NAND2x1 nor NOR2x1 and AND2x2 or OR2x2
  inv0 INVx1 inv1 INVx1 mux AO22x1 aoi AOI21x1 oai OAI21x1 xor XOR2x2
  buf0 BUFx2 buf1 BUFx2
  tie_high TIEHIx1 tie_low TIELOx1
}

# Tell whether an instance is a standard cell of the logic, not a tap or fill
proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# List the combinational cells that feed the data pins of some registers, up
# to a depth, stopping at registers, ties and ports
proc spare_fanin_logic {registers depth} {
  set seen [dict create]
  set frontier $registers
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $seen $name] || [flow_is_flop $source] || ![spare_is_logic $source] \
            || [string match TIE* [[$source getMaster] getName]]} {
            continue
          }
          dict set seen $name $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return [dict values $seen]
}

# List the registers whose names match
proc spare_registers {patterns} {
  set registers {}
  foreach inst [flow_insts_matching $patterns] {
    if {[flow_is_flop $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Find a group's seed registers and the cells whose middle it stands at:
# registers by name, those of them west of the blocks, the logic in front of
# registers, or a region's members
proc spare_query {kind argument} {
  set block [ord::get_db_block]
  switch $kind {
    registers {
      set seeds [spare_registers $argument]
      return [list $seeds $seeds]
    }
    west_registers {
      set edge {}
      foreach macro [flow_macros] {
        set x [[$macro getBBox] xMin]
        if {$edge eq "" || $x < $edge} {
          set edge $x
        }
      }
      set seeds [lmap inst [spare_registers $argument] {
        expr {[lindex [$inst getLocation] 0] < $edge ? $inst : [continue]}
      }]
      return [list $seeds $seeds]
    }
    fanin {
      lassign $argument patterns depth
      set seeds [spare_registers $patterns]
      return [list $seeds [spare_fanin_logic $seeds $depth]]
    }
    region {
      set region [$block findRegion $argument]
      if {$region eq "NULL"} {
        error "no region $argument for spare cells"
      }
      set members {}
      foreach group [$region getGroups] {
        lappend members {*}[$group getInsts]
      }
      set seeds [lmap inst $members {expr {[flow_is_flop $inst] ? $inst : [continue]}}]
      return [list $seeds $members]
    }
  }
  error "unknown spare query $kind"
}

# Follow a register's clock up through the gates that synthesis inferred for
# register enables, to the clock of the unit
proc spare_unit_clock {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {clockgate$*} [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  error "register [$register getName] has no clock"
}

# Choose the most common of a list of values
proc spare_most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  set best_count 0
  foreach value [lsort [dict keys $counts]] {
    if {[dict get $counts $value] > $best_count} {
      set best $value
      set best_count [dict get $counts $value]
    }
  }
  return $best
}

# Take the median of a list of numbers
proc spare_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Share a number of groups among regions by weight, each region getting at
# least one: every further group goes to the region with the most weight per
# group
proc spare_share_groups {weights total} {
  set shares [dict create]
  foreach name [dict keys $weights] {
    dict set shares $name 1
  }
  for {set count [dict size $weights]} {$count < $total} {incr count} {
    set best ""
    foreach name [dict keys $weights] {
      set ratio [expr {double([dict get $weights $name]) / ([dict get $shares $name] + 1)}]
      if {$best eq "" || $ratio > $best_ratio} {
        set best $name
        set best_ratio $ratio
      }
    }
    dict incr shares $best
  }
  return $shares
}

# Read the flavour of the logic within a radius of a point
proc spare_flavour_near {x y radius} {
  set flavours {}
  set limit [flow_um $radius]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_logic $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    if {abs($cell_x - $x) > $limit || abs($cell_y - $y) > $limit} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      lappend flavours $flavour
    }
  }
  if {![llength $flavours]} {
    return R
  }
  return [spare_most_common $flavours]
}

# Create one group at a point: the cells in a row from there, every input on
# the group's own low tie, every output open, and the flops on a clock net,
# the second flop on another where one is given.
# The gates and ties keep out of repair and resizing. The flops stay free,
# because the clock tree builder stops on a register that it may not touch.
proc spare_create_group {name x y flavour clock_nets} {
  global spare_roles
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set offset 0
  set created {}
  foreach {role cell} $spare_roles {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no master ${cell}_ASAP7_75t_$flavour for spare cells"
    }
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$type eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [lindex $clock_nets [expr {$role eq "flop1" ? [llength $clock_nets] - 1 : 0}]]
        } else {
          $iterm connect $low
        }
      }
    }
    switch $role {
      tie_low {[$inst findITerm L] connect $low}
      tie_high {[$inst findITerm H] connect $high}
    }
    if {![flow_is_flop $inst]} {
      $inst setDoNotTouch 1
    }
    lappend created $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $created
}

# Place the spare groups by data flow. Each region names the query for its
# seed registers and the cells around which it stands; its share of the
# groups follows the number of its registers, and a region with several
# groups splits its cells along their longer side. A region may name a second
# clock, for its groups' second flop.
proc flow_add_spares {regions total report {second_clocks {}}} {
  set weights [dict create]
  set queries [dict create]
  foreach {name kind argument} $regions {
    lassign [spare_query $kind $argument] seeds cells
    if {![llength $seeds] || ![llength $cells]} {
      error "spare region $name finds no cells"
    }
    dict set queries $name [list $seeds $cells]
    dict set weights $name [llength $seeds]
  }
  set shares [spare_share_groups $weights $total]
  set file [open $report w]
  puts $file [format "%-32s %-20s %9s %9s %-7s %s" group region x_um y_um flavour clock_net]
  set count 0
  dict for {name query} $queries {
    lassign $query seeds cells
    set clock_net [spare_most_common [lmap register $seeds {[spare_unit_clock $register] getName}]]
    set clock_nets [list [[ord::get_db_block] findNet $clock_net]]
    if {[dict exists $second_clocks $name]} {
      set second [[ord::get_db_block] findNet [dict get $second_clocks $name]]
      if {$second eq "NULL"} {
        error "no clock net [dict get $second_clocks $name] for spare region $name"
      }
      lappend clock_nets $second
    }
    set points {}
    foreach inst $cells {
      lappend points [$inst getLocation]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set groups [dict get $shares $name]
    for {set index 0} {$index < $groups} {incr index} {
      set part [lrange $points [expr {$index * [llength $points] / $groups}] \
        [expr {($index + 1) * [llength $points] / $groups - 1}]]
      set x [spare_median [lmap point $part {lindex $point 0}]]
      set y [spare_median [lmap point $part {lindex $point 1}]]
      set flavour [spare_flavour_near $x $y 5.0]
      set group spare_${name}_$index
      spare_create_group $group $x $y $flavour $clock_nets
      puts $file [format "%-32s %-20s %9.3f %9.3f %-7s %s" $group $name [flow_to_um $x] [flow_to_um $y] \
        $flavour [join [lmap net $clock_nets {$net getName}] ,]]
      incr count
    }
  }
  close $file
  flow_step [format "placed %d spare groups of %d cells" $count [expr {[llength $::spare_roles] / 2}]]
}

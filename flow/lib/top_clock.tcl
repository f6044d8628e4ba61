# Top clock tree library

# Place a new buffer with its middle at a point in microns. The legalizer
# moves it onto a site later.
proc top_place_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {[flow_um $x] - [$master getWidth] / 2}] [expr {[flow_um $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Make a net of a buffer's output, named after the buffer with a suffix, since
# a netlist cannot give an instance and a net one name
proc top_output_net {inst} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Build the trunk from a clock port as a tree of buffers. Each node is a list
# of name, x, y, parent and cell, parents first, and the first node hangs on
# the port. An edge longer than the step gets repeaters spaced evenly along
# it, first along x and then along y. A node at the same place as an earlier
# one with the same parent shares that one's input net and repeaters, so
# that a split can give each branch a buffer of its own. Returns a
# dictionary of node names and the nets that their buffers drive.
proc top_build_trunk {port nodes repeater_master step} {
  set block [ord::get_db_block]
  set port_term [$block findBTerm $port]
  set port_net [$port_term getNet]
  set box [$port_term getBBox]
  set origin [list [flow_to_um [$box xCenter]] [flow_to_um [$box yCenter]]]
  set driven {}
  set places {}
  set inputs {}
  set count 0
  foreach node $nodes {
    lassign $node name x y parent master
    set key [list $parent $x $y]
    if {[dict exists $inputs $key]} {
      set inst [top_place_buffer $name $master $x $y]
      [$inst findITerm A] connect [dict get $inputs $key]
      dict set driven $name [top_output_net $inst]
      dict set places $name [list $x $y]
      incr count
      continue
    }
    if {$parent eq ""} {
      set net $port_net
      lassign $origin x0 y0
    } else {
      set net [dict get $driven $parent]
      lassign [dict get $places $parent] x0 y0
    }

    # Repeaters along the edge
    set length [expr {abs($x - $x0) + abs($y - $y0)}]
    set repeaters [expr {max(0, int(ceil($length / $step)) - 1)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
      set along [expr {$length * $index / ($repeaters + 1)}]
      set run_x [expr {min($along, abs($x - $x0))}]
      set run_y [expr {$along - $run_x}]
      set repeater_x [expr {$x0 + ($x >= $x0 ? $run_x : -$run_x)}]
      set repeater_y [expr {$y0 + ($y >= $y0 ? $run_y : -$run_y)}]
      set repeater [top_place_buffer ${name}_$index $repeater_master $repeater_x $repeater_y]
      [$repeater findITerm A] connect $net
      set net [top_output_net $repeater]
      incr count
    }

    set inst [top_place_buffer $name $master $x $y]
    [$inst findITerm A] connect $net
    dict set inputs $key $net
    dict set driven $name [top_output_net $inst]
    dict set places $name [list $x $y]
    incr count
  }
  global_connect
  flow_step "built the $port trunk of $count buffers"
  return $driven
}

# List the trunk's nets, from the port's net through the buffers whose names
# begin with the prefix
proc top_trunk_nets {port prefix} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# List the nets that feed the named clock gates from the column buffers,
# through the repeaters between. The trunk runs on to these gates, so their
# nets keep to the trunk layers as well.
proc top_gate_feed_nets {clock_port pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${clock_port}_column* [$inst getName]]} {
      top_feed_search [[$inst findITerm Y] getNet] $pattern found
    }
  }
  return $found
}

# Tell whether a net reaches a named clock gate through repeaters, and add
# each net on the way to the list
proc top_feed_search {net pattern found_name} {
  upvar $found_name found
  set reaches 0
  foreach load [flow_net_loads $net] {
    set inst [$load getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[string match $pattern [$inst getName]]} {
        set reaches 1
      }
    } elseif {[flow_is_repeater $inst]} {
      if {[top_feed_search [[$inst findITerm Y] getNet] $pattern found]} {
        set reaches 1
      }
    }
  }
  if {$reaches && $net ni $found} {
    lappend found $net
  }
  return $reaches
}

# List the clock gates' output nets behind a net
proc top_gated_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [flow_net_loads $net] {
      set inst [$load getInst]
      if {[flow_is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend nets $gated
        lappend queue $gated
      }
    }
  }
  return $nets
}

# Measure the half perimeter of the box around a net's pins, in microns
proc top_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [flow_to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Find the mean rising arrival at pins, midway between early and late, at one
# corner. Pins of blocks count too.
proc top_mean_arrival {clock pins corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "no arrival of $clock at [lindex $pins 0] and [expr {[llength $pins] - 1}] more pins"
  }
  return [expr {$sum / $count}]
}

# Read the latency of a block's own clock tree from its timing view for a
# rising edge at the given slew (ps). The view gives the least early and the
# greatest late latency, each with its derate. Both are taken back to the
# midway between early and late, where sign-off measures arrivals, and the
# mean of the two is returned.
proc top_block_clock_latency {lib_path clock_pin slew early late} {
  set file [open $lib_path]
  set text [read $file]
  close $file

  # Slew index of each table template
  set indexes {}
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text] {
    dict set indexes $name [split $index ,]
  }

  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "$lib_path has no pin $clock_pin"
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template table]} {
      error "$lib_path has no $type at pin $clock_pin"
    }
    set slews [dict get $indexes $template]
    set delays [split $table ,]
    set value [lindex $delays end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set high [lindex $slews $index]
      if {$slew <= $high} {
        set low [lindex $slews [expr {$index - 1}]]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $delays [expr {$index - 1}]] * (1 - $share) + [lindex $delays $index] * $share}]
        break
      }
    }
    lappend values $value
  }
  lassign $values least greatest
  return [expr {($least / $early + $greatest / $late) / 2 * ($early + $late) / 2}]
}

# List the clock input and output of a root, a buffer or a clock gate
proc top_root_pins {root} {
  if {[string match ICG* [[$root getMaster] getName]]} {
    return [list [$root findITerm CLK] [$root findITerm GCLK]]
  }
  return [list [$root findITerm A] [$root findITerm Y]]
}

# Find the net that a root drives
proc top_root_net {root} {
  return [[lindex [top_root_pins $root] 1] getNet]
}

# Put a chain of buffers in front of a pin
proc top_delay_pin {iterm count master prefix {spacing 0}} {
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {$index % 2 ? -$spacing : $spacing}]
    insert_buffer -buffer_cell $master -load_pins [get_pins $name] -buffer_name $prefix -net_name ${prefix}_net \
      -location [list [expr {[flow_to_um $x] + $offset}] [flow_to_um $y]]
  }
}

# Group a root's registers by the net that clocks them, and find each
# group's mean arrival at the slow corner, as a dictionary of nets and lists
# of the registers' pins and their mean
proc top_leaves {clock root} {
  set leaves {}
  set queue [list [top_root_net $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [flow_net_loads $net] {
      set inst [$load getInst]
      if {[flow_is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[flow_is_flop $inst]} {
        dict lappend leaves [$net getName] $load
      }
    }
  }
  estimate_parasitics -placement
  set result {}
  dict for {net flops} $leaves {
    dict set result $net [list $flops [top_mean_arrival $clock [lmap flop $flops {$flop getName}] slow]]
  }
  return $result
}

# List the repeaters and clock gates that a net of a clock tree drives
proc top_tree_children {net} {
  set children {}
  foreach load [flow_net_loads $net] {
    set inst [$load getInst]
    if {[flow_is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend children $inst
    }
  }
  return $children
}

# List the nets of register groups at and below a repeater or clock gate
proc top_tree_groups {inst leaves} {
  set groups {}
  set queue [list [top_root_net $inst]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $leaves [$net getName]]} {
      lappend groups [$net getName]
    }
    foreach child [top_tree_children $net] {
      lappend queue [top_root_net $child]
    }
  }
  return $groups
}

# Bring a root's registers to the target (ps) at the slow corner: delay the
# root until its latest group of registers meets the target; then, from the
# root down, delay each branch of its tree whose registers are all earlier
# than the latest group, or the target if that is earlier, by as much as its
# own latest group lacks, so that the groups of a branch share its buffers;
# then delay each earlier group in front of the driver of its net,
# or in front of the registers where that driver also clocks gates. A group
# of several registers gets the larger cell at its end. Groups later than the
# target stay as they are. Every count is of whole buffers that stay short of
# the target or level, because the latest register sets the insertion delay.
# Returns the buffers added and the greatest gap left above the target.
proc top_balance_root {clock root target master strong_master step rounds} {
  global gate_feed_spacing chain_routed_excess chain_rounds
  set block [ord::get_db_block]
  set prefix [$root getName]_delay

  # Space the buffers in front of a clock gate, which stand on the trunk, so
  # that their nets are long enough to keep to the trunk layers
  set spacing 0
  if {[string match ICG* [[$root getMaster] getName]]} {
    set spacing $gate_feed_spacing
  }
  # Delay the root in rounds. A spread chain in front of a gate is counted in
  # whole buffers that stay short of the target, each worth the delay that
  # the last round measured and the excess that its wire shows once routed,
  # and its first round lays only half, to measure.
  # Rounded to the nearest buffer at the nominal step, these chains overshot
  # by up to 35 ps, because a spread buffer delays 24 to 26 ps there. Rounded
  # so, the east column's root ended 13.5 ps past the target, and its
  # registers were the latest of the clock.
  set leaves [top_leaves $clock $root]
  set added 0
  set per_buffer $step
  set root_rounds [expr {$spacing > 0 ? $chain_rounds : $rounds}]
  for {set round 0} {$round < $root_rounds} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap {net pair} $leaves {lindex $pair 1}]]
    if {$spacing > 0} {
      set count [expr {int(floor(($target - $latest) / ($per_buffer + $chain_routed_excess)))}]
      if {$round == 0 && $count > 1} {
        set count [expr {$count / 2}]
      }
    } else {
      set count [expr {int(floor(($target - $latest) / $per_buffer))}]
    }
    if {$count <= 0} {
      break
    }
    top_delay_pin [lindex [top_root_pins $root] 0] $count $master $prefix $spacing
    incr added $count
    set leaves [top_leaves $clock $root]
    set now [tcl::mathfunc::max {*}[lmap {net pair} $leaves {lindex $pair 1}]]
    set per_buffer [expr {max($step, ($now - $latest) / $count)}]
  }

  set aim [expr {min($target, [tcl::mathfunc::max {*}[lmap {net pair} $leaves {lindex $pair 1}]])}]
  set nodes [top_tree_children [top_root_net $root]]
  while {[llength $nodes]} {
    set changed 0
    foreach node $nodes {
      set means [lmap net [top_tree_groups $node $leaves] {lindex [dict get $leaves $net] 1}]
      if {![llength $means]} {
        continue
      }
      set count [expr {int(floor(($aim - [tcl::mathfunc::max {*}$means]) / $step))}]
      if {$count > 0} {
        top_delay_pin [lindex [top_root_pins $node] 0] $count $master $prefix
        incr added $count
        incr changed
      }
    }
    if {$changed} {
      set leaves [top_leaves $clock $root]
    }
    set nodes [concat {*}[lmap node $nodes {top_tree_children [top_root_net $node]}]]
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set level [expr {min($target, [tcl::mathfunc::max {*}[lmap {net pair} $leaves {lindex $pair 1}]])}]
    set changed 0
    dict for {net pair} $leaves {
      lassign $pair flops mean
      set count [expr {int(floor(($level - $mean) / $step))}]
      if {$count <= 0} {
        continue
      }
      set leaf [$block findNet $net]
      set driver [[$leaf getFirstOutput] getInst]
      set pin_spacing 0
      if {[llength [flow_net_loads $leaf]] == [llength $flops]} {
        set pin [lindex [top_root_pins $driver] 0]
        if {$driver eq $root} {
          set pin_spacing $spacing
        }
      } else {
        set cell $master
        if {[llength $flops] > 1} {
          set cell $strong_master
        }
        lassign [[lindex $flops 0] getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins [lmap flop $flops {get_pins [$flop getName]}] \
          -buffer_name $prefix -net_name ${prefix}_net -location [list [flow_to_um $x] [flow_to_um $y]]
        incr count -1
        incr added
        set buffer [[[[lindex $flops 0] getNet] getFirstOutput] getInst]
        set pin [$buffer findITerm A]
      }
      top_delay_pin $pin $count $master $prefix $pin_spacing
      incr added $count
      incr changed
    }
    if {!$changed} {
      break
    }
    set leaves [top_leaves $clock $root]
  }
  set late [expr {[tcl::mathfunc::max {*}[lmap {net pair} $leaves {lindex $pair 1}]] - $target}]
  return [list $added $late]
}

# Report each clock domain at each corner: the mean, least and greatest
# arrival at the registers, their spread and the greatest distance of a
# register on a port path from the mean, beside the slices' clock pins and
# their registers, in a file that begins with the label beside the stage's
# database
proc top_report_clocks {stage label slice_pins slice_latency port_pins} {
  global build_dir clock_port axi_clock_port
  set lines [list [format "%-28s %s" stage $stage] [format "%-28s %s" step $label]]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend lines [format "%-28s %.1f ps" slice_pins_$corner [top_mean_arrival $clock_port $slice_pins $corner]]
  }
  lappend lines [format "%-28s %.1f ps" slice_tree_slow $slice_latency]
  foreach clock [list $clock_port $axi_clock_port] {
    dict for {corner figures} [flow_clock_figures $clock $port_pins] {
      dict with figures {
        lappend lines [format "%-28s %d" ${clock}_registers_$corner $sinks]
        lappend lines [format "%-28s %.1f ps" ${clock}_mean_$corner $mean]
        lappend lines [format "%-28s %.1f ps" ${clock}_least_$corner $least]
        lappend lines [format "%-28s %.1f ps" ${clock}_most_$corner $most]
        lappend lines [format "%-28s %.1f ps" ${clock}_spread_$corner $spread]
        lappend lines [format "%-28s %.1f ps (%s)" ${clock}_port_register_gap_$corner $port_gap $port_pin]
      }
    }
  }
  set file [open $build_dir/$stage/${label}_clocks.txt w]
  puts $file [join $lines \n]
  close $file
  flow_step "clock domains after $label, also in $build_dir/$stage/${label}_clocks.txt"
  foreach line $lines {
    puts "  $line"
  }
}

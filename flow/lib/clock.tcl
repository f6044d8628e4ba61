# Clock tree library

# Tell whether an instance is a buffer or an inverter of the kit
proc flow_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Tell whether an instance is a flop
proc flow_is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# List the input pins on a net
proc flow_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# List the trunk nets of a level's clock: from the clock port through the
# repeaters to the root gate, then from the gate through single repeaters up
# to the first net that branches, which is the trunk's last
proc flow_clock_trunk {port gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no root gate $gate_name"
  }
  set port_net [[$block findBTerm $port] getNet]

  # Walk back from the gate to the port
  set nets {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    if {$net eq $port_net} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![flow_is_repeater [$driver getInst]]} {
      error "trunk of $port: [$net getName] is not driven through repeaters"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Walk on from the gate to the first branch
  set net [[$gate findITerm GCLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set loads [flow_net_loads $net]
    if {[llength $loads] != 1 || ![flow_is_repeater [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $nets
}

# Move each clock gate that stands further than the distance (microns) from
# the middle of its loads onto that middle, so that its weak output drives a
# short wire to the tree behind it. Legalize afterwards.
proc flow_move_gates_to_loads {skipped distance} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $skipped} {
      continue
    }
    set loads [flow_net_loads [[$inst findITerm GCLK] getNet]]
    if {![llength $loads]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [flow_um $distance]} {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      incr moved
    }
  }
  flow_step "moved $moved clock gates onto their loads"
}

# Give each clock gate whose output slew passes the limit (ps) the next
# larger size in its threshold flavour, until it meets the limit or has the
# largest size
proc flow_size_gates {skipped limit sizes} {
  set db [ord::get_db]
  set resized {}
  for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^ICGx(\w+?)_ASAP7_75t_(\w+)$} $master -> size flavour] || [$inst getName] in $skipped} {
        continue
      }
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      if {[get_property [get_pins [$inst getName]/GCLK] slew_max] > $limit} {
        $inst swapMaster [$db findMaster ICGx[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour]
        dict set resized [$inst getName] 1
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  flow_step "gave [dict size $resized] clock gates a larger size"
}

# List the flop clock pins that a net reaches through repeaters alone
proc flow_flops_behind {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [flow_net_loads $net] {
      set inst [$load getInst]
      if {[flow_is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[flow_is_flop $inst]} {
        lappend pins [$load getName]
      }
    }
  }
  return $pins
}

# Find the rising clock arrival at register clock pins, midway between early
# and late, for each corner, as a dictionary of corners and pins
proc flow_clock_arrivals {clock {pins {}}} {
  if {![llength $pins]} {
    set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  }
  set arrivals {}
  set head "([get_name [get_clocks $clock]] ^) r "
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach pin $pins {
      if {[get_property [$pin instance] is_macro] || [string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
      }
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set arrivals $corner [get_full_name $pin] [expr {($early + $late) / 2}]
      }
    }
  }
  return $arrivals
}

# Delay the other gates on the clock port's net, whose registers would lead
# the tree behind the root gate, with repeaters in front of each gate's clock
# pin until its registers meet the mean arrival at the slow corner
proc flow_delay_side_gates {clock port root_gate buffer step} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [flow_net_loads $net] {
      set inst [$load getInst]
      if {[flow_is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$inst getName] ne $root_gate && ![flow_is_flop $inst]} {
        lappend gates $inst
      }
    }
  }
  foreach gate $gates {
    set name [$gate getName]
    set pins [get_pins [flow_flops_behind [[$gate findITerm GCLK] getNet]]]
    for {set count 0} {$count < 32} {incr count} {
      estimate_parasitics -placement
      set mean [mean_clock_arrival $clock slow]
      set times [dict values [dict get [flow_clock_arrivals $clock $pins] slow]]
      set gap [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$gap < $step / 2} {
        break
      }
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/CLK] \
        -buffer_name side_delay -net_name side_delay
    }
    flow_step [format "delayed %s by %d repeaters, %.1f ps from the mean" $name $count $gap]
  }
}

# Find the level's trunk nets in a routed DEF, sum each one's wire length by
# layer and print the share on the trunk layers, returning 1 when a net keeps
# too little there. The nets are found in the DEF
# by the trunk-share script's definition, not taken from the lists that hold
# the trunk on its layers, which also hold the AXI clock's last tap net.
proc flow_report_trunk {def layers report} {
  global design
  set script [file join $::flow_root flow lib trunk_share.py]
  set result [exec python3 $script --def $def --design $design --layers [join $layers ,] --lef {*}$::flow_lefs]
  set file [open $report w]
  puts $file $result
  close $file
  foreach line [split $result \n] {
    puts "  $line"
  }
  return [regexp -line {^FAIL} $result]
}

# Find the register clock pins on paths from input ports or to output ports,
# leaving out the clock and the ports held by case analysis, as a dictionary
proc flow_port_register_pins {skipped} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set pins [get_full_name $pin] 1
  }
  return $pins
}

# Measure the tree at each corner: mean, least and greatest arrival at the
# register clock pins, their spread, and the greatest distance from the mean
# of a register on a port path, in ps
proc flow_clock_figures {clock port_pins} {
  set figures {}
  dict for {corner pins} [flow_clock_arrivals $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set port_gap 0.0
    set port_pin ""
    dict for {pin time} $pins {
      if {[dict exists $port_pins $pin] && abs($time - $mean) > $port_gap} {
        set port_gap [expr {abs($time - $mean)}]
        set port_pin $pin
      }
    }
    dict set figures $corner [dict create sinks [llength $times] mean $mean least $least most $most \
      spread [expr {$most - $least}] port_gap $port_gap port_pin $port_pin]
  }
  return $figures
}

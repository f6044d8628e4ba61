# Scan flop swap

# Find the scan twin of a plain flop master, or nothing
proc flow_scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN?x(\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return ""
  }
  return SDF${edge}x${drive}_ASAP7_75t_${vt}
}

# Sum the cell area that the swap will add
proc flow_scan_area_growth {keep_patterns} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [flow_scan_twin [$master getName]]
    if {$twin eq ""} {
      continue
    }
    if {[flow_matches [$inst getName] $keep_patterns]} {
      continue
    }
    set twin_master [$db findMaster $twin]
    set growth [expr {$growth + [flow_to_um [$twin_master getWidth]] * [flow_to_um [$twin_master getHeight]]
      - [flow_to_um [$master getWidth]] * [flow_to_um [$master getHeight]]}]
  }
  return $growth
}

# Replace each plain flop by its scan twin in place. SE goes to the scan
# enable and SI stays open for the chain stitch after global placement.
# ASAP7's scan flops have only QN, so a flop with Q gets an inverter behind it.
# Flops with an asynchronous reset have no scan twin and stay as they are.
proc flow_swap_scan {scan_enable keep_patterns report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable $scan_enable drives no net"
  }

  set swapped 0
  set kept 0
  set inverted 0
  set list [open $report w]
  puts $list "# instance old_master new_master x_um y_um"

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [flow_scan_twin $master_name]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[flow_matches $name $keep_patterns]} {
      incr kept
      puts $list "$name $master_name kept"
      continue
    }
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} {
      error "no scan twin $twin for $master_name"
    }
    set inverting [string match DFF?QN* $master_name]
    regexp {_ASAP7_75t_(\w+)$} $master_name -> vt

    # Note the connections and the place of the old flop
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    if {$inverting} {
      set output [[$inst findITerm QN] getNet]
    } else {
      set output [[$inst findITerm Q] getNet]
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]

    # Build the scan flop under the same name
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    if {$status ne "NONE"} {
      $flop setPlacementStatus $status
    }
    $flop setDoNotTouch $dont_touch
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $enable_net

    # Restore the polarity of a Q output with an inverter
    if {$inverting} {
      [$flop findITerm QN] connect $output
    } else {
      set inverter_master [$db findMaster INVx2_ASAP7_75t_${vt}]
      set inverse [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inv]
      [$flop findITerm QN] connect $inverse
      [$inverter findITerm A] connect $inverse
      [$inverter findITerm Y] connect $output
      if {$group ne "NULL"} {
        $group addInst $inverter
      }
      incr inverted
    }
    incr swapped
    puts $list [format "%s %s %s %.3f %.3f" $name $master_name [$scan_master getName] \
      [flow_to_um $x] [flow_to_um $y]]
  }
  close $list

  flow_step "swapped $swapped flops for scan flops ($inverted with an inverter), kept $kept"
  return $swapped
}

# Drive the test enable of every clock gate from the scan enable. Synthesis
# ties the test enable of the gates it infers low, and a gate that stays shut
# in shift stops the flops behind it from shifting.
proc flow_connect_gate_enables {scan_enable test_pin} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set gate_masters [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] {get_name $cell}]
  set gates 0
  set moved 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
      continue
    }
    incr gates
    set iterm [$inst findITerm $test_pin]
    if {$iterm eq "NULL"} {
      error "clock gate [$inst getName] has no $test_pin pin"
    }
    if {[$iterm getNet] eq $enable_net} {
      continue
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      $iterm disconnect
      if {$old_net ni $old_nets} {
        lappend old_nets $old_net
      }
    }
    $iterm connect $enable_net
    incr moved
  }

  # Remove a tie cell that drove only test enables
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      flow_step "removed [$driver getName], which drove only test enables"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  flow_step "connected $moved of $gates clock gate test enables to $scan_enable"
  return $moved
}

# Stitch the scan flops into chains by location. The flops are split into as
# many groups as there are chains, along x or y, and each group is walked in
# columns, up one and down the next. The columns nearest the scan input are
# walked on the way out and the others on the way back, so that a chain
# starts and ends beside its ports. SI takes the QN of the flop before, so
# every stage inverts.
#
# Both ends of a chain pass an AND gate with the scan enable: the scan input
# on its way to the first SI, and the last QN on its way to the scan output,
# in place of the tie that held the output low. With the enable held low in
# functional mode, the case analysis then removes the port paths of the
# chain, which would otherwise be timed at the functional clock.
proc flow_stitch_scan {chains split column_width scan_enable gate_master report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable $scan_enable drives no net"
  }
  set gate [$db findMaster $gate_master]
  if {$gate eq "NULL"} {
    error "no gate master $gate_master"
  }

  # Gather the scan flops with their places
  set axis [expr {$split eq "x" ? 1 : 2}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [flow_to_um $x] [flow_to_um $y]]
  }
  set flops [lsort -real -index $axis $flops]
  set chain_count [llength $chains]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "$total scan flops for $chain_count chains"
  }

  set list [open $report w]
  puts $list "# chain scan_in scan_out length, then the flops in shift order"
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] in_port out_port
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set group [lrange $flops $first $last]
    set first [expr {$last + 1}]
    lassign [[$block findBTerm $in_port] getFirstPinLocation] placed port_x port_y
    set port_x [flow_to_um $port_x]
    set port_y [flow_to_um $port_y]

    # Sort the group into columns
    set west [tcl::mathfunc::min {*}[lmap flop $group {lindex $flop 1}]]
    set columns [dict create]
    set y_sum 0.0
    foreach flop $group {
      lassign $flop inst x y
      dict lappend columns [expr {int(($x - $west) / $column_width)}] [list $inst $y]
      set y_sum [expr {$y_sum + $y}]
    }
    set by_distance [lsort -real -index 1 [lmap column [lsort -integer [dict keys $columns]] {
      list $column [expr {abs($west + ($column + 0.5) * $column_width - $port_x)}]
    }]]
    set outward {}
    set backward {}
    foreach pair $by_distance {
      if {[llength $outward] == [llength $backward]} {
        lappend outward [lindex $pair 0]
      } else {
        set backward [linsert $backward 0 [lindex $pair 0]]
      }
    }

    # Walk the columns, the first one away from the port
    set rising [expr {$port_y < $y_sum / [llength $group]}]
    set ordered {}
    foreach column [concat $outward $backward] {
      set members [lsort -real -index 1 [dict get $columns $column]]
      if {!$rising} {
        set members [lreverse $members]
      }
      foreach member $members {
        lappend ordered [lindex $member 0]
      }
      set rising [expr {!$rising}]
    }

    # Gate the scan input beside the first flop
    set in_net [[$block findBTerm $in_port] getNet]
    if {$in_net eq "NULL"} {
      error "scan input $in_port has no net"
    }
    set first_flop [lindex $ordered 0]
    set in_gate [odb::dbInst_create $block $gate "scan_in_gate_$chain"]
    $in_gate setLocation {*}[$first_flop getLocation]
    $in_gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$in_gate findITerm A] connect $in_net
    [$in_gate findITerm B] connect $enable_net
    [$in_gate findITerm Y] connect $gated_net

    # Connect each flop to the next
    set previous $gated_net
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $output connect $previous
      }
    }

    # Move the scan output off its tie onto a net of its own, driven from the
    # last flop through its gate, and drop the tie if nothing else needs it
    set out_term [$block findBTerm $out_port]
    set tie_net [$out_term getNet]
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_term disconnect
    $out_term connect $out_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    set last_flop [lindex $ordered end]
    set out_gate [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    $out_gate setLocation {*}[$last_flop getLocation]
    $out_gate setPlacementStatus PLACED
    [$out_gate findITerm A] connect $previous
    [$out_gate findITerm B] connect $enable_net
    [$out_gate findITerm Y] connect $out_net

    puts $list "chain $chain $in_port $out_port [llength $ordered]"
    foreach flop $ordered {
      puts $list "  [$flop getName]"
    }
    flow_step "chain $chain: $in_port through [llength $ordered] flops to $out_port, gated by $scan_enable at both ends"
  }
  close $list

  # Join the new gates to the supplies
  global_connect
}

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

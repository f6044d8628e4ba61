# Top scan lock-up latches

# Name the clock port that drives a clock pin, through clock gates and
# repeaters
proc top_clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Put a lock-up latch wherever a chain passes from a flop of one clock to a
# flop of the other. The latch takes the launching flop's clock net and is
# transparent while that clock is low, so the bit moves on at the falling
# edge and the next flop captures it half a shift cycle later, whatever the
# offset between the two clock pins.
proc top_insert_lockups {latch_master report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $latch_master]
  if {$master eq "NULL"} {
    error "no latch master $latch_master"
  }

  # Find the flop to flop links that change clock
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set launch [$driver getInst]
    set launch_clock [top_clock_source [$launch findITerm CLK]]
    set capture_clock [top_clock_source [$inst findITerm CLK]]
    if {$launch_clock ne $capture_clock} {
      lappend links [list $launch $inst $launch_clock $capture_clock]
    }
  }

  # Insert a latch beside each launching flop
  set list [open $report w]
  puts $list "# latch launching_flop launch_clock capturing_flop capture_clock"
  set index 0
  foreach link $links {
    lassign $link launch capture launch_clock capture_clock
    set latch [odb::dbInst_create $block $master scan_lockup_$index]
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    set scan_input [$capture findITerm SI]
    set source [$scan_input getNet]
    $scan_input disconnect
    set passed [odb::dbNet_create $block scan_lockup_${index}_q]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $passed
    $scan_input connect $passed
    puts $list "[$latch getName] [$launch getName] $launch_clock [$capture getName] $capture_clock"
    incr index
  }
  close $list
  global_connect
  flow_step "inserted $index lock-up latches where a scan chain changes clock"
  return $index
}

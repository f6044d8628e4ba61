# Hand-off views

# Read the constraints without their driving cells, which write_timing_model
# would count into every arc of the view
proc handoff_read_view_constraints {sdc copy} {
  set file [open $sdc]
  set lines {}
  foreach line [split [read $file] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      lappend lines $line
    }
  }
  close $file
  set file [open $copy w]
  puts $file [join $lines \n]
  close $file
  return [flow_read_constraints $copy]
}

# Stop on a view that has no arc from one of the clocks to one of the ports.
# A chain of the top can end on a register of either clock.
proc handoff_check_arcs {lib clocks ports} {
  set file [open $lib]
  set text [read $file]
  close $file
  set missing {}
  foreach port $ports {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
      lappend missing $port
      continue
    }

    # Take the pin's group up to its closing brace
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
      switch -- [string index $text $index] {
        "\{" {incr depth}
        "\}" {
          incr depth -1
          if {$depth == 0} {
            break
          }
        }
      }
    }
    set found 0
    foreach clock $clocks {
      if {[regexp "related_pin : \"$clock\"" [string range $text $open $index]]} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    error "$lib has no arc from [join $clocks { or }] to [join $missing {, }]"
  }
  flow_step "$lib has arcs from [join $clocks { or }] to [llength $ports] ports"
}

# List the masters of physical cells: fill, taps, decap, end caps and any
# other cell without a signal pin
proc handoff_physical_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 || [$master isFiller]
          || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Write the netlist with the physical cells and their supplies, and without
# them
proc handoff_write_netlists {dir design} {
  write_verilog -include_pwr_gnd $dir/${design}_physical.v
  write_verilog -remove_cells [handoff_physical_masters] $dir/$design.v
  flow_step "wrote $dir/${design}_physical.v and $dir/$design.v"
}

# Write a mode's constraints so that they stand alone beside the grade
# script. The writer puts in numbers for every computed value, such as the
# reference pins of the mean clock arrival. The grade's derates and limits
# are taken out again, because the file sources the grade script from its
# own folder at the end.
proc handoff_write_sdc {sdc path} {
  set file [open $sdc]
  set constraints [read $file]
  close $file

  # Refuse derates or transition limits of the mode's own, which would be
  # taken out with the grade's
  foreach line [split $constraints \n] {
    if {[regexp {^\s*(set_timing_derate|set_max_transition)\M} $line -> command]} {
      error "$sdc runs $command outside the grade script"
    }
  }

  set unmatched [flow_read_constraints $sdc]
  if {$unmatched > 0} {
    error "constraints of $sdc that match nothing: $unmatched"
  }
  write_sdc $path.written

  # Take each command whole, with its continued lines. Drop the library of
  # each driving cell, which names the slow corner's file, so that the cell
  # is found at any corner.
  set file [open $path.written]
  set lines {}
  set dropped 0
  set pending {}
  foreach line [split [string trimright [read $file]] \n] {
    lappend pending $line
    if {[string index $line end] eq "\\"} {
      continue
    }
    set text [join $pending \n]
    set pending {}
    if {[regexp {^(set_timing_derate|set_max_transition)\s} $text]} {
      incr dropped
      continue
    }
    if {[string match "set_driving_cell *" $text]} {
      regsub { -library \S+} $text {} text
    }
    lappend lines $text
  }
  close $file
  file delete $path.written
  lappend lines "source \[file join \[file dirname \[info script\]\] grade.tcl\]"

  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  flow_step "wrote $path, with $dropped commands of the grade left to grade.tcl"
}

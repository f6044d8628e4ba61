# Flat timing of the top and its slices

# Report progress and failures
proc measure_step {text} {
  puts "measure: $text"
  flush stdout
}

proc measure_fail {text} {
  puts "FAIL $text"
  flush stdout
  exit 1
}

# Read a setting from the environment, which the driver script fills in
proc measure_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    measure_fail "missing setting $name"
  }
  return $::env($name)
}

proc measure_input {name} {
  set path [measure_setting $name]
  if {![file readable $path]} {
    measure_fail "missing input $path"
  }
  return $path
}

# Take the platform and the thread count
set platform [measure_setting MEASURE_PLATFORM]
if {[info commands set_thread_count] ne ""} {
  set_thread_count [measure_setting MEASURE_THREADS]
} else {
  sta::set_thread_count [measure_setting MEASURE_THREADS]
}

# Read the kit's abstracts where the timer keeps a layout database
if {[info commands read_lef] ne ""} {
  measure_step "reading the abstracts"
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef [measure_input MEASURE_SRAM_LEF]
}

# Extract one level's parasitics from its DEF, or estimate them from the
# placement where the DEF has no wires
if {[measure_setting MEASURE_STEP] eq "extract"} {
  if {[info exists ::env(MEASURE_LEFS)]} {
    foreach lef $::env(MEASURE_LEFS) {
      read_lef $lef
    }
  }
  set def [measure_input MEASURE_DEF]
  set spef [measure_setting MEASURE_SPEF]
  measure_step "reading $def"
  read_def $def
  if {[measure_setting MEASURE_PARASITICS] eq "estimate"} {
    # The estimate takes its units from the cells' libraries
    measure_step "estimating the parasitics of the placement"
    foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
  } else {
    # Extract as sign-off does. The technology LEF gives the cuts no
    # resistance, so they take the kit's, from its setRC.tcl, and the cut
    # above the highest one listed takes that one's, as in sign-off.
    measure_step "extracting the parasitics"
    set file [open $platform/setRC.tcl]
    set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
    close $file
    if {![llength $cuts]} {
      measure_fail "missing input: no cut resistance in $platform/setRC.tcl"
    }
    set ohms 0.0
    foreach level {1 2 3 4 5 6 7 8 9} {
      set at [lsearch -exact $cuts V$level]
      if {$at >= 0} {
        set ohms [expr {[lindex $cuts $at+1] * 1000.0}]
      }
      set layer [[ord::get_db_tech] findLayer V$level]
      if {$layer ne "NULL"} {
        $layer setResistance $ohms
      }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  measure_step "wrote $spef"
  exit 0
}

# Take the session's inputs
set corner [measure_setting MEASURE_CORNER]
set flavour [dict get {slow SS fast FF typical TT} $corner]
set top_netlist [measure_input MEASURE_TOP_NETLIST]
set slice_netlist [measure_input MEASURE_SLICE_NETLIST]
set top_spef [measure_input MEASURE_TOP_SPEF]
set slice_spef [measure_input MEASURE_SLICE_SPEF]
set sdc [measure_input MEASURE_SDC]
set grade [measure_input MEASURE_GRADE]

# Read the cells of the corner in the flow's order
measure_step "reading the $corner libraries"
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2*.lib*]]
    if {![llength $found]} {
      measure_fail "missing input: no $group $vt $flavour library in $platform"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty [measure_input MEASURE_SRAM_LIB]

# Link the top with the slice's own netlist, keeping the hierarchy so that
# each slice's parasitics can be read under its instance
measure_step "reading $top_netlist and $slice_netlist"
read_verilog $top_netlist
read_verilog $slice_netlist
if {[info commands read_lef] ne ""} {
  link_design -hier gsob_top
} else {
  link_design gsob_top
}

# Find the slice instances in the top's netlist
set file [open $top_netlist]
set slices [lmap {match name} [regexp -all -inline -line {^\s*gsob_slice\s+\\?(\S+)\s*\(} [read $file]] {set name}]
close $file
if {![llength $slices]} {
  measure_fail "no instance of gsob_slice in $top_netlist"
}
measure_step "linked gsob_top with [llength $slices] slices"

# Annotate the top's parasitics, then each slice's under its instance
measure_step "reading $top_spef"
read_spef $top_spef
foreach path $slices {
  measure_step "reading $slice_spef for $path"
  read_spef -path $path $slice_spef
}

# Read the mode's constraints with the clocks propagated, and apply the grade
# unless the constraints already do
set ::clock_tree_built 1
measure_step "reading $sdc"
read_sdc $sdc
set file [open $sdc]
set text [read $file]
close $file
if {[string first [file tail $grade] $text] < 0} {
  measure_step "applying the grade from $grade"
  source $grade
}

# Count the drivers of loaded nets left without parasitics. A driver whose
# net has no load, such as an unused carry output, has nothing to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  measure_fail "no count of unannotated drivers in the annotation report"
}
set unannotated 0
set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found} $annotation] 1]
foreach name $listing {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports]} {
    incr unannotated
    if {$unannotated <= 10} {
      measure_step "no parasitics on the net of $name"
    }
  }
}
measure_step "$listed drivers without parasitics, $unannotated of them on loaded nets"
puts "RESULT unannotated_drivers $unannotated"

if {[info exists measure_load_only]} {
  return
}

# Report the worst slacks and paths
measure_step "timing the $corner corner"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
foreach {side label} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    measure_step [format "worst %s path %.1f ps from %s to %s" $label [sta::time_sta_ui [$worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
with_output_to_variable setup_paths {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
}
with_output_to_variable hold_paths {
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
}
# Write each register's clock arrival, midway between early and late, as
# sign-off records it, for the comparison with sign-off's
if {[info exists ::env(MEASURE_ARRIVALS)] && [info commands ::clock_arrival::latencies] ne ""} {
  set file [open $::env(MEASURE_ARRIVALS) w]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      puts $file [format "%s %s %.3f" $clock [get_full_name $pin] [expr {[lindex $corners 1] * 1e12}]]
    }
  }
  close $file
  measure_step "wrote the clock arrivals to $::env(MEASURE_ARRIVALS)"
}

set report [measure_setting MEASURE_REPORT]
set file [open $report w]
puts $file $setup_paths
puts $file $hold_paths
close $file
measure_step "wrote the worst paths to $report"

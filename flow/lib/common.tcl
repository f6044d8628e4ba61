# Layout flow library

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_PLATFORM)
set build_dir $::env(FLOW_BUILD)

set_thread_count $::env(FLOW_THREADS)

# Print a progress line
proc flow_step {text} {
  puts "\[flow\] $text"
}

# Convert microns to database units and back
proc flow_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Liberty flavour of each timing corner
set flow_flavours {slow SS typical TT fast FF}

# Read the kit and the macros, at the slow corner unless other corners are
# named. Every corner gets the macros' own views, which have no flavour.
proc flow_read_kit {{corners slow}} {
  global platform_dir
  flow_step "reading the kit at the corners $corners"
  set ::flow_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend ::flow_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend ::flow_lefs {*}$::macro_lefs
  foreach lef $::flow_lefs {
    read_lef $lef
  }
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    set flavour [dict get $::flow_flavours $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2*.lib*]] 0]
        read_liberty {*}$options $lib
      }
    }
    foreach lib $::macro_libs {
      read_liberty {*}$options $lib
    }
  }
}

# Read the kit and the database of an earlier stage
proc flow_read_stage {stage {corners slow}} {
  global build_dir design
  flow_read_kit $corners
  flow_step "reading $build_dir/$stage/$design.odb"
  read_db $build_dir/$stage/$design.odb
}

# Write the stage's database, and a DEF beside it for the open tools
proc flow_save {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
  flow_step "saved $build_dir/$stage/$design.odb and $design.def"
}

# Write the stage's netlist without supplies, taps or fill, for the
# equivalence check
proc flow_write_netlist {stage} {
  global build_dir design
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build_dir/$stage/$design.v
  flow_step "saved $build_dir/$stage/$design.v"
}

# Read the constraints, counting every object query that matches nothing
proc flow_read_constraints {sdc} {
  set ::flow_unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::flow_plain_COMMAND {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::flow_unmatched "COMMAND $args"
      }
      return $result
    }]
  }
  flow_step "reading $sdc"
  read_sdc $sdc

  # Apply the grade unless the constraints already do
  set file [open $sdc]
  set text [read $file]
  close $file
  set grade $::env(FLOW_GRADE)
  if {[string first [file tail $grade] $text] < 0} {
    flow_step "applying the grade from $grade"
    source $grade
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_plain_$command ::$command
  }
  foreach query $::flow_unmatched {
    puts "\[flow\] constraint matches nothing: $query"
  }
  return [llength $::flow_unmatched]
}

# Free the scan enable of the case analysis that holds it low, so that the
# shift paths are timed too, and hold it low again
proc flow_free_scan_enable {port} {
  unset_case_analysis [get_ports $port]
  flow_step "freed $port of case analysis"
}

proc flow_hold_scan_enable {port} {
  set_case_analysis 0 [get_ports $port]
  flow_step "held $port low again"
}

# Take the kit's wire resistance and capacitance
proc flow_set_wire_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Read the kit's extraction rules, so that estimates foretell extraction
proc flow_set_extraction_rules {} {
  global platform_dir
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# The kit's via resistances (ohms) by cut layer. The technology LEF gives the
# cuts none; the kit's setRC.tcl lists them for the estimates, and a cut above
# the highest one listed takes that one's.
proc flow_cut_resistances {} {
  global platform_dir
  set file [open $platform_dir/setRC.tcl]
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
  close $file
  if {![llength $cuts]} {
    error "no cut resistance in $platform_dir/setRC.tcl"
  }
  set result {}
  set ohms 0.0
  foreach level {1 2 3 4 5 6 7 8 9} {
    set at [lsearch -exact $cuts V$level]
    if {$at >= 0} {
      set ohms [expr {[lindex $cuts $at+1] * 1000.0}]
    }
    dict set result V$level $ohms
  }
  return $result
}

# Extract the routed layout into a SPEF and give it to the timer. The
# extraction runs in OpenROAD on a DEF of the layout, with the kit's via
# resistances, as the parasitics of sign-off are made: the router's own
# extraction read the top's trunk nets about a third heavier (41.4 fF against
# 30.9 fF on the trunk's root net) and gave no resistance to the via stacks,
# which put hold at FF 20 ps better than at sign-off.
proc flow_extract {spef} {
  global platform_dir
  set base [file rootname $spef].extract
  write_def $base.def
  set file [open $base.tcl w]
  puts $file "foreach lef [list $::flow_lefs] { read_lef \$lef }"
  puts $file "read_def $base.def"
  dict for {layer ohms} [flow_cut_resistances] {
    puts $file "set layer \[\[ord::get_db_tech\] findLayer $layer\]"
    puts $file "if {\$layer ne {NULL}} { \$layer setResistance $ohms }"
  }
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  flow_step "extracting $base.def into $spef"
  file delete $spef
  if {[catch {exec {*}$::env(FLOW_EXTRACTOR) $base.tcl >& $base.log} message]} {
    error "the extraction failed, see $base.log: $message"
  }
  if {![file exists $spef]} {
    error "the extraction wrote no $spef, see $base.log"
  }
  file delete $base.def
  read_spef $spef
}

# List the instances of block masters, in name order
proc flow_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
}

# Tell whether a name matches one of the patterns, ignoring the escapes of
# hierarchical names
proc flow_matches {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sum the area of the standard cells whose names match
proc flow_cell_area {{patterns {*}}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[flow_matches [$inst getName] $patterns]} {
      set area [expr {$area + [flow_to_um [$master getWidth]] * [flow_to_um [$master getHeight]]}]
    }
  }
  return $area
}

# List the standard cells whose names match
proc flow_insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[flow_matches [$inst getName] $patterns]} {
      lappend found $inst
    }
  }
  return $found
}

# Add a routing obstruction over each macro on the layers that its LEF leaves open
proc flow_cover_macros {layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach inst [flow_macros] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set covered 0
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer
            && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
            && [$obstruction xMax] >= [$master getWidth]
            && [$obstruction yMax] >= [$master getHeight]} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      flow_step "blocked $layer_name over [$inst getName]"
    }
  }
}

# Take off the supply vias whose metal on the macros' pin layer stands closer
# than the spacing (um), sideways, to a macro's signal pins. A core strap that
# straddles the pin edge of a macro gets single-cut vias onto the macro's
# supply pins, beside the ends of the signal wires on its pins, where the
# technology LEF sees only one wide supply pin. The macro's other straps still
# reach those supply pins. The signal pins of each macro are taken as one
# column, as the SRAMs have them.
proc flow_clear_vias_at_macro_pins {layer_name spacing} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [flow_um $spacing]
  set columns {}
  foreach inst [flow_macros] {
    set column {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$column eq {}} {
        set column $pin
      } else {
        set column [list [expr {min([lindex $column 0], [lindex $pin 0])}] \
          [expr {min([lindex $column 1], [lindex $pin 1])}] \
          [expr {max([lindex $column 2], [lindex $pin 2])}] \
          [expr {max([lindex $column 3], [lindex $pin 3])}]]
      }
    }
    if {$column ne {}} {
      lappend columns $column
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set near 0
        foreach shape [$sbox getViaBoxes] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          foreach column $columns {
            lassign $column x0 y0 x1 y1
            set gap [expr {max($x0 - [$shape xMax], [$shape xMin] - $x1)}]
            if {$gap < $reach && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
              set near 1
            }
          }
        }
        if {$near} {
          odb::dbSBox_destroy $sbox
          incr cleared
        }
      }
    }
  }
  flow_step "took off $cleared supply vias within $spacing um of the macros' signal pins on $layer_name"
  return $cleared
}

# Place ports in the order given along one die edge, one pin every pitch
# tracks, skipping the keep-out intervals (in microns)
proc flow_place_pin_row {ports edge layer_name start pitch_tracks {keepouts {}}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set vertical [expr {$edge in {top bottom}}]
  set tracks [$block findTrackGrid $layer]
  if {$vertical} {
    set grid [$tracks getGridX]
  } else {
    set grid [$tracks getGridY]
  }
  set grid [lsort -integer $grid]
  set index 0
  while {$index < [llength $grid] && [lindex $grid $index] < [flow_um $start]} {
    incr index
  }
  set width [flow_to_um [$layer getWidth]]
  set length [expr {max(2 * $width, 0.25)}]
  set placed {}
  foreach port $ports {
    while 1 {
      if {$index >= [llength $grid]} {
        error "edge $edge ran out of $layer_name tracks at port $port"
      }
      set position [flow_to_um [lindex $grid $index]]
      set blocked 0
      foreach interval $keepouts {
        if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        break
      }
      incr index
    }
    switch $edge {
      top {set location [list $position [expr {[flow_to_um [$die yMax]] - $length / 2}]]}
      bottom {set location [list $position [expr {[flow_to_um [$die yMin]] + $length / 2}]]}
      left {set location [list [expr {[flow_to_um [$die xMin]] + $length / 2}] $position]}
      right {set location [list [expr {[flow_to_um [$die xMax]] - $length / 2}] $position]}
    }
    if {$vertical} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    lappend placed $position
    incr index $pitch_tracks
  }
  return $placed
}

# List the signal ports that match, in bit order
proc flow_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND} && $name ni $names} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# Fence the cells matching the patterns into part of an outer box (microns).
# The fence grows from one side of the box (top, bottom, or across its
# middle in y or x), from a least size, until its rows hold the cells at the
# given density, so the rest of the box stays open to other cells.
proc flow_fence {name patterns outer side density {minimum 0.54}} {
  set block [ord::get_db_block]
  set members [flow_insts_matching $patterns]
  if {[llength $members] == 0} {
    puts "\[flow\] warning: region $name has no cells matching $patterns"
    return 0
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set twin [flow_scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + [flow_to_um [$master getWidth]] * [flow_to_um [$master getHeight]]}]
  }
  lassign $outer x0 y0 x1 y1
  set step 0.54
  for {set size $minimum} {1} {set size [expr {$size + $step}]} {
    switch $side {
      top {set box [list $x0 [expr {max($y0, $y1 - $size)}] $x1 $y1]}
      bottom {set box [list $x0 $y0 $x1 [expr {min($y1, $y0 + $size)}]]}
      middle_y {
        set centre [expr {($y0 + $y1) / 2}]
        set box [list $x0 [expr {max($y0, $centre - $size / 2)}] $x1 [expr {min($y1, $centre + $size / 2)}]]
      }
      middle_x {
        set centre [expr {($x0 + $x1) / 2}]
        set box [list [expr {max($x0, $centre - $size / 2)}] $y0 [expr {min($x1, $centre + $size / 2)}] $y1]
      }
    }
    if {[flow_row_area $box] * $density >= $area || $size > max($x1 - $x0, $y1 - $y0)} {
      break
    }
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [flow_um $x0] [flow_um $y0] [flow_um $x1] [flow_um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  flow_step [format "region %s holds %d cells (%.1f um2) in %.2f %.2f %.2f %.2f" \
    $name [llength $members] $area $x0 $y0 $x1 $y1]
  return [llength $members]
}

# Sum the row area inside a box, in square microns
proc flow_row_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    set width [expr {min($x1, [flow_to_um [$bounds xMax]]) - max($x0, [flow_to_um [$bounds xMin]])}]
    set height [expr {min($y1, [flow_to_um [$bounds yMax]]) - max($y0, [flow_to_um [$bounds yMin]])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# Count instances and area by kind: cells (no fill, taps or macros), taps
# and macros
proc flow_count_instances {} {
  set cells 0
  set taps 0
  set macros 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_to_um [$master getWidth]] * [flow_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[flow_to_um [$core dx]] * [flow_to_um [$core dy]]}]
  return [dict create cells $cells taps $taps macros $macros cell_area $cell_area \
    tap_area $tap_area macro_area $macro_area core_area $core_area \
    utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# Count supply pins that are not on a supply net of their kind
proc flow_check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          puts "\[flow\] supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $open
}

# Count macros that are loose, outside the die, off the manufacturing grid
# or on top of one another
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set faults 0
  set macros [flow_macros]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "\[flow\] macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "\[flow\] macro $name lies outside the die"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "\[flow\] macro $name is off the manufacturing grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "\[flow\] macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

# Count endpoints without a constraint
proc flow_unconstrained_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\S+)$} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Count the flops and how many of them a clock gate drives, through the
# buffers and inverters of the clock network
proc flow_count_gated_flops {} {
  set gate_masters [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] {get_name $cell}]
  set flops 0
  set gated 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]} {
      continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_master [[$driver getInst] getMaster]
      if {[$driver_master getName] in $gate_masters} {
        incr gated
        break
      }
      if {![regexp {^(BUF|INV|HB)} [$driver_master getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return [list $flops $gated]
}

# Report timing and size of a placed level beside its database
proc flow_report_placement {stage} {
  global build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set counts [flow_count_instances]
  set cells [dict get $counts cells]
  set thresholds [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    switch -glob -- [[$inst getMaster] getName] {
      TAPCELL* {}
      *_ASAP7_75t_SL {dict incr thresholds SLVT}
      *_ASAP7_75t_L {dict incr thresholds LVT}
      *_ASAP7_75t_R {dict incr thresholds RVT}
    }
  }
  lassign [flow_count_gated_flops] flops gated
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $dir/timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_design_area > $dir/area.rpt
  report_cell_usage -verbose > $dir/cells.rpt

  set lines [list \
    [format "%-22s %s" stage $stage] \
    [format "%-22s %d" instances $cells] \
    [format "%-22s %d" taps [dict get $counts taps]] \
    [format "%-22s %d" instances_and_taps [expr {$cells + [dict get $counts taps]}]] \
    [format "%-22s %d" macros [dict get $counts macros]] \
    [format "%-22s %.1f ps" wns [expr {min($wns, 0.0)}]] \
    [format "%-22s %.1f ps" worst_slack $wns] \
    [format "%-22s %.1f ps" tns $tns] \
    [format "%-22s %.1f um2" cell_area [dict get $counts cell_area]] \
    [format "%-22s %.1f um2" tap_area [dict get $counts tap_area]] \
    [format "%-22s %.1f um2" macro_area [dict get $counts macro_area]] \
    [format "%-22s %.1f um2" core_area [dict get $counts core_area]] \
    [format "%-22s %.2f %%" utilization [expr {100 * [dict get $counts utilization]}]]]
  foreach vt {RVT LVT SLVT} {
    lappend lines [format "%-22s %.1f %%" ${vt}_share [expr {100.0 * [dict get $thresholds $vt] / max(1, $cells)}]]
  }
  lappend lines [format "%-22s %d" flops $flops]
  lappend lines [format "%-22s %d" gated_flops $gated]
  lappend lines [format "%-22s %.1f %%" gated_flops_share [expr {100.0 * $gated / max(1, $flops)}]]
  set file [open $dir/counts.txt w]
  puts $file [join $lines \n]
  close $file
  flow_step "counts of the $stage stage, also in $dir/counts.txt"
  foreach line $lines {
    puts "  $line"
  }
}

# Report setup and hold at each corner, the limits and, behind a tree, the
# clock figures, in files that begin with the label beside the stage's
# database
proc flow_report_timing {stage label {clock_figures {}}} {
  global build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  set lines [list [format "%-24s %s" stage $stage] [format "%-24s %s" step $label]]

  # Slack by corner
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side word} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-24s %.1f ps" ${word}_wns_$corner [expr {min($worst, 0.0)}]]
      lappend lines [format "%-24s %.1f ps" ${word}_worst_slack_$corner $worst]
      lappend lines [format "%-24s %.1f ps" ${word}_tns_$corner $total]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $dir/${label}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $dir/${label}_hold_$corner.rpt
  }

  # Limits, with the scan enable free so that its tree counts too
  if {[info exists ::scan_enable]} {
    unset_case_analysis [get_ports $::scan_enable]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${label}_limits.rpt
  if {[info exists ::scan_enable]} {
    set_case_analysis 0 [get_ports $::scan_enable]
  }
  lappend lines [format "%-24s %d" limit_violations [flow_limit_violations $stage $label]]

  # Clock tree
  dict for {corner figures} $clock_figures {
    dict with figures {
      lappend lines [format "%-24s %.1f ps" clock_mean_$corner $mean]
      lappend lines [format "%-24s %.1f ps" clock_least_$corner $least]
      lappend lines [format "%-24s %.1f ps" clock_most_$corner $most]
      lappend lines [format "%-24s %.1f ps" clock_spread_$corner $spread]
      lappend lines [format "%-24s %.1f ps (%s)" port_register_gap_$corner $port_gap $port_pin]
    }
  }

  set file [open $dir/$label.txt w]
  puts $file [join $lines \n]
  close $file
  flow_step "timing after $label, also in $dir/$label.txt"
  foreach line $lines {
    puts "  $line"
  }
}

# Count the pins over a limit in the report of slew, load and fanout that
# flow_report_timing wrote for a stage and step
proc flow_limit_violations {stage label} {
  global build_dir
  set file [open $build_dir/$stage/${label}_limits.rpt]
  set violations [regexp -all -line {VIOLATED} [read $file]]
  close $file
  return $violations
}

# Count the markers in a report of the router's checker, or of the global
# router's congestion, which has the same form
proc flow_count_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^\s*violation type:} $text]
}

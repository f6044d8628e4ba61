# Slice abstract and timing views of the routed layout

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib handoff.tcl]

set out $build_dir/abstract
set work $build_dir/views
file mkdir $out $work

if {[info exists ::env(FLOW_MODE)]} {
  # Write one mode's constraints, timed on the extracted wires at every
  # corner, so that each reference pin is the register nearest the mean
  # arrival at all three
  set mode $::env(FLOW_MODE)
  flow_read_stage eco {slow typical fast}
  foreach corner {slow typical fast} {
    read_spef -corner $corner $work/$corner.spef
  }
  set ::clock_tree_built 1
  handoff_write_sdc $::env(FLOW_SDC) $work/$design.$mode.sdc
} else {
  # Read one corner alone. With several corners in a session, every view gets
  # the slow corner's clock to output, which hides hold misses at the top.
  set corner $::env(FLOW_CORNER)
  flow_read_stage eco [list $corner]
  set ::clock_tree_built 1
  handoff_read_view_constraints $::env(FLOW_SDC) $work/views_$corner.sdc

  # Leave the scan enable free, so that the views keep the scan chains'
  # arcs. Held low, they had none to the scan outputs, which the top then
  # left unconstrained in both modes. Note that the top's functional
  # constraints must then cut the paths through the slices' scan pins, or
  # the top times its scan ports across the die at the functional clock.
  flow_free_scan_enable $scan_enable

  flow_step "extracting parasitics at the $corner corner"
  flow_set_wire_rc
  flow_extract $work/$corner.spef

  set flavour [string tolower [dict get $flow_flavours $corner]]
  write_timing_model -library_name ${design}_$flavour -cell_name $design $out/${design}_$flavour.lib
  flow_step "wrote $out/${design}_$flavour.lib"
  handoff_check_arcs $out/${design}_$flavour.lib $clock_port [flow_ports scan_out*]

  # The abstract and the netlists do not depend on the corner, so the slow
  # session writes them
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/${design}_routed.lef
    flow_step "wrote $out/${design}_routed.lef"
    handoff_write_netlists $work $design
  }
}

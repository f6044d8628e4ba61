# Slice abstract and timing view

source [file join [file dirname [info script]] setup.tcl]

set source_stage $::env(FLOW_ABSTRACT_FROM)
flow_read_stage $source_stage
set out $build_dir/abstract
file mkdir $out

# Write the view from the constraints without their driving cells, which
# write_timing_model would count into every arc
set file [open $::env(FLOW_SDC)]
set lines {}
foreach line [split [read $file] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend lines $line
  }
}
close $file
set file [open $out/views.sdc w]
puts $file [join $lines \n]
close $file
flow_read_constraints $out/views.sdc
flow_set_wire_rc
if {$source_stage ne "floorplan"} {
  estimate_parasitics -placement
}

flow_step "writing the abstract of the $source_stage stage"
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $out/$design.lib
flow_step "wrote $out/$design.lef and $out/$design.lib"

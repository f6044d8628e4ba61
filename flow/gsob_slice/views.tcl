# Slice abstract and timing views of the routed layout

source [file join [file dirname [info script]] setup.tcl]

# Read one corner alone. With several corners in a session, every view gets
# the slow corner's clock to output, which hides hold misses at the top.
set corner $::env(FLOW_CORNER)
flow_read_stage eco [list $corner]
set out $build_dir/abstract
set work $build_dir/views
file mkdir $out $work

# Write the views from the constraints without their driving cells, which
# the timing model would count into every arc
set file [open $::env(FLOW_SDC)]
set lines {}
foreach line [split [read $file] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend lines $line
  }
}
close $file
set file [open $work/views_$corner.sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
flow_read_constraints $work/views_$corner.sdc

flow_step "extracting parasitics at the $corner corner"
flow_set_wire_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/$corner.spef
read_spef $work/$corner.spef

set flavour [string tolower [dict get $flow_flavours $corner]]
write_timing_model -library_name ${design}_$flavour -cell_name $design $out/${design}_$flavour.lib
flow_step "wrote $out/${design}_$flavour.lib"

# The abstract does not depend on the corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${design}_routed.lef
  flow_step "wrote $out/${design}_routed.lef"
}

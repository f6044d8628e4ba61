# Power of the flat design over one window of the workload

set measure_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Annotate the window's activity
set activity [measure_input MEASURE_ACTIVITY]
set scope [measure_setting MEASURE_SCOPE]
measure_step "reading $activity under $scope"
read_saif -scope $scope $activity
with_output_to_variable annotation {report_activity_annotation}
puts $annotation

# Report the power by cell group
measure_step "reporting the power of the window"
with_output_to_variable groups {report_power -digits 6}
puts $groups
with_output_to_variable json {report_power -format json -digits 6}
puts "POWER [string map {\n " "} $json]"

# List each instance's power, cell and class for the sums by unit. An
# instance is marked as clock when every output is in the clock network,
# which is the rule of the report's Clock group.
set listing [measure_setting MEASURE_INSTANCE_POWER]
measure_step "writing the power of every instance to $listing"
set scene [sta::cmd_scene]
set memories [dict create]
set file [open $listing w]
set count 0
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    measure_fail "no library cell for [get_full_name $instance]"
  }
  set name [$cell name]
  if {![dict exists $memories $name]} {
    dict set memories $name [get_property $cell is_memory]
  }
  set clock 1
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![sta::is_clock $pin]} {
      set clock 0
    }
  }
  $pins finish
  puts $file [join [concat [list [get_full_name $instance] $name $clock [dict get $memories $name]] \
    [lrange [sta::instance_power $instance $scene] 0 3]] "\t"]
  incr count
}
close $file
measure_step "wrote the power of $count instances"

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

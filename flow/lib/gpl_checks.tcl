# Checks after global placement

file mkdir $build_dir/gpl
set faults 0

# Count endpoints without a constraint, with the scan enable free so that
# the shift paths count too
flow_free_scan_enable $scan_enable
set count [flow_unconstrained_endpoints $build_dir/gpl/unconstrained.rpt]
flow_hold_scan_enable $scan_enable
flow_step "unconstrained endpoints: $count"
if {$count} {
  incr faults
}

# Count constraints that match nothing
flow_step "constraints that match nothing: $unmatched"
if {$unmatched} {
  incr faults
}

# Check the macros
set count [flow_check_macros]
flow_step "illegal macros: $count"
if {$count} {
  incr faults
}

# Check the supply pins and the grid
set count [flow_check_supplies]
flow_step "unconnected supply pins: $count"
if {$count} {
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    flow_step "grid of $net is broken: $message"
    incr faults
  }
}

if {$faults} {
  flow_step "FAIL: $faults checks after global placement"
} else {
  flow_step "PASS: every check after global placement"
}

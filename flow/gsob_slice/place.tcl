# Slice placement

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_STAGE)
flow_read_stage pdn
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_set_wire_rc
set_routing_layers -signal $signal_layers -clock $signal_layers

# Keep the weakest cells, scan flops and clock gates out of the repairs
set_dont_use $dont_use

flow_step "global placement"
global_placement -timing_driven -density $place_density

flow_step "stitching the scan chains by location"
flow_stitch_scan $scan_chains $scan_split $scan_column $scan_enable $scan_gate $build_dir/$stage/scan_chains.txt

if {$stage eq "gpl"} {
  source [file join $flow_root flow lib gpl_checks.tcl]
  flow_save gpl
  flow_write_netlist gpl
  exit [expr {$faults > 0}]
}

# Add the spare groups, clear of the scan chains
source [file join $flow_root flow lib spares.tcl]
flow_step "adding spare cells"
flow_add_spares $spare_regions $spare_groups $build_dir/$stage/spares.txt

# Buffer the scan enable too, which the functional constraints hold low
flow_step "repairing slew, load and fanout"
estimate_parasitics -placement
repair_design -case_ports

flow_step "detailed placement"
detailed_placement
check_placement -verbose

# Repair setup on the legal placement, with ideal clocks, and legalize again
flow_step "repairing setup"
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Stop on a cell that the rails do not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

flow_save place
flow_write_netlist place
estimate_parasitics -placement
flow_report_placement place

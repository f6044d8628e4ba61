# Top placement

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_STAGE)
flow_read_stage pdn
set unmatched [flow_read_constraints $::env(FLOW_SDC)]
flow_set_wire_rc

# Give M8 and M9 the resistance of the extraction rules. The kit leaves them
# at zero, which stops any analysis of the grid on this database.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $signal_layers

# Keep the weakest cells, scan flops and clock gates out of the repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Place once inside the unit fences, then release the fences and place again
# for timing from there. The fences only guide: held to the end, they shut the
# units' logic and repair buffers out of the columns and cost about 400 ps.
flow_step "global placement inside the fences"
global_placement -density $place_density
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
flow_step "timing-driven global placement from there"
global_placement -timing_driven -density $place_density -incremental

flow_step "stitching the scan chains by location"
flow_stitch_scan $scan_chains $scan_split $scan_column $scan_enable $scan_gate $build_dir/$stage/scan_chains.txt

# Latch each change of clock along the chains
source [file join $flow_root flow lib top_scan.tcl]
top_insert_lockups $scan_lockup_master $build_dir/$stage/scan_lockups.txt

if {$stage eq "gpl"} {
  source [file join $flow_root flow lib gpl_checks.tcl]
  flow_save gpl
  flow_write_netlist gpl
  exit [expr {$faults > 0}]
}

# Add the spare groups, clear of the scan chains
source [file join $flow_root flow lib spares.tcl]
flow_step "adding spare cells"
flow_add_spares $spare_regions $spare_groups $build_dir/$stage/spares.txt $spare_second_clocks

# Give every port that switches a buffer beside it: the core ports' buffers
# stand in the rows between the die edge and their slice. Clock ports have
# their trunks, and the scan enable gets its tree from the repair below.
flow_step "buffering the ports"
buffer_ports -inputs -outputs
detailed_placement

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

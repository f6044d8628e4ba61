# Top power grid

source [file join [file dirname [info script]] setup.tcl]

flow_read_stage floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps feed the cells in the channels and columns. M7
# straps cross the slices, and M8 and M9 carry the supply, M9 as the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing \
  -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing $strap6_spacing \
  -pitch $strap6_pitch -offset $strap6_offset
add_pdn_stripe -grid core -layer M7 -width $strap7_width -spacing $strap7_spacing \
  -pitch $strap7_pitch -offset $strap7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap8_width -spacing $strap8_spacing \
  -pitch $strap8_pitch -offset $strap8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap9_width -spacing $strap9_spacing \
  -pitch $strap9_pitch -offset $strap9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default vias between M6 and M7 and between M8 and M9 break the cut
# spacing rules of the kit, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via89_cut_pitch

# Reach each slice's M6 supply pins from the M7 straps
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $via67_cut_pitch

pdngen

# Stop on a supply pin or a grid shape left unconnected
set open [flow_check_supplies]
if {$open} {
  error "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

flow_save pdn

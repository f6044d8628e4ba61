# Slice power grid

source [file join [file dirname [info script]] setup.tcl]

flow_read_stage floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over the whole core, M6 as the pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing \
  -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing $strap6_spacing \
  -pitch $strap6_pitch -offset $strap6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 supply pins from the M5 straps
set sram_masters {}
foreach inst [flow_macros] {
  set name [[$inst getMaster] getName]
  if {$name ni $sram_masters} {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# A core M5 strap that straddles the pin edge of the east SRAMs gets
# single-cut VIA45s 33 nm from the ends of the signal wires on the SRAM pins,
# closer than M4.S.2's 40 nm. Their SRAM supply pins keep the vias of the
# SRAM's other straps.
flow_clear_vias_at_macro_pins M4 0.040

# Stop on a supply pin or a grid shape left unconnected
set open [flow_check_supplies]
if {$open} {
  error "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

flow_save pdn

# Top settings

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set design gsob_top
set slice_master gsob_slice
set macro_lefs [list $::env(FLOW_SLICE_LEF)]
set macro_libs [list $::env(FLOW_SLICE_LIB)]

# Floorplan
set site_step 0.432
set row_height 0.27
set core_margin_x 1.08
set outer_gap 2.16
set centre_channel 11.88
set slice_channel 11.664
set column_min 21.6
set column_density 0.5
set column_logic_factor 2.5

# The edge units are packed into a 60 um span of their column, which makes the
# east column about 80 um wide. At 90 um it was 53 um wide, its logic spilled
# into the mouth of the centre channel, and global routing overflowed there.
set column_span 60
set macro_halo_x 0.54
set macro_halo_y 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 0

# Units placed by data flow: name patterns. The wave status goes east with
# the order queue and the scout, which read it every cycle.
set east_units {*order_queue* *wave_status* *scout* *drain_select* *vertex_offset* *out_stage*}
set west_units {*axi_regs* *clock_reset*}
set merge_units {*u_merge%d.*}
set merge_density 0.5

# Pins
set east_ports {ord_* out_*}
set west_ports {s_axi_* rst_n clk scan_en scan_in* scan_out*}
set side_pin_layer M4
set side_pin_pitch_tracks 4

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap5_width 0.12
set strap5_spacing 0.072
set strap5_pitch 5.4
set strap5_offset 1.5
set strap6_width 0.288
set strap6_spacing 0.096
set strap6_pitch 5.4
set strap6_offset 1.5
set strap7_width 0.544
set strap7_spacing 0.448
set strap7_pitch 10.8
set strap7_offset 2.0
set strap8_width 1.6
set strap8_spacing 1.6
set strap8_pitch 21.6
set strap8_offset 4.0
set strap9_width 1.6
set strap9_spacing 1.6
set strap9_pitch 21.6
set strap9_offset 4.0
set via67_cut_pitch {0.34 0.08}
set via89_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing
set min_layer M1
set max_layer M7
set signal_layers M2-M7
set macro_blocked_layers {M1 M2 M3 M4 M5 M6}

# Scan
set scan_enable scan_en
set scan_keep {}
set gate_test_pin SE
set scan_chains {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]}}
set scan_split y
set scan_column 20.0
set scan_gate AND2x2_ASAP7_75t_R

# Placement
set place_density 0.60

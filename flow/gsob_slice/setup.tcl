# Slice settings

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set design gsob_slice
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib]

# Floorplan. The core is sized for the utilization after placement, whose
# repairs were seen to add a third to the cell area of the scan netlist.
set utilization 0.52
set repair_growth 0.33
set site_step 0.432
set row_height 0.27
set core_margin_x 1.08
set core_margin_y 2.16
set sram_strip 6.48
# The SRAMs' lowest pins stand 48 nm above their edge, which is closer than
# M4 may come to the full-size obstruction of an SRAM abutted below, so the
# two SRAMs of a column stand a little apart.
set sram_gap 0.144
set pair_channel 19.44
set middle_min 19.44
set macro_halo_x 2.16
set macro_halo_y 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# Registers placed by data flow: name patterns, core edge, cell density and
# the strip (um) left free between the band and the core edge. Only the wide
# port registers are fenced. The slot states, which the drain side also
# updates, stay free. The outer band stands back from the edge so that the
# port buffers and the hold buffers of the shader core inputs, about a
# thousand cells, have rows of their own under the pins. Packed into the
# band's top rows, they left no room for pin access, and the router took nets
# on detours of up to 100 um that broke the slew limit.
set unit_bands {
  outer {{*u_ingress.write_data* *u_count_store.slot_counts*} top 0.5 4.32}
  inner {{*u_out_fifo.entry_* *u_out_fifo.drn_*} bottom 0.5 0}
}

# SRAM pair channels: the registers that drive each slot's SRAM pins (%d is
# the slot, and the address bits are numbered across the slots), and the
# least width and the cell density of the strip that holds them. The strip is
# wider than the registers need, so that they can stand beside their pins.
# The first read-select stage is left to the placer. Synthesis merges it
# across the pairs, and guided into the channels it cost the read path 90 to
# 200 ps, because the SRAM outputs drive the long wires better than its gates.
set slot_registers {{*u_drain.sram_enable\[%d\]*} {*u_drain.sram_write\[%d\]*}}
set slot_address_register {*u_drain.sram_address\[%d\]*}
set address_bits 8
set channel_strip 4.32
set channel_density 0.4

# Pins
set outer_ports {wr_* cnt_* rel_*}
set inner_ports {
  ord_* drn_pull drn_skip* rst scan_en scan_in* clk scan_out*
  wave_* err_* drn_valid drn_last drn_lane* drn_index* drn_data*
}
set pin_layer M5
set pin_pitch_tracks 4
set pin_strap_clearance 0.1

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

# Routing. The detailed router keeps its wires off M1 and reaches the cells'
# M1 pins with vias alone. On M1 it had jogged between two vias across a pin's
# arm, right over the cell's V0, which then broke V0.M1.AUX.3 (a V0 must be
# exactly as wide as its M1).
set min_layer M2
set max_layer M6
set signal_layers M2-M6
set macro_blocked_layers {M1 M2 M3 M4}

# Scan
set scan_enable scan_en
set scan_keep {}
set gate_test_pin SE
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_split x
set scan_column 10.0
set scan_gate AND2x2_ASAP7_75t_R

# Placement
set place_density 0.60

# Spare cells: the number of groups and the regions that they are shared
# among, by query. The compactor keeps no names, so its group stands in the
# logic in front of the schedule's lane lists, which it fills.
set spare_groups 16
set spare_regions {
  ingress registers {*u_ingress.*}
  count_store registers {*u_count_store.*}
  order registers {*u_order.*}
  prefix_sum registers {*u_prefix_sum.*}
  compactor fanin {{*u_schedule.entry_lane* *u_schedule.entry_count*} 8}
  schedule registers {*u_schedule.*}
  drain registers {*u_drain.*}
  out_fifo registers {*u_out_fifo.*}
  channel_0 region channel_0
  channel_1 region channel_1
}

# Clock tree. The leaf wires are estimated on M3, where most of them are
# routed. LVT buffers far apart keep the insertion delay down. The root gate
# is upsized to drive the trunk to the tree's root, and every other gate to
# keep its output slew (ps) under the first limit before the tree is built
# and under the second after it.
set clock_name clk
set clock_port clk
set root_gate u_clock_ctrl.u_root_gate.u_cell
set root_gate_master ICGx5_ASAP7_75t_L
set capture_gate u_capture_gate.u_cell
set clock_leaf_layer M3
set clock_buffers [lmap size {4f 6f 8 10 12f 16f 24} {format BUFx%s_ASAP7_75t_L $size}]
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffer_distance 150
set side_delay_buffer BUFx4f_ASAP7_75t_L
set side_delay_step 25
set gate_distance 5
set gate_sizes {1 2 3 4 5}
set gate_presize_slew 80
set gate_max_slew 40

# Timing repair, in ps. The hold margin covers the difference between the
# estimates and extracted wires. The weakest cells, the scan flops and the
# clock gates stay out of the repairs, and the delay cells are let in for
# hold alone.
set setup_margin 5
set hold_margin 10
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set hold_cells {HB*xp67_ASAP7_75t_*}

# Global route. Detailed routing starts only with no overflow and with slack
# at least this far below 0 ps.
set route_least_setup -30
set route_least_hold -5

# At global route, the slew limits keep a share (percent) in hand for what
# the detailed routes add. The use of the tracks is measured in the outer
# band, this deep (um) from the die edge.
set route_slew_margin 15
set outer_band_depth 27

# ECO on the routed layout. The slew limits keep a share (percent) in hand,
# hold keeps a margin (ps) for flat timing across the top, and the router
# may take several passes. At 8 ps, hold read 8.2 ps before the clock
# buffers' upsizing and its route, and -2.0 ps after.
set eco_slew_margin 10
set eco_hold_margin 15
set eco_route_passes 3

# Fill
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

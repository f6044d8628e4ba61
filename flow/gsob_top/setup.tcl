# Top settings

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set design gsob_top
set slice_master gsob_slice
set macro_lefs [list $::env(FLOW_SLICE_LEF)]

# Slice timing views. Up to placement one view serves every corner. From the
# clock tree on, each corner reads the routed slice's own view, given as
# corner and file pairs.
if {[info exists ::env(FLOW_SLICE_CORNER_LIBS)]} {
  set slice_corner_libs $::env(FLOW_SLICE_CORNER_LIBS)
  set macro_libs {}
} else {
  set slice_corner_libs {}
  set macro_libs [list $::env(FLOW_SLICE_LIB)]
}

# Read the kit, the slice's view of each corner and the database of an
# earlier stage
proc top_read_stage {stage corners} {
  global build_dir design slice_corner_libs
  flow_read_kit $corners
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    read_liberty {*}$options [dict get $slice_corner_libs $corner]
  }
  flow_step "reading $build_dir/$stage/$design.odb"
  read_db $build_dir/$stage/$design.odb
}

# Floorplan
set site_step 0.432
set row_height 0.27
set core_margin_x 1.08
set outer_gap 2.16
# Rows start this far inside the north and south die edges, so that the
# strip between the die edge and the slices holds four rows for the port
# buffers of the core pins, outside the slices' halo
set core_margin_y 0.27
set centre_channel 11.88
set slice_channel 11.664
set column_min 21.6
set column_density 0.5
set column_logic_factor 2.5

# The edge units are packed into a 60 um span of their column, which makes the
# east column about 80 um wide. At 90 um it was 53 um wide, its logic spilled
# into the mouth of the centre channel, and global routing overflowed there.
set column_span 60
# No cell stands in the last 5.4 um of the centre channel before the east
# column, where the channel's rows turn into the column
set mouth_keepout 5.4
set macro_halo_x 0.54
# Rows stop this far short of a slice's north and south edges. The row cut
# keeps the strip's rows between the die edge and a slice at this halo, and
# removed all of them at 1.08 um.
set macro_halo_y 0.81
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 0

# Units placed by data flow: name patterns. The wave status goes east with
# the order queue and the scout, which read it every cycle. The release
# registers of the order and output ports and of the AXI ports stand in the
# columns beside their pins; those of the core ports are free to stand by
# their pins along the slices.
set east_units {*order_queue* *wave_status* *scout* *drain_select* *vertex_offset* *out_stage* *out_port_release*}
set west_units {*axi_regs* *clock_reset* *axi_port_release*}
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
# M8 and M9 stand at half the pitch of the first grid, which took the drop
# at the slices' supply pins from 2.17% to 1.58% on VDD. Above M7 they cost
# no routing track.
set strap8_width 1.6
set strap8_spacing 1.6
set strap8_pitch 10.8
set strap8_offset 4.0
set strap9_width 1.6
set strap9_spacing 1.6
set strap9_pitch 10.8
set strap9_offset 4.0
set via67_cut_pitch {0.34 0.08}
set via89_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing. The detailed router keeps its wires off M1, as in the slice: its
# M1 jogs across the cells' pins broke V0.M1.AUX.3 over their V0.
set min_layer M2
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
set scan_lockup_master DLLx1_ASAP7_75t_R

# Placement
set place_density 0.60

# Spare cells: the number of groups and the regions that they are shared
# among, by query. The west column's groups stand among the AXI registers
# and reset synchronizers that are placed there. The scout keeps no names, so
# its group stands in the logic in front of the drain select's registers,
# which take its result.
set spare_groups 26
set spare_regions {
  axi_regs west_registers {*u_axi_regs.*}
  reset_sync west_registers {*u_clock_reset.*reset_sync*}
  order_queue registers {*u_order_queue.*}
  wave_status registers {*u_wave_status.*}
  scout fanin {{*u_drain_select.*} 6}
  drain_select registers {*u_drain_select.*}
  vertex_offset registers {*u_vertex_offset.*}
  out_stage registers {*u_out_stage.*}
  merge0 registers {*u_merge0.*}
  merge1 registers {*u_merge1.*}
  merge2 registers {*u_merge2.*}
  merge3 registers {*u_merge3.*}
}
# The west column's synchronizers serve both domains, and the core's reset
# registers have no other spare flop on the free-running clock nearby
set spare_second_clocks {reset_sync clk}

# Clock trunk. It runs along the middle of the centre channel from a buffer
# beside the clock pin to the middle of the four column taps, which lies west
# of the die's middle because the east column is the wider one, and then
# splits twice. Its buffers stand at most the step (um) apart, and its wires
# are the narrowest wide ones that the width tables of M6 and M7 allow, so
# that the 50 ps clock slew limit holds with room at the slow corner. SLVT
# buffers keep its insertion delay near 250 ps, because the slices' own trees
# take about as much again of the 600 ps limit. At each split every branch
# has a buffer of its own, side by side with the other branch's, so that no
# trunk buffer drives more than one run of wire. The split buffers are of a
# size whose input takes half the load of a repeater's, so that a pair loads
# the run in front of it like a single repeater: a run of 108 um then ends at
# about 47 ps, against 52 to 55 ps with a repeater's size at both.
set clock_port clk
set axi_clock_port s_axi_aclk
set trunk_prefix clk_trunk
set trunk_master BUFx16f_ASAP7_75t_SL
set trunk_split_master BUFx12_ASAP7_75t_SL
# A step of 85 um put three repeaters on the 338 um from the entry to the
# root. Each stage there took about 34 ps at SS, almost all of it in the
# buffer, since the wide wire adds little delay. At 115 um the run takes two
# repeaters, which saves a stage of the late insertion delay.
set trunk_step 115
set trunk_entry_x 12
set trunk_rule clock_trunk
# The instantiated clock gates where the trunk ends, beside the slices' clock
# pins
set trunk_gate_pattern u_clock_reset.*
set trunk_rule_width 0.16
set trunk_rule_spacing 0.072

# The AXI clock runs beside the trunk, this far (um) below it, to a tap at
# each column that holds some of its registers
set axi_trunk_prefix s_axi_aclk_trunk
set axi_trunk_offset 3

# Branches. Each column tap drives its two slices' clock pins and a buffer
# for the roots of the local trees: the stretch of centre channel of its
# column and, at the ends, the west and east columns. A clock gate whose
# registers lie in several of these groups gets a copy in each, so that no
# gated branch crosses the die. Delay buffers even out the registers behind
# each root, and those in front of each root bring its registers to the
# slices' mean arrival. A delay buffer drives only the next one or a root's
# input, so it is the smallest buffer of even rise and fall: BUFx2 delays as
# much as BUFx4f there (about 24 ps at SS) for half its input capacitance and
# internal energy, and these buffers run at idle on the free-running clock.
set branch_master BUFx12f_ASAP7_75t_L
set column_buffer_offset 20
set delay_master BUFx2_ASAP7_75t_L
set delay_step 20
# Delay buffers in front of a clock gate stand this far (um) to either side
# of it, so that each of their nets runs several microns on the trunk layers
# and keeps its share there. At 3 um, while each early group of the east
# column's local tree still had a delay of its own (several hundred buffers
# at the centre channel's east mouth), the detailed route left violations; side by side, their nets of 0.1 to
# 1.2 um kept 0 to 88%. With the branches delayed as a whole, 4 um routed
# clean and kept 92%.
set gate_feed_spacing 4
set level_rounds 2
set chain_rounds 3
# Each buffer of a spread chain in front of a gate reads this much (ps) later
# once routed than the clock stage estimates, from its 8 um of wide wire and
# the via stacks down to its pins
set chain_routed_excess 3

# The top's registers aim this much (ps) after the slices' own, because the
# core ports' hold into the slices, which no cell of the top can mend, counts
# from the top's mean arrival
set slice_clock_margin 20

# Local trees, built as in the slice
set clock_leaf_layer M3
set clock_max_slew 40
set clock_buffers [lmap size {4f 6f 8 10 12f 16f} {format BUFx%s_ASAP7_75t_L $size}]
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffer_distance 150
set gate_distance 5
set gate_tree_loads 16
set gate_tree_span 30
set gate_sizes {1 2 3 4 5}

# Timing repair, in ps
set setup_margin 5
set hold_margin 10

# Global route. Detailed routing starts only with no overflow and with slack
# at least this far below 0 ps. The estimates on global routes take the wide
# trunk wires for plain ones and read the whole clock 50 to 90 ps late at the
# slow corner, against extraction after detailed routing, so the setup bound
# is wider than the slice's. Slew limits keep this share (percent) in hand at
# global route, for what the detailed routes add.
set route_least_setup -100
set route_least_hold -5
set route_slew_margin 15

# Detailed route. The repair on extracted routes aims at this hold slack
# (ps), which covers the fill that follows.
set routed_hold_margin 5

# Fill. Plain fillers only, because decap cells carry metal that can break
# the spacing to the routed wires.
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

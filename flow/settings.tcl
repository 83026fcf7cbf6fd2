# Physical design settings

# Outline
set core_margin 20.0

# Macro stack
set stats_channel 50.0
set lane_channel 80.0
set lane_pair_gap 20.0
set lane_column_west 120.0
set stats_gap 80.0
set macro_halo 10.0

# Macro instances by module
set lane_buffer_pattern {^u_lane_buffer([0-3])/u_ram$}
set stats_ram_pattern {^u_stats_ram([0-3])/u_ram$}

# Tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Signal layers
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# Scan
set lane_chain_count 4
set core_chain_count 8

# Spare cell groups for metal-only fixes
# Every spare cell and net carries the prefix, so that later stages and a fix find them by name.
# A group holds the gates that this logic's fixes use most, one scan flop with reset like the
# design's own, and tie cells for every input at no more than the fanout limit of 8 each.
set spare_prefix spare_
set spare_gates {
  inv inv_2 2
  nand2 nand2_1 2
  nor2 nor2_1 2
  a21oi a21oi_1 1
  o21ai o21ai_1 1
  mux2 mux2_1 1
  xor2 xor2_1 1
  xnor2 xnor2_1 1
}
set spare_flop sdfrbpq_1
set spare_tie tielo
set spare_tie_fanout 8
# Groups per tile of the trial placement: one where a domain has registers, two in core tiles at
# 1.5 times the median register count
set spare_pitch 200.0
set spare_core_registers 5
set spare_lane_registers 8
set spare_dense_factor 1.5
# Keep-outs: SRAM pin access beyond the halo, the core edges with the ports, the core_clk trunk,
# and the TopMetal1 straps, whose via stacks reach down to Metal1
set spare_pin_clearance 30.0
set spare_edge_clearance 20.0
set spare_trunk_clearance 20.0
set spare_strap_clearance 1.0
set spare_group_spacing 20.0
set spare_search_radius 300.0
# Largest distance from a register to the nearest group of its clock domain
set spare_distance_bound 350.0

# Placement
set place_density 0.60
set timing_driven_placement 1

# Synchronizer first stages, each stitched straight into its second stage
set synchronizer_first_stages {*/sync_stage1* */release_stage1*}

# Placement repair
set placement_setup_margin 0.2

# Slew and capacitance margins, in percent of the limits
# Extraction after routing read slews up to 15% above the routed estimate, at SRAM inputs
# (limit 0.6 ns) and on wide nets, so the repairs aim below the limits.
set slew_margin 20
set cap_margin 20

# Clock trees
# The trunk and the trees' upper levels run on the low-resistance Metal4 and Metal5. The global
# router keeps the short leaf nets on the signal layers.
set clock_layer_bottom Metal4
set clock_layer_top Metal5
# The tree builder takes a net driven by one of its own buffer masters as already built, so
# the trunk uses a master that the tree builder does not.
set trunk_buffer sg13g2_buf_16
set trunk_spacing 400.0
# The tree builder also uses the root master for the buffers that it forces at the bottom of
# an H-tree, which in the lane trees drive four or five registers each, so the root is a buf_4.
set clock_root_buffer sg13g2_buf_4
set clock_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_size 8
set clock_cluster_diameter 100
# The builder counts this distance in whole wire units of 18.9 um. At 9 and 10 units (175 and
# 200 um) a lane tree lost a buffer level and its root drove 16 or 32 loads.
set clock_buffer_distance 150

# Repair after the clock tree
# SRAM inputs are repaired against a hold uncertainty of 0.15 ns at their clock pins, the
# constraints' 0.05 ns and 0.1 ns more. Their hold times reach 0.35 ns at the fast corner, and
# with the common margin alone sign-off's minimum RC left 0.2 ps at one of them.
set hold_margin 0.1
set sram_hold_uncertainty 0.15
set tree_setup_margin 0.1

# Global routing capacity held back per layer
# Metal2 carries the cells' pin access and Metal3 the short links, so holding them back
# spreads longer routes upward and shortens detailed routing.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

# Antenna repair and fill
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Change stage on the routed database
# It times as sign-off does (slow corner on maximum RC, fast on minimum RC, clock pin slew at the
# typical corner on nominal RC) and changes the database when a figure is short of these
# targets, in ns. Sign-off's clock pin slew limit is 0.150 ns.
set eco_setup_margin 0.03
set eco_hold_margin 0.02
set eco_clock_slew_target 0.140
# Next larger master for a clock buffer whose pins see too much slew
set clock_buffer_upsizes {
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16
}

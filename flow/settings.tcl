# Physical design settings

# Outline
set starting_utilization 0.53
set aspect_ratio 1.5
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

# Placement
set place_density 0.60
set timing_driven_placement 1

# Synchronizer first stages, each stitched straight into its second stage
set synchronizer_first_stages {*/sync_stage1* */release_stage1*}

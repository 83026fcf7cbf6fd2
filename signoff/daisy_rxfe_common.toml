# daisy-rxfe: the sign-off settings that both speed grades share, on the one layout
# Included by signoff/daisy_rxfe.toml (120 MHz) and signoff/daisy_rxfe_135.toml (135 MHz).
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# Lane crossings: the Gray write pointers and the lane-control handshake
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_frontend.write_pointer_gray", "g_lane[*].u_lane_control.request", "g_lane[*].u_lane_frontend.control_acknowledge"]
reason = "Gray write pointer, lane to core, and the four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_control.request_arm", "g_lane[*].u_lane_control.request_marker_position", "g_lane[*].u_lane_control.request_check_enable"]
to = ["g_lane[*].u_lane_frontend.arm", "g_lane[*].u_lane_frontend.marker_position", "g_lane[*].u_lane_frontend.check_enable"]
reason = "lane-control fields are held while the request is high, and the lane takes them only after the request has passed its synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "lane_rst_n*"]
modes = ["func"]
reason = "every reset enters each domain through reset_sync, asserted asynchronously and released through two flops"

# Committed views and feed points, each equal to the one that the Makefile builds
[[rebuilt]]
committed = "views/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/pin_order_*.txt"
built = "$flow/views/pin_order_*.txt"

# Hand-off SDC of both grades: daisy_rxfe_MODE_CORNER.sdc at 120 MHz, daisy_rxfe_135_MODE_CORNER.sdc at 135 MHz
[[rebuilt]]
committed = "views/daisy_rxfe_*_*.sdc"
built = "$flow/views/daisy_rxfe_*_*.sdc"

[[rebuilt]]
committed = "views/daisy_rxfe_spares.txt"
built = "$flow/views/daisy_rxfe_spares.txt"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$flow/power_sources.toml"

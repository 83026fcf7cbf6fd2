include = ["signoff/daisy_rxfe.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
release = "build/eco"

# The released design is the metal-only change on the base layers of release 1.3, and its
# netlist is compared with the fixed RTL as synthesized
[files]
synth = "$release/synth.v"
odb = "$release/final.odb"
gds = "$release/final.gds"

# The frozen check holds the wires of the layers that it lists, so it lists the grid's TopVia1 and
# TopMetal1; the base layers are held as cells, and Metal1 to Metal5 and Via1 to Via4 may change.
[frozen]
start = "$flow/final.odb"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.4 fixes LP-7 and LP-11 with spare cells of the base, connected in Metal1 to Metal5 and their vias"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in func: the shift budget's share of the period, so the ports keep a bound
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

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
built = "$release/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$release/views/*.lib"

[[rebuilt]]
committed = "views/pin_order_*.txt"
built = "$release/views/pin_order_*.txt"

[[rebuilt]]
committed = "views/daisy_rxfe_*_*.sdc"
built = "$release/views/daisy_rxfe_*_*.sdc"

[[rebuilt]]
committed = "views/daisy_rxfe_spares.txt"
built = "$release/views/daisy_rxfe_spares.txt"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$release/power_sources.toml"

# Release 1.1: sustained-workload power 12% below release 1.0's 65.8 mW
[[goal]]
figure = "power_mw"
max = 58.0

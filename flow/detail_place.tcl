# Placement repair and detailed placement

source flow/load.tcl
load_stage global_place
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Free the test controls while repairing
# Under case analysis the resizer leaves their nets alone, and scan_en reaches every flop.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Hold the test controls again, as the functional constraints do
set_case_analysis 0 $test_controls

# Legalize, so that timing repair sees the cells where they stay
detailed_placement

# Repair setup at the slow corner with the constraints' derates
# The margin covers the clock tree's skew, which is ideal here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin -repair_tns 100 -verbose

# Legalize the resized and added cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check that every cell reaches the grid through its row
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner in functional mode
estimate_parasitics -placement
write_timing_report place

save_stage detail_place

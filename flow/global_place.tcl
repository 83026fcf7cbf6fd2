# Global placement

source flow/load.tcl
load_stage spares

# Routing layers for the placer's congestion estimate
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Place the cells
set options [list -density $place_density -routability_driven]
if {$timing_driven_placement} {
  lappend options -timing_driven
}
global_placement {*}$options

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Check that the stitched design has a constraint at every endpoint
check_constraints

save_stage global_place

# Detailed routing

source flow/load.tcl
load_stage global_route
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
  -clock $clock_layer_bottom-$clock_layer_top

# Route along the global routes, within the signal layers set above
set drc_report $report_dir/route_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# Repair antennas and route again, a few rounds at most
# The fill is taken out for the diodes and put back, and the router reconnects what changed.
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  puts "antenna repair round $round"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  refix_spares
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/antennas.txt

# Count what the router left
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "router violations: $markers"
report_design_area

save_stage detail_route

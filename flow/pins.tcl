# Pin placement

source flow/load.tcl
load_stage macros
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Die and macro landmarks
set die [$block getDieArea]
set die_x0 [to_microns [$die xMin]]
set die_y0 [to_microns [$die yMin]]
set die_x1 [to_microns [$die xMax]]
set die_y1 [to_microns [$die yMax]]
set stats_rams [find_macros $stats_ram_pattern]

proc gap_centre_x {west east} {
  set west_edge [to_microns [[$west getBBox] xMax]]
  set east_edge [to_microns [[$east getBBox] xMin]]
  return [expr {($west_edge + $east_edge) / 2.0}]
}

# Pin shapes of the smallest legal size
proc pin_size {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set width [to_microns [$layer getWidth]]
  set length [expr {max(1.0, [$layer getArea] / $width)}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list $length $width]
  }
  return [list $width $length]
}

# Place a row of pins along one edge, centred on a point
# West and east rows run north to south, north and south rows west to east. An empty name
# leaves its slot free. Slots alternate between the layers given.
proc place_row {names edge centre pitch layers} {
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index -1
  foreach name $names {
    incr index
    if {$name eq ""} {
      continue
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list $::die_x0 [expr {2.0 * $centre - $offset}]] }
      east  { set location [list $::die_x1 [expr {2.0 * $centre - $offset}]] }
      north { set location [list $offset $::die_y1] }
      south { set location [list $offset $::die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [pin_size $layer] -force_to_die_boundary
  }
  puts [format "%-5s %3d slots centred at %8.2f um" $edge $count $centre]
}

proc bus {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Lanes on the west edge in PHY order, each centred on its quarter of the west strip
# The lane clock sits between the halves of its data bus.
set core [$block getCoreArea]
set core_y0 [to_microns [$core yMin]]
set core_y1 [to_microns [$core yMax]]
set quarter [expr {($core_y1 - $core_y0) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat [bus lane_data$lane 9 5] lane_clk$lane [bus lane_data$lane 4 0] \
    lane_rst_n$lane scan_in$lane scan_out$lane]
  set centre [expr {$core_y1 - ($lane + 0.5) * $quarter}]
  place_row $names west $centre 2.52 [list [lindex $pin_layers_horizontal 0]]
}

# Output stream on the east edge, centred on the core's centre line
set names [concat out_tvalid [bus out_tuser 1 0] [bus out_tkeep 7 0] [bus out_tdata 63 0]]
place_row $names east [expr {($core_y0 + $core_y1) / 2.0}] 4.2 \
  [list [lindex $pin_layers_horizontal 0]]

# Control ring on the north gap, inputs to the west
set north_gap [gap_centre_x [dict get $stats_rams 0] [dict get $stats_rams 1]]
set names [concat [bus ctrl_in_tdata 31 0] ctrl_in_tvalid ctrl_in_tlast ctrl_in_tready \
  ctrl_out_tready ctrl_out_tlast ctrl_out_tvalid [bus ctrl_out_tdata 0 31]]
place_row $names north $north_gap 0.72 $pin_layers_vertical

# Core clock, reset and core scan ports on the south gap
# core_clk takes the centre slot on Metal4, with the slot on each side left free.
set south_gap [gap_centre_x [dict get $stats_rams 2] [dict get $stats_rams 3]]
set names {}
for {set chain 4} {$chain < 12} {incr chain} {
  lappend names scan_in$chain
}
lappend names rst_n scan_en "" core_clk "" test_mode
for {set chain 4} {$chain < 12} {incr chain} {
  lappend names scan_out$chain
}
lappend names ""
place_row $names south $south_gap 1.92 $pin_layers_vertical

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# Write the pin order for the neighbours
write_pin_placement $report_dir/pins.txt

save_stage pins

# Shapes for the layout picture

source flow/load.tcl
read_db $build_dir/detail_place.odb
set block [ord::get_db_block]

# Unit of each cell along the data flow
set units {
  spares    {spare_*}
  lanes     {g_lane*}
  deskew    {u_deskew/*}
  buffers   {u_lane_buffer*}
  correction {u_correction/*}
  estimator {u_estimator/* u_stats_ram*}
  timing    {u_timing_recovery/*}
  ring      {u_ctrl_ring/* u_regs/*}
  output    {u_out_packer/*}
}

proc unit_of {name} {
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return other
}

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# Write outline, macros, blockages, pins and cells
set shapes [open $build_dir/picture_shapes.txt w]
puts $shapes [box_line die [$block getDieArea]]
puts $shapes [box_line core [$block getCoreArea]]
foreach blockage [$block getBlockages] {
  puts $shapes [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $shapes [box_line pin [$pin getBBox]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $shapes [box_line macro [$inst getBBox]]
  } else {
    puts $shapes [box_line [unit_of [string map {\\ ""} [$inst getName]]] [$inst getBBox]]
  }
}
close $shapes
puts "wrote $build_dir/picture_shapes.txt"

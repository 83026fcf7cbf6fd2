# Far pointer capture flop

# Move lane 2's first synchronizer stage of bit 4 to the core's north-east corner, far from its
# source in the lane, so that this bit arrives late
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_deskew/u_reader2/u_pointer_sync/sync_stage1\[4\]*} $name]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no capture flop for lane 2 bit 4"
}
set core [$block getCoreArea]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$core xMax] - [[$moved getMaster] getWidth]}] [expr {[$core yMax] - [[$moved getMaster] getHeight]}]
puts "moved [$moved getName] to the core's north-east corner"

# One spare gate moved by a site

set inst [$block findInst spare_0_nand2_0]
if {$inst eq "NULL"} {
  error "no spare_0_nand2_0 to move"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$inst setPlacementStatus FIRM
puts "moved spare_0_nand2_0 by one site"

# One spare inverter taken off its tie by a fix that does not list it

set inst [$block findInst spare_0_inv_0]
if {$inst eq "NULL"} {
  error "no spare_0_inv_0 to connect"
}
set input [$inst findITerm A]
[$input getNet] setDoNotTouch 0
$inst setDoNotTouch 0
$input disconnect
$input connect [[[$block findInst spare_0_flop] findITerm CLK] getNet]
$inst setDoNotTouch 1
puts "connected spare_0_inv_0/A to the clock net of spare_0_flop"

# Flipped stats macro

# Turn the north-east stats macro's pins away from the band
set flipped [[ord::get_db_block] findInst u_stats_ram1/u_ram]
$flipped setPlacementStatus PLACED
$flipped setOrient MX

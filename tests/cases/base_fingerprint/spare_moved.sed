# Move one spare flop of the base by one site to the east
s/^\( *- spare_21_flop sg13g2_sdfrbpq_1 + FIXED ( \)567360 525420 )/\1567840 525420 )/

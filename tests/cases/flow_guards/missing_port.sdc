# Constraint on a port that the block does not have

set_input_delay -clock core_clk -max 1.0 [get_ports no_such_port]

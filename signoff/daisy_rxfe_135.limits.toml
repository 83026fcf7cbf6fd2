# daisy-rxfe, speed grade of 135 MHz: the specification's limits for the same block and outline
kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling at twice the estimate of 32,000 instances
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# bound on every crossing, from the Gray-bus limit of 4.0 ns source to synchronizer
max_delay_ns = 4.0

# functional mode: every root at 135 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.25]

# scan shift: every root at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# lanes, west edge: data changes 0.6 to 3.3 ns after its lane clock edge at the pins
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.6, 3.3]
against = "pin"
driver = "sg13g2_buf_4"

# output stream, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 20.0

# control ring, north edge
[[timing.port]]
name = ["ctrl_in_*", "ctrl_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# every other port in functional mode, clocks included
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: the sustained workload at 2.4 samples per symbol, 270 Msample/s
[[goal]]
figure = "bench_symbol_rate_mbaud"
min = 112.5

# the outline of the 120 MHz grade: 2,099.55 x 1,399.70 um
[[goal]]
figure = "die_area_um2"
max = 2940000

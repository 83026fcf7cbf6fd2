# daisy-rxfe at the 120 MHz speed grade (8.333 ns), on the layout closed at 135 MHz
include = ["signoff/daisy_rxfe.limits.toml", "signoff/daisy_rxfe_common.toml", "signoff/power_sources.toml"]
design = "design.json"

# Both modes read the committed constraints with the grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in func: the shift budget's share of the period (0.4 x 8.333 ns), so the ports keep a bound
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

# Release 1.1: sustained-workload power 12% below release 1.0's 65.8 mW
[[goal]]
figure = "power_mw"
max = 58.0

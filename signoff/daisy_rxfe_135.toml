# daisy-rxfe at the 135 MHz speed grade (7.407 ns): the layout is closed at this grade
include = ["signoff/daisy_rxfe_135.limits.toml", "signoff/daisy_rxfe_common.toml", "signoff/power_sources.toml"]
design = "design_135.json"

# Both modes read the committed constraints with the grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE_PERIOD_NS = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in func: the shift budget's share of the period (0.4 x 7.407 ns), so the ports keep a bound
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.963]
output_ns = [0.0, 2.963]

# The 120 MHz goal of 58.0 mW scaled by 135/120, the same energy per sample
[[goal]]
figure = "power_mw"
max = 65.25

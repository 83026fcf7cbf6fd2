# Clock report case: no derates

# Take the on-chip variation derates out, which the clock report must fail
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# daisy-rxfe functional mode

source /opt/signoff/sdc.tcl
# Period of the speed grade: 8.333 ns at 120 MHz or 7.407 ns at 135 MHz. Sign-off's modes set
# GRADE_PERIOD_NS as a variable, the flow and the own checks through the environment. Reading
# the file without a grade stops, so that no grade is taken by default.
if {[info exists ::GRADE_PERIOD_NS]} {
  set period $::GRADE_PERIOD_NS
} elseif {[info exists ::env(GRADE_PERIOD_NS)]} {
  set period $::env(GRADE_PERIOD_NS)
} else {
  error "constraints/func.sdc: no speed grade, set GRADE_PERIOD_NS to 8.333 or 7.407"
}
if {$period ne "8.333" && $period ne "7.407"} {
  error "constraints/func.sdc: GRADE_PERIOD_NS is $period, not a grade's period of 8.333 or 7.407 ns"
}
set lanes {0 1 2 3}

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name lane_clk$lane -period $period [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold the test controls, which are static in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Lane inputs, against their own lane clock at the pin
# No reference pin, so the lane tree's insertion delay counts against hold.
foreach lane $lanes {
  set_input_delay -clock lane_clk$lane -min 0.6 [get_ports "lane_data$lane\[*\]"]
  set_input_delay -clock lane_clk$lane -max 3.3 [get_ports "lane_data$lane\[*\]"]
}

# Control ring and output stream, against the mean clock arrival at the port registers
set core_outside [at_mean_arrival core_clk]
set ring_inputs [get_ports {ctrl_in_tdata[*] ctrl_in_tvalid ctrl_in_tlast ctrl_out_tready}]
set ring_outputs [get_ports {ctrl_out_tdata[*] ctrl_out_tvalid ctrl_out_tlast ctrl_in_tready}]
set stream_outputs [get_ports {out_tdata[*] out_tkeep[*] out_tuser[*] out_tvalid}]
set_input_delay {*}$core_outside -min 0.0 $ring_inputs
set_input_delay {*}$core_outside -max 4.5 $ring_inputs
set_output_delay {*}$core_outside -min 0.0 $ring_outputs
set_output_delay {*}$core_outside -max 4.5 $ring_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_output_delay {*}$core_outside -max 3.8 $stream_outputs

# Scan ports, against the mean arrival of each chain's clock
# They carry data only while shifting, and the specification gives them no functional budget.
# They take the scan shift budget's share of the period (16 ns of 40 ns), so that every port is
# still constrained here.
set scan_share [expr {0.4 * $period}]
foreach lane $lanes {
  set lane_outside [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$lane_outside -min 0.0 [get_ports scan_in$lane]
  set_input_delay {*}$lane_outside -max $scan_share [get_ports scan_in$lane]
  set_output_delay {*}$lane_outside -min 0.0 [get_ports scan_out$lane]
  set_output_delay {*}$lane_outside -max $scan_share [get_ports scan_out$lane]
}
set core_scan_inputs [get_ports {scan_in4 scan_in5 scan_in6 scan_in7 scan_in8 scan_in9 scan_in10 scan_in11}]
set core_scan_outputs [get_ports {scan_out4 scan_out5 scan_out6 scan_out7 scan_out8 scan_out9 scan_out10 scan_out11}]
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$core_outside -max $scan_share $core_scan_inputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$core_outside -max $scan_share $core_scan_outputs

# Statistics SRAM read data, core clock
set stats_rams [get_cells -hierarchical {u_stats_ram*/u_ram}]
set stats_registers [get_cells -hierarchical {u_stats_ram*/g_slice*.slice_data*}]

# Give the SRAM output two cycles into the register at its pins. The register loads on the
# second edge after the SRAM's, and stats_ram asserts in every simulation that no read follows
# another in the next cycle, so the output has not changed since the first edge.
set_multicycle_path -setup 2 -from $stats_rams -to $stats_registers
set_multicycle_path -hold 1 -from $stats_rams -to $stats_registers

# Reset synchronizers
set core_reset_sync [get_pins -hierarchical {u_core_reset/release_stage*/RESET_B}]

# Bound the core reset's assertion and drop its removal check: the reset asserts
# asynchronously and releases through the two flops, so only the assertion crosses.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

foreach lane $lanes {
  set lane_reset_sync [get_pins -hierarchical "g_lane*$lane*.u_lane_reset*/release_stage*/RESET_B"]

  # Bound each lane reset's assertion into its lane and core synchronizers, as for the core.
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports lane_rst_n$lane] -to $lane_reset_sync
  set_false_path -hold -from [get_ports lane_rst_n$lane] -to $lane_reset_sync
}

# Lane crossings
# Each lane clock is asynchronous to the core clock and to the other lanes.
foreach lane $lanes {
  set frontend "g_lane*$lane*.u_lane_frontend"
  set control "g_lane*$lane*.u_lane_control"

  # Gray write pointer, lane to core
  set pointer_source [get_cells -hierarchical "$frontend/write_pointer_gray*"]
  set pointer_capture [get_pins -hierarchical "u_deskew/u_reader$lane/u_pointer_sync/sync_stage1*/D"]

  # Bound the pointer to 4.0 ns whatever the clock latencies, so that its bits change within one
  # core cycle of each other at the first stage and the core reads the old or the new pointer.
  # The clocks are unrelated, so there is no hold check.
  set_max_delay 4.0 -ignore_clock_latency -from $pointer_source -to $pointer_capture
  set_false_path -hold -from $pointer_source -to $pointer_capture

  # Lane-control request, core to lane
  set request_source [get_cells -hierarchical "$control/request\$*"]
  set request_capture [get_pins -hierarchical "$frontend/u_request_sync/sync_stage1*/D"]

  # Bound the request like the pointer; it is a single bit into a two-flop synchronizer.
  set_max_delay 4.0 -ignore_clock_latency -from $request_source -to $request_capture
  set_false_path -hold -from $request_source -to $request_capture

  # Lane-control fields, core to lane
  set field_source [get_cells -hierarchical "$control/request_*"]
  set field_capture [get_pins -hierarchical [list "$frontend/arm\$*/D" \
    "$frontend/marker_position*/D" "$frontend/check_enable\$*/D"]]

  # Bound the fields like the request. They are held while the request is high, and the lane
  # takes them only once the request has passed its synchronizer, two lane cycles after the
  # fields arrived within 4.0 ns.
  set_max_delay 4.0 -ignore_clock_latency -from $field_source -to $field_capture
  set_false_path -hold -from $field_source -to $field_capture

  # Lane-control acknowledge, lane to core
  set acknowledge_source [get_cells -hierarchical "$frontend/control_acknowledge*"]
  set acknowledge_capture [get_pins -hierarchical "$control/u_acknowledge_sync/sync_stage1*/D"]

  # Bound the acknowledge like the request.
  set_max_delay 4.0 -ignore_clock_latency -from $acknowledge_source -to $acknowledge_capture
  set_false_path -hold -from $acknowledge_source -to $acknowledge_capture
}

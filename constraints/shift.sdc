# daisy-rxfe scan shift mode

source /opt/signoff/sdc.tcl
set period 40.0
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

# Hold the tester's controls: shift selected, resets bypassed and inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
foreach lane $lanes {
  set_case_analysis 1 [get_ports lane_rst_n$lane]
}

# Lane ports, against the mean arrival of their own lane clock
foreach lane $lanes {
  set lane_outside [at_mean_arrival lane_clk$lane]
  set lane_inputs [get_ports "lane_data$lane\[*\] scan_in$lane"]
  set_input_delay {*}$lane_outside -min 0.0 $lane_inputs
  set_input_delay {*}$lane_outside -max 16.0 $lane_inputs
  set_output_delay {*}$lane_outside -min 0.0 [get_ports scan_out$lane]
  set_output_delay {*}$lane_outside -max 16.0 [get_ports scan_out$lane]
}

# Core ports, against the mean arrival of the core clock
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {ctrl_in_tdata[*] ctrl_in_tvalid ctrl_in_tlast ctrl_out_tready
  scan_in4 scan_in5 scan_in6 scan_in7 scan_in8 scan_in9 scan_in10 scan_in11}]
set core_outputs [get_ports {ctrl_out_tdata[*] ctrl_out_tvalid ctrl_out_tlast ctrl_in_tready
  out_tdata[*] out_tkeep[*] out_tuser[*] out_tvalid
  scan_out4 scan_out5 scan_out6 scan_out7 scan_out8 scan_out9 scan_out10 scan_out11}]
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs

# Lane crossings
# Data pins are timed in this mode too, so the functional crossings keep their bounds.
foreach lane $lanes {
  set frontend "g_lane*$lane*.u_lane_frontend"
  set control "g_lane*$lane*.u_lane_control"

  # Gray write pointer, lane to core
  set pointer_source [get_cells -hierarchical "$frontend/write_pointer_gray*"]
  set pointer_capture [get_pins -hierarchical "u_deskew/u_reader$lane/u_pointer_sync/sync_stage1*/D"]

  # Bound the pointer to 4.0 ns whatever the clock latencies, as in functional mode. The clocks
  # are unrelated, so there is no hold check.
  set_max_delay 4.0 -ignore_clock_latency -from $pointer_source -to $pointer_capture
  set_false_path -hold -from $pointer_source -to $pointer_capture

  # Lane-control request, core to lane
  set request_source [get_cells -hierarchical "$control/request\$*"]
  set request_capture [get_pins -hierarchical "$frontend/u_request_sync/sync_stage1*/D"]

  # Bound the request like the pointer.
  set_max_delay 4.0 -ignore_clock_latency -from $request_source -to $request_capture
  set_false_path -hold -from $request_source -to $request_capture

  # Lane-control fields, core to lane
  set field_source [get_cells -hierarchical "$control/request_*"]
  set field_capture [get_pins -hierarchical [list "$frontend/arm\$*/D" \
    "$frontend/marker_position*/D" "$frontend/check_enable\$*/D"]]

  # Bound the fields like the request; they are held while the request is high.
  set_max_delay 4.0 -ignore_clock_latency -from $field_source -to $field_capture
  set_false_path -hold -from $field_source -to $field_capture

  # Lane-control acknowledge, lane to core
  set acknowledge_source [get_cells -hierarchical "$frontend/control_acknowledge*"]
  set acknowledge_capture [get_pins -hierarchical "$control/u_acknowledge_sync/sync_stage1*/D"]

  # Bound the acknowledge like the request.
  set_max_delay 4.0 -ignore_clock_latency -from $acknowledge_source -to $acknowledge_capture
  set_false_path -hold -from $acknowledge_source -to $acknowledge_capture
}

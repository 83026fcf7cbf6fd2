# Global routing

source flow/load.tcl
set ::clock_tree_built 1
load_stage cts {slow fast}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
  -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -clock -layers [list $clock_layer_bottom $clock_layer_top]
set block [ord::get_db_block]

# Hold back capacity on the lower layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Time the routes
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# Widen the hold margin at the SRAM inputs
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical */u_ram] -filter "name =~ *CLK"]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

# Repair slew, capacitance and timing on the routed estimate, rerouting what changed
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup by sizing and pin swaps alone
# At 135 MHz its buffering strung chains of rebuffers on side paths and left congestion that
# the incremental route could not clear (GRT-0116), so buffers wait for the ECO stage.
repair_timing -setup -repair_tns 100 -skip_buffering -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair the slews of the hold buffers' nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_connect

# Route the whole design again if the incremental route stops on a wrapped edge usage
# The router's usage count can run below zero while it rips up repaired nets (GRT-0229 with a
# usage of 65535). A full route of the repaired design takes seconds.
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt} message]} {
  if {![string match *GRT-0229* $message]} {
    error $message
  }
  puts "incremental route stopped on $message, routing the whole design again"
  global_route -congestion_report_file $report_dir/congestion_repair.rpt -verbose
}

# Buffer SRAM pins on long nets or near the SRAM views' own limits
# Those limits are tight (0.6 ns and 64 fF). repair_design left long nets at SRAM pins, some
# driven by an o21ai_1 or a hold buffer, and sign-off read their slew and load up to twice the
# routed estimate, over the limits. So every pin with a net reaching more than 50 um from it,
# or above 60% of a limit, gets a buffer beside it, just out of the halo, for the long wire.
set sram_slew_limit 0.6
set sram_capacitance_limit 64e-15
set sram_limit_share 0.6
set sram_reach_limit [to_dbu 50.0]
set slow_scene [sta::find_scene slow]
set buffered 0
estimate_parasitics -global_routing
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match *CLK $pin_name]} {
      continue
    }

    # Measure how far the net reaches from the pin
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set reach 0
    foreach other [$net getITerms] {
      set box [$other getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
        + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      set reach [expr {max($reach, $distance)}]
    }

    # Judge inputs by their slew and outputs by their load, at the slow corner
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins $pin_name] slew_max]
      set crowded [expr {$slew > $sram_limit_share * $sram_slew_limit}]
    } else {
      set load [[sta::find_net [$net getName]] capacitance $slow_scene max]
      set crowded [expr {$load > $sram_limit_share * $sram_capacitance_limit}]
    }
    if {!$crowded && $reach <= $sram_reach_limit} {
      continue
    }

    # Place the buffer beside the pin, just beyond the halo on the pin side
    set south [expr {[$pin_box yMin] < $macro_middle}]
    set x [to_microns $pin_x]
    set y [to_microns [expr {$south ? [$pin_box yMin] : [$pin_box yMax]}]]
    set y [expr {$y + ($south ? -1 : 1) * ($macro_halo + 2.0)}]
    incr buffered
    if {[$iterm isInputSignal]} {
      insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name sram_input_$buffered -net_name sram_input_$buffered
    } else {
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name sram_output_$buffered -net_name sram_output_$buffered
    }
    puts [format "buffered %s, net reaching %.0f um" $pin_name [to_microns $reach]]
  }
}
puts "buffered $buffered SRAM pins"

# Buffer the drivers of slow long nets
# repair_design left a few long nets of weak gates alone, such as a nor2_1 driving 15 loads over
# 760 um at 2.1 ns, which sign-off read 1.35 times slower, at 2.8 ns against the cells' 2.5 ns.
# Each driver above 60% of that limit gets a strong buffer beside it for the whole net.
set cell_slew_limit 2.507
set slew_target [expr {0.6 * $cell_slew_limit}]
set weak 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[get_property $pin slew_max] <= $slew_target} {
    continue
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$driver getMaster] isBlock]} {
    continue
  }
  lassign [$driver getLocation] x y
  incr weak
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell sg13g2_buf_8 \
    -location [list [to_microns $x] [to_microns $y]] -buffer_name slew_buffer_$weak \
    -net_name slew_buffer_$weak
  puts "buffered [get_full_name $pin]"
}
puts "buffered $weak drivers over [format %.2f $slew_target] ns"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_buffers.rpt

# Repair antennas on the global routes
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
refix_spares
check_placement -verbose
global_connect

# Fill every gap before detailed routing, with plain fill cells only
# Decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
check_placement
global_connect
check_constraints

# Report timing at both corners on the routed estimate
estimate_parasitics -global_routing
write_timing_report global_route

save_stage global_route

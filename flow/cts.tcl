# Clock trees

source flow/load.tcl
load_stage detail_place {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
  -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -clock -layers [list $clock_layer_bottom $clock_layer_top]

# Centre of the core clock's sinks
set core_clock_net [[$block findBTerm core_clk] getNet]
set sink_count 0
set sum_x 0.0
set sum_y 0.0
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sink_count
  }
}
set centre_x [to_microns [expr {round($sum_x / $sink_count)}]]
set centre_y [to_microns [expr {round($sum_y / $sink_count)}]]
puts [format "core_clk: %d sinks, centre at %.1f %.1f um" $sink_count $centre_x $centre_y]

# Trunk path from the pin in the south gap, north to the centre's height, then to the centre
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set start_y [expr {[to_microns [[$block getCoreArea] yMin]] + 5.0}]
set rise [expr {$centre_y - $start_y}]
set run [expr {abs($centre_x - $pin_x)}]
set length [expr {$rise + $run}]
set segments [expr {int(ceil($length / $trunk_spacing))}]
puts [format "core_clk trunk: %.1f um in %d segments" $length $segments]

# Place a trunk buffer at each segment end, each taking over the loads of the one before
# Every buffer drives only the next, so the last one's net alone goes to the tree builder.
set trunk_net $core_clock_net
for {set index 0} {$index <= $segments} {incr index} {
  set distance [expr {$length * $index / $segments}]
  if {$distance <= $rise} {
    set x $pin_x
    set y [expr {$start_y + $distance}]
  } else {
    set x [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * ($distance - $rise)}]
    set y $centre_y
  }
  set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $trunk_buffer \
    -location [list $x $y] -buffer_name core_clk_trunk_$index -net_name core_clk_trunk_$index]
  set buffer [sta::sta_to_db_inst $buffer]
  set trunk_net [[$buffer findITerm X] getNet]
  puts [format "trunk buffer %s at %.1f %.1f um" [$buffer getName] $x $y]
}

# Tree roots: the trunk's end and each lane clock at its west pin
set tree_nets [list [$trunk_net getName]]
foreach lane {0 1 2 3} {
  lappend tree_nets [[[$block findBTerm lane_clk$lane] getNet] getName]
}

# Take the SRAM clock pins off the roots, each with the registers of its root
# The tree builder gives macros a shallow tree of their own, whose arrival was 1.3 ns ahead of
# the registers'. Hung on the register tree's leaves after it, they arrive with the registers.
set macro_clock_pins {}
foreach name $tree_nets {
  set net [$block findNet $name]
  set registers {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers [$iterm getInst]
    }
  }
  foreach iterm $macros {
    $iterm disconnect
    lappend macro_clock_pins [list $iterm $registers]
  }
}
puts "took [llength $macro_clock_pins] SRAM clock pins off the clock roots"

# Build the trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most.
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_enable -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
report_cts

# Hang each SRAM clock pin on the leaf net of the nearest register of its root that has room
# under the fanout limit
foreach entry $macro_clock_pins {
  lassign $entry iterm registers
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set by_distance {}
  foreach register $registers {
    lassign [$register getLocation] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $by_distance] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {[llength [$net getITerms]] - 1 < $clock_cluster_size} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $leaf
  puts "hung [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# Legalize the clock buffers and connect their supplies
detailed_placement
global_connect

# Time the built trees and give the port budgets their reference pins
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# Widen the hold margin at the SRAM inputs
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical */u_ram] -filter "name =~ *CLK"]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

# Repair setup, then hold at both corners
# Hold buffers go on the data paths only, the source-synchronous lane inputs included, so the
# lane trees keep their insertion delay.
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_constraints

# Report timing at both corners
estimate_parasitics -placement
write_timing_report cts 1

save_stage cts

# Clock trees

source flow/load.tcl
source flow/rebuffer.tcl
load_stage detail_place {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
  -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -clock -layers [list $clock_layer_bottom $clock_layer_top]

# Clock gates, by the Liberty clock pin that clocks no register
set gate_cells {}
foreach pin [get_lib_pins -quiet -filter "is_clock == 1 && is_register_clock == 0" */*/*] {
  set cell [get_property $pin lib_cell]
  if {![get_property $cell is_memory]} {
    lappend gate_cells [get_name $cell]
  }
}
set gate_cells [lsort -unique $gate_cells]
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_cells} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  dict set gated_nets $inst [$output getNet]
}
puts "[dict size $gated_nets] clock gates of $gate_cells"

# Free the spare flops while the trees are built
# The trunk and the tree builder move every sink onto a new net and stop on an untouchable one, so
# the spare flops are sinks like any register and are held again once they hang on their leaves.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# Centre of the core clock's sinks, counting each gate's registers in place of the gate
set core_clock_net [[$block findBTerm core_clk] getNet]
set sink_count 0
set sum_x 0.0
set sum_y 0.0
foreach iterm [$core_clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set sinks [list $iterm]
  if {[dict exists $gated_nets [$iterm getInst]]} {
    set sinks {}
    foreach load [[dict get $gated_nets [$iterm getInst]] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks $load
      }
    }
  }
  foreach sink $sinks {
    set box [$sink getBBox]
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

# Tree roots: the trunk's end, each lane clock at its west pin and each gate's output
# The tree builder builds below a gate only when its output net is listed.
set tree_nets [list [$trunk_net getName]]
foreach lane {0 1 2 3} {
  lappend tree_nets [[[$block findBTerm lane_clk$lane] getNet] getName]
}
set root_nets $tree_nets
dict for {gate net} $gated_nets {
  lappend tree_nets [$net getName]
}

# Take the SRAM clock pins off the roots, each with the registers of its root
# The tree builder gives macros a shallow tree of their own, whose arrival was 1.3 ns ahead of
# the registers'. Hung on the register tree's leaves after it, they arrive with the registers.
# Gates are no candidates, so each pin hangs on an ungated leaf of its own root.
set macro_clock_pins {}
foreach name $root_nets {
  set net [$block findNet $name]
  set registers {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {![dict exists $gated_nets [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  foreach iterm $macros {
    $iterm disconnect
    lappend macro_clock_pins [list $iterm $registers]
  }
}
puts "took [llength $macro_clock_pins] SRAM clock pins off the clock roots"

# Clock the trunk's end while the trees are built
# The tree builder balances the gated branches against the free ones by arrivals that it times
# from the clock's source. From the core_clk pin, ahead of the trunk, it finds none (CTS-0179),
# adds no delay, and the registers behind the gates' shallow tree arrive early. The constraints
# are read again once the trees stand.
create_clock -name core_clk -period [get_property [get_clocks core_clk] period] \
  [get_pins [$buffer getName]/X]
set_propagated_clock [get_clocks core_clk]

# Build the trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most. The
# net names go in as one plain string, since a Tcl list braces names that hold escaped brackets
# (g_lane\[0\]) and the tree builder then finds none of them.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_enable -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -dont_use_dummy_load -repair_clock_nets
report_cts
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "[llength $spare_flops] spare flops on the trees"

# Stop on a tree net over the fanout limit
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $clock_cluster_size} {
    error "[$net getName] drives $loads clock loads, over the fanout limit of $clock_cluster_size"
  }
}

# Hang each SRAM clock pin on the register leaf net of its root whose buffer is nearest and has
# room under the fanout limit
# The leaf buffer sets the length of the new wire, and the nearest ungated register can sit on a
# wide leaf when the registers next to the SRAM are behind gates.
foreach entry $macro_clock_pins {
  lassign $entry iterm registers
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [dict create]
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    dict set distances $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  set leaf ""
  foreach {net distance} [lsort -integer -stride 2 -index 1 $distances] {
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
if {[remove_rebuffer_chains]} {
  repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -verbose
}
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

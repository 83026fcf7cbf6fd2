# Scan chain stitching by location

set block [ord::get_db_block]

# Whether a flop's clock passes a clock gate
proc behind_gate {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
}

# Move an ungated unit to each end of an order
# The end flops of a chain time its scan ports, whose clocks must arrive near the mean, so
# neither end sits behind a clock gate.
proc ungated_ends {order} {
  foreach end {first last} {
    set indices [expr {$end eq "first" ? [lsearch -all $order *] : [lreverse [lsearch -all $order *]]}]
    set found ""
    foreach index $indices {
      set gated 0
      foreach inst [lindex $order $index] {
        if {[behind_gate $inst]} {
          set gated 1
        }
      }
      if {!$gated} {
        set found $index
        break
      }
    }
    if {$found eq ""} {
      error "no ungated flop for the $end end of a chain"
    }
    set unit [lindex $order $found]
    set order [lreplace $order $found $found]
    set order [expr {$end eq "first" ? [linsert $order 0 $unit] : [linsert $order end $unit]}]
  }
  return $order
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops by clock root
# Spare flops stay off the chains: they are held in reset until a fix uses them.
set flops_by_root [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] \
      || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock root found for [$inst getName]"
  }
  dict lappend flops_by_root $root $inst
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
set roots [lsort [dict keys $flops_by_root]]
dict for {root flops} $flops_by_root {
  puts [format "%-10s %6d scan flops" $root [llength $flops]]
}
if {$roots ne [lsort {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]} {
  error "scan flops on unexpected clock roots: $roots"
}

# Pair each synchronizer first stage with the stage it feeds
# A chain must never end on a first stage, and a first stage must feed nothing but its
# second stage, so each first stage is stitched straight into its second stage.
set second_of [dict create]
set paired [dict create]
foreach first $first_stages {
  set second ""
  foreach load [[[$first findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]]} {
      set second [$load getInst]
    }
  }
  if {$second eq ""} {
    error "synchronizer stage [$first getName] feeds no second stage"
  }
  dict set second_of [$first getName] $second
  dict set paired [$second getName] 1
}
puts "paired [llength $first_stages] synchronizer first stages with their second stages"

# Units to order: a single flop, or a first stage with its second stage
proc units_of {flops} {
  set units {}
  foreach inst $flops {
    if {[dict exists $::paired [$inst getName]]} {
      continue
    }
    if {[dict exists $::second_of [$inst getName]]} {
      lappend units [list $inst [dict get $::second_of [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Order units by nearest neighbour from a start point
proc nearest_order {units start} {
  set left {}
  foreach unit $units {
    lappend left [concat [inst_centre [lindex $unit 0]] [list $unit]]
  }
  lassign $start x y
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y unit
    lappend order $unit
    set left [lreplace $left $best $best]
  }
  return $order
}

# Connect one chain from its scan input port through the units to its scan output port
proc stitch {chain units} {
  set input [$::block findBTerm scan_in$chain]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $::block scan_in$chain]
    $input connect $previous
  }
  set flops {}
  foreach unit $units {
    foreach inst $unit {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_chain${chain}_[llength $flops]"]
        $output connect $net
      }
      set previous [$output getNet]
      lappend flops $inst
    }
  }

  # Move the scan output port from its tie cell to the last flop
  set port [$::block findBTerm scan_out$chain]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  return $flops
}

# Lane chains, one per lane domain
set chains [dict create]
for {set lane 0} {$lane < $lane_chain_count} {incr lane} {
  set flops [dict get $flops_by_root lane_clk$lane]
  set order [ungated_ends [nearest_order [units_of $flops] [port_centre scan_in$lane]]]
  dict set chains $lane [list lane_clk$lane [stitch $lane $order]]
}

# Core chains, cut into wedges around the south gap where their ports sit
# Each wedge holds the same number of flops, so the chains come out equally long.
set core_flops [dict get $flops_by_root core_clk]
lassign [port_centre core_clk] origin_x origin_y
set by_angle {}
foreach unit [units_of $core_flops] {
  lassign [inst_centre [lindex $unit 0]] x y
  lappend by_angle [list [expr {atan2($y - $origin_y, $x - $origin_x)}] $unit]
}
set wedges [dict create]
set counted 0
foreach entry [lsort -real -index 0 $by_angle] {
  set unit [lindex $entry 1]
  set wedge [expr {$counted * $core_chain_count / [llength $core_flops]}]
  dict lappend wedges $wedge $unit
  incr counted [llength $unit]
}
for {set wedge 0} {$wedge < $core_chain_count} {incr wedge} {
  set chain [expr {$lane_chain_count + $wedge}]
  set order [ungated_ends [nearest_order [dict get $wedges $wedge] [port_centre scan_in$chain]]]
  dict set chains $chain [list core_clk [stitch $chain $order]]
}

# Check the chains and write them out
set stitched 0
dict for {root flops} $flops_by_root {
  incr stitched [llength $flops]
}
set report [open $report_dir/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl"
puts $report [format "%-6s %-10s %7s %7s  %s" chain clock flops gated "last flop"]
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# Generated by flow/scan_stitch.tcl: chain, clock, then each flop from scan input to scan output"
set counted 0
dict for {chain entry} $chains {
  lassign $entry root flops
  set last [lindex $flops end]
  if {[dict exists $second_of [$last getName]]} {
    error "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  if {[behind_gate [lindex $flops 0]] || [behind_gate $last]} {
    error "chain $chain starts or ends behind a clock gate"
  }
  foreach inst $flops {
    if {[clock_root [$inst findITerm CLK]] ne $root} {
      error "chain $chain mixes clocks at [$inst getName]"
    }
  }
  incr counted [llength $flops]
  set gated 0
  foreach inst $flops {
    incr gated [behind_gate $inst]
  }
  puts $report [format "%-6d %-10s %7d %7d  %s" $chain $root [llength $flops] $gated [$last getName]]
  puts $listing "chain $chain $root"
  foreach inst $flops {
    puts $listing "  [$inst getName]"
  }
  puts [format "chain %2d on %-10s %6d flops, %4d behind clock gates" $chain $root [llength $flops] $gated]
}
close $report
close $listing
if {$counted != $stitched} {
  error "stitched $counted of $stitched scan flops"
}

# Spare cell groups

source flow/load.tcl
load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Place the logic once on trial, to find where each clock domain's registers lie
# The trial leaves the netlist as it is. Its places are dropped again below, and global
# placement starts afresh around the fixed groups.
global_placement -density $place_density
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "no clock root found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend registers $domain [list [to_microns $x] [to_microns $y]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
dict for {domain places} $registers {
  puts [format "%-10s %5d registers" $domain [llength $places]]
}

# Count each domain's registers per tile
set tiles [dict create]
dict for {domain places} $registers {
  foreach place $places {
    lassign $place x y
    set key [list $domain [expr {int(($x - $core_x0) / $spare_pitch)}] [expr {int(($y - $core_y0) / $spare_pitch)}]]
    dict lappend tiles $key $place
  }
}

# Median of the core tiles' register counts, for the dense tiles
set counts {}
dict for {key places} $tiles {
  if {[lindex $key 0] eq "core_clk"} {
    lappend counts [llength $places]
  }
}
set counts [lsort -integer $counts]
set median [lindex $counts [expr {[llength $counts] / 2}]]
puts "core_clk: [llength $counts] tiles with registers, median $median registers"

proc centroid {places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    lassign $place x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# Aim each group at its registers' centroid in the tile
# A dense tile gets two groups, one for each half of its registers split west to east.
set targets {}
foreach key [lsort [dict keys $tiles]] {
  set domain [lindex $key 0]
  set places [dict get $tiles $key]
  set minimum [expr {$domain eq "core_clk" ? $spare_core_registers : $spare_lane_registers}]
  set count [llength $places]
  if {$count < $minimum} {
    continue
  }
  if {$domain eq "core_clk" && $count >= $spare_dense_factor * $median} {
    set places [lsort -real -index 0 $places]
    set half [expr {$count / 2}]
    lappend targets [list $domain $key {*}[centroid [lrange $places 0 [expr {$half - 1}]]]]
    lappend targets [list $domain $key {*}[centroid [lrange $places $half end]]]
  } else {
    lappend targets [list $domain $key {*}[centroid $places]]
  }
}
puts "[llength $targets] groups aimed"

# Keep-outs, each a box in microns
set keepouts {}

# SRAM pin access: the strip in front of each macro's pin edge, beyond its halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set below 0
  set above 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] < $middle} {
      incr below
    } else {
      incr above
    }
  }
  set x0 [expr {[to_microns [$box xMin]] - $macro_halo}]
  set x1 [expr {[to_microns [$box xMax]] + $macro_halo}]
  set depth [expr {$macro_halo + $spare_pin_clearance}]
  if {$below >= $above} {
    set y1 [to_microns [$box yMin]]
    lappend keepouts [list $x0 [expr {$y1 - $depth}] $x1 $y1]
  } else {
    set y0 [to_microns [$box yMax]]
    lappend keepouts [list $x0 $y0 $x1 [expr {$y0 + $depth}]]
  }
}

# The placement blockages, which keep logic out of the stats gaps
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# The core edges, where the port buffers and capture registers sit
set edge $spare_edge_clearance
lappend keepouts [list $core_x0 $core_y0 [expr {$core_x0 + $edge}] $core_y1]
lappend keepouts [list [expr {$core_x1 - $edge}] $core_y0 $core_x1 $core_y1]
lappend keepouts [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $edge}]]
lappend keepouts [list $core_x0 [expr {$core_y1 - $edge}] $core_x1 $core_y1]

# The core_clk trunk, north from its pin to the centre of the core registers, then across to it
# The clock tree stage draws the trunk along this path from the placed registers' centre, which
# the trial placement gives closely.
lassign [centroid [dict get $registers core_clk]] centre_x centre_y
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set clearance $spare_trunk_clearance
lappend keepouts [list [expr {$pin_x - $clearance}] $core_y0 [expr {$pin_x + $clearance}] \
  [expr {$centre_y + $clearance}]]
lappend keepouts [list [expr {min($pin_x, $centre_x) - $clearance}] [expr {$centre_y - $clearance}] \
  [expr {max($pin_x, $centre_x) + $clearance}] [expr {$centre_y + $clearance}]]
puts [format "core_clk trunk from %.1f um north to %.1f um, then to %.1f um" $pin_x $centre_y $centre_x]

# TopMetal1 straps
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend strap_spans [list [expr {[to_microns [$wire xMin]] - $spare_strap_clearance}] \
          [expr {[to_microns [$wire xMax]] + $spare_strap_clearance}]]
      }
    }
  }
}
set strap_spans [lsort -unique $strap_spans]
puts "[llength $keepouts] keep-out boxes and [llength $strap_spans] TopMetal1 straps"

# Group footprint: the flop and the ties in the lower row, the gates in the upper
set lower [list flop sg13g2_$spare_flop]
set upper {}
foreach {function suffix count} $spare_gates {
  for {set index 0} {$index < $count} {incr index} {
    lappend upper ${function}_$index sg13g2_$suffix
  }
}
set input_count 0
foreach {name master_name} [concat $lower $upper] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      incr input_count
    }
  }
}
set tie_count [expr {int(ceil(double($input_count) / $spare_tie_fanout))}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend lower tie_$index sg13g2_$spare_tie
}
proc row_width {cells} {
  set width 0.0
  foreach {name master_name} $cells {
    set width [expr {$width + [to_microns [[[ord::get_db] findMaster $master_name] getWidth]]}]
  }
  return $width
}
set group_width [expr {max([row_width $lower], [row_width $upper])}]
set group_width [expr {ceil($group_width / $site_width - 1e-9) * $site_width}]
set group_height [expr {2 * $row_height}]
puts [format "group of %d cells with %d inputs on %d ties, %.2f x %.2f um" \
  [expr {([llength $lower] + [llength $upper]) / 2}] $input_count $tie_count $group_width $group_height]

# Row segments by their lower edge
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [to_microns [$box xMin]] [to_microns [$box xMax]] [$row getOrient]]
}

proc row_at {y x0 x1} {
  set key [to_dbu $y]
  if {![dict exists $::row_segments $key]} {
    return ""
  }
  foreach segment [dict get $::row_segments $key] {
    lassign $segment row_x0 row_x1 orient
    if {$row_x0 <= $x0 + 1e-6 && $row_x1 >= $x1 - 1e-6} {
      return $orient
    }
  }
  return ""
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Whether a group fits with its lower left corner at x y
set taken {}
proc fits {x y} {
  set box [list $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
  if {[row_at $y $x [lindex $box 2]] eq "" || [row_at [expr {$y + $::row_height}] $x [lindex $box 2]] eq ""} {
    return 0
  }
  foreach keepout $::keepouts {
    if {[overlaps $box $keepout]} {
      return 0
    }
  }
  foreach span $::strap_spans {
    lassign $span strap_x0 strap_x1
    if {$x < $strap_x1 && $strap_x0 < [lindex $box 2]} {
      return 0
    }
  }
  set spacing $::spare_group_spacing
  foreach other $::taken {
    lassign $other ox0 oy0 ox1 oy1
    if {[overlaps $box [list [expr {$ox0 - $spacing}] [expr {$oy0 - $spacing}] \
        [expr {$ox1 + $spacing}] [expr {$oy1 + $spacing}]]]} {
      return 0
    }
  }
  return 1
}

# Find the legal place nearest each target
# Candidates step by four sites and one row within the search radius, nearest first.
set step [expr {4 * $site_width}]
set places {}
foreach target $targets {
  lassign $target domain key target_x target_y
  set centre_x [expr {$target_x - $group_width / 2.0}]
  set centre_y [expr {$target_y - $group_height / 2.0}]
  set candidates {}
  set reach [expr {int($spare_search_radius / $step)}]
  set row_reach [expr {int($spare_search_radius / $row_height)}]
  set column [expr {round(($centre_x - $core_x0) / $step)}]
  set row_index [expr {round(($centre_y - $core_y0) / $row_height)}]
  for {set dy -$row_reach} {$dy <= $row_reach} {incr dy} {
    set y [expr {$core_y0 + ($row_index + $dy) * $row_height}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set x [expr {$core_x0 + ($column + $dx) * $step}]
      lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
    }
  }
  set found 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[fits $x $y]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error [format "no place for a %s group within %.0f um of %.1f %.1f" $domain $spare_search_radius $target_x $target_y]
  }
  lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  lappend places [list $domain $key $x $y $distance]
}

# Order the groups west to east, then south to north, for stable names
set places [lsort -real -index 3 [lsort -real -index 2 $places]]

# Create each group's cells, fixed in place and untouchable, with every input tied low
set clock_nets [dict create]
foreach domain [dict keys $registers] {
  dict set clock_nets $domain [[$block findBTerm $domain] getNet]
}
set report [open $report_dir/spares.txt w]
puts $report "# Generated by flow/spares.tcl"
puts $report [format "%-5s %-10s %9s %9s %9s" group domain x y moved]
set spare_area 0.0
set group 0
foreach place $places {
  lassign $place domain key group_x group_y moved
  set prefix $spare_prefix${group}_
  foreach {cells row} [list $lower 0 $upper 1] {
    set x $group_x
    set y [expr {$group_y + $row * $row_height}]
    set orient [row_at $y $x [expr {$x + $group_width}]]
    foreach {name master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $prefix$name]
      $inst setOrient $orient
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [to_microns [$master getWidth]]}]
      set spare_area [expr {$spare_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
  }

  # Tie the inputs, at most the fanout limit on each tie
# The tie nets take names of their own, since a netlist reader keeps nets and cells in one
# name space.
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set net [odb::dbNet_create $block ${prefix}low_$index]
    [[$block findInst ${prefix}tie_$index] findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set load 0
  foreach {name master_name} [concat $lower $upper] {
    if {[string match tie_* $name]} {
      continue
    }
    set inst [$block findInst $prefix$name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect [dict get $clock_nets $domain]
      } else {
        $iterm connect [lindex $tie_nets [expr {$load / $spare_tie_fanout}]]
        incr load
      }
    }
  }
  puts $report [format "%-5d %-10s %9.2f %9.2f %9.1f" $group $domain $group_x $group_y $moved]
  incr group
}
global_connect
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Summarize the groups and the spare area against the logic
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match $spare_prefix* [$inst getName]]} {
    set logic_area [expr {$logic_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set synthesized [[odb::dbDoubleProperty_find $block synthesized_cell_area] getValue]
odb::dbDoubleProperty_create $block spare_cell_area $spare_area
set by_domain [dict create]
foreach place $places {
  dict incr by_domain [lindex $place 0]
}
dict for {domain count} $by_domain {
  puts $report [format "%-10s %3d groups" $domain $count]
}
puts $report [format "groups %d, spare area %.0f um2, %.2f%% of the logic's %.0f um2" $group $spare_area \
  [expr {100.0 * $spare_area / $logic_area}] $logic_area]
puts $report [format "starting utilization %.2f%% with the spares, %.2f%% without" \
  [expr {100.0 * ($synthesized + $spare_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($synthesized + $macro_area) / $core_area}]]
close $report
puts [format "placed %d spare groups, %.0f um2, %.2f%% of the logic" $group $spare_area \
  [expr {100.0 * $spare_area / $logic_area}]]

# Record each spare's master and place, which later stages must keep
set handle [open $report_dir/spares_placed.txt w]
puts $handle "# Generated by flow/spares.tcl"
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $handle "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
close $handle

save_stage spares

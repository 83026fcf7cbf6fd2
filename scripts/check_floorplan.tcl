# Floorplan and scan check

source flow/load.tcl
set database build/flow/detail_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "checking $database"

# A case may change the database or the settings in memory, to show a miss
if {[info exists ::env(CHECK_CASE)]} {
  puts "applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Results
set failures 0

proc item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-34s %s" $name $detail]
  } else {
    puts [format "FAIL  %-34s %s" $name $detail]
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc inside_x {x box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6}]
}

# Print the verdict and leave
proc finish {} {
  global failures
  if {$failures} {
    puts "floorplan check: $failures FAILED"
    exit 1
  }
  puts "floorplan check: all PASSED"
  exit 0
}

# The routed database is held to the spare plan alone
if {[info exists ::env(CHECK_SPARES_ONLY)]} {
  source scripts/check_spares.tcl
  finish
}

# Outline and margins
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set ratio [expr {$die_width / $die_height}]
item "outline 3:2, long side west-east" [expr {abs($ratio - 1.5) <= 0.001 && $die_width > $die_height}] \
  [format "%.2f x %.2f um, ratio %.4f (tolerance 0.001)" $die_width $die_height $ratio]

# Frozen outline of release 1.0, to the database unit
set frozen_die {0 0 2099.55 1399.70}
set die_ok 1
foreach edge [list $die_x0 $die_y0 $die_x1 $die_y1] frozen $frozen_die {
  if {abs($edge - $frozen) > 0.5 / [$block getDbUnitsPerMicron]} {
    set die_ok 0
  }
}
item "frozen die 2,099.55 x 1,399.70 um" $die_ok \
  [format "die from %.2f %.2f to %.2f %.2f um, %.0f um2 (goal at most 2,940,000)" \
    $die_x0 $die_y0 $die_x1 $die_y1 [expr {$die_width * $die_height}]]
set frozen_core {20.16 22.68 2079.36 1379.70}
set core_ok 1
foreach edge [list $core_x0 $core_y0 $core_x1 $core_y1] frozen $frozen_core {
  if {abs($edge - $frozen) > 0.5 / [$block getDbUnitsPerMicron]} {
    set core_ok 0
  }
}

# Rows on the release grid, counted by height since the macros cut them into pieces
set row_heights [dict create]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_index [expr {($y0 - $core_y0) / $row_height}]
  set column [expr {($x0 - $core_x0) / $site_width}]
  if {abs($row_index - round($row_index)) > 1e-6 || abs($column - round($column)) > 1e-6 \
      || $x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 \
      || $y1 > $core_y1 + 1e-6} {
    set core_ok 0
  }
  dict set row_heights [expr {round($row_index)}] 1
}
if {[dict size $row_heights] != 359} {
  set core_ok 0
}
item "core and rows of release 1.0" $core_ok \
  [format "core from %.2f %.2f to %.2f %.2f um, %d row heights on the %.2f x %.2f um site grid" \
    $core_x0 $core_y0 $core_x1 $core_y1 [dict size $row_heights] $site_width $row_height]

# Core margins
set margins [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] \
  [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
set margin_ok [expr {$core_margin == 20.0}]
foreach margin $margins {
  if {$margin < 20.0 - 1e-6 || $margin > 20.0 + $row_height} {
    set margin_ok 0
  }
}
item "core 20 um inside the die" $margin_ok \
  [format "west %.2f, south %.2f, east %.2f, north %.2f um (20 to 20 + one row, for the site grid)" {*}$margins]

# Starting utilization
# The floorplan stage records the synthesized cell area, without the synthesis buffers, in the
# database. With the die frozen the figure follows the netlist, and it may fall below the target
# of 53% as logic goes, but not under 52%. One point is 27,900 um2 of cells, well above the few
# thousand that the clock gates take out and below the smallest large module (u_regs, about
# 30,000 um2), so a module lost in synthesis or an area recorded from another netlist fails here.
set utilization_ceiling 53.25
set utilization_floor 52.0
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The spare stage records the spares' area, which counts from then on.
set utilization_name "starting utilization 52% to 53.25%"
set spare_property [odb::dbDoubleProperty_find $block spare_cell_area]
set recorded_spares [expr {$spare_property eq "NULL" ? 0.0 : [$spare_property getValue]}]
if {$property eq "NULL"} {
  item $utilization_name 0 "no synthesized cell area recorded in the database"
} else {
  set starting [expr {100.0 * ([$property getValue] + $recorded_spares + $macro_area) / $core_area}]
  item $utilization_name \
    [expr {$starting <= $utilization_ceiling + 1e-9 && $starting >= $utilization_floor - 1e-9}] \
    [format "%.2f%% of the core (%.0f um2 of cells and %.0f um2 of spares), placed %.2f%%" $starting \
      [$property getValue] $recorded_spares [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Macros by instance pattern
proc macros_matching {pattern} {
  set found {}
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

set lane_buffers [macros_matching $lane_buffer_pattern]
set stats_rams [macros_matching $stats_ram_pattern]
item "eight macros found by query" \
  [expr {[dict size $lane_buffers] == 4 && [dict size $stats_rams] == 4 && [llength $macros] == 8}] \
  "[dict size $lane_buffers] lane buffers, [dict size $stats_rams] stats rams, [llength $macros] blocks"

# Orientations and places
set expected {0 R0 1 MX 2 R0 3 MX}
set wrong {}
dict for {index inst} $lane_buffers {
  if {[$inst getOrient] ne [dict get $expected $index]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
dict for {index inst} $stats_rams {
  if {[$inst getOrient] ne [expr {$index < 2 ? "R0" : "MX"}]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
item "macro orientations" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "wrong: $wrong" : "lane buffers R0, MX, R0, MX; stats north R0, south MX"}]

set off_grid {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  set column [expr {([um $x] - $core_x0) / $site_width}]
  set row_index [expr {([um $y] - $core_y0) / $row_height}]
  if {$x % 5 || $y % 5 || abs($column - round($column)) > 1e-6 || abs($row_index - round($row_index)) > 1e-6} {
    lappend off_grid [$inst getName]
  }
}
item "macros on the grid and rows" [expr {[llength $off_grid] == 0}] \
  [expr {[llength $off_grid] ? "off: $off_grid" : "manufacturing grid, sites and rows"}]

# Lane buffer column
set lane_boxes {}
dict for {index inst} $lane_buffers {
  lappend lane_boxes [box_um [$inst getBBox]]
}
lassign [lindex $lane_boxes 0] lane_x0
set column_ok [expr {abs($lane_x0 - $die_x0 - $lane_column_west) < $site_width}]
set ordered 1
for {set index 1} {$index < 4} {incr index} {
  if {[lindex $lane_boxes $index 1] >= [lindex $lane_boxes [expr {$index - 1}] 1]} {
    set ordered 0
  }
  if {abs([lindex $lane_boxes $index 0] - $lane_x0) > 1e-6} {
    set column_ok 0
  }
}
item "lane buffer column, lane 0 north" [expr {$column_ok && $ordered}] \
  [format "west edge %.2f um from the die's west edge" [expr {$lane_x0 - $die_x0}]]

set stats_boxes {}
dict for {index inst} $stats_rams {
  lappend stats_boxes [box_um [$inst getBBox]]
}
lassign $stats_boxes north_west north_east south_west south_east
set channels [list \
  [expr {[lindex $north_west 1] - [lindex $lane_boxes 0 3]}] \
  [expr {[lindex $lane_boxes 0 1] - [lindex $lane_boxes 1 3]}] \
  [expr {[lindex $lane_boxes 1 1] - [lindex $lane_boxes 2 3]}] \
  [expr {[lindex $lane_boxes 2 1] - [lindex $lane_boxes 3 3]}] \
  [expr {[lindex $lane_boxes 3 1] - [lindex $south_west 3]}]]
set minimums [list $stats_channel $lane_channel $lane_pair_gap $lane_channel $stats_channel]
set stack_ok 1
foreach width $channels minimum $minimums {
  if {$width < $minimum - 1e-6} {
    set stack_ok 0
  }
}
item "lane buffer stack channels" $stack_ok \
  [format "north to south %.2f, %.2f, %.2f, %.2f, %.2f um" {*}$channels]

set flush [expr {$core_x1 - [lindex $north_east 2]}]
set north_gap [list [lindex $north_west 2] [lindex $north_west 1] [lindex $north_east 0] $core_y1]
set south_gap [list [lindex $south_west 2] $core_y0 [lindex $south_east 0] [lindex $south_west 3]]
set gap_width [expr {[lindex $north_gap 2] - [lindex $north_gap 0]}]
set stats_ok [expr {$flush >= 0 && $flush < $site_width \
  && abs($core_x1 - [lindex $south_east 2] - $flush) < 1e-6 \
  && abs($gap_width - $stats_gap) < $site_width \
  && abs([lindex $south_gap 2] - [lindex $south_gap 0] - $gap_width) < 1e-6 \
  && [lindex $north_west 3] > [lindex $lane_boxes 0 3] && [lindex $south_west 1] < [lindex $lane_boxes 3 1]}]
item "stats pairs flush east with a gap" $stats_ok \
  [format "%.2f um from the east core edge, gap %.2f um centred %.2f um from the west die edge" \
    $flush $gap_width [expr {([lindex $north_gap 0] + [lindex $north_gap 2]) / 2.0 - $die_x0}]]

# Halos
set halo_ok [expr {$macro_halo >= 10.0}]
set intruders 0
set halo_boxes {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
foreach row [$block getRows] {
  foreach halo $halo_boxes {
    if {[overlaps [box_um [$row getBBox]] $halo]} {
      incr intruders
    }
  }
}

# Judge cells only once they are legalized
# Global placement leaves cells off the rows, and the legalizer then moves them onto rows,
# none of which lies in a halo. Before that only the rows are judged.
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set row_index [expr {([um [lindex [$inst getLocation] 1]] - $core_y0) / $row_height}]
    if {abs($row_index - round($row_index)) > 1e-6} {
      set legalized 0
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {!$legalized || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach halo $halo_boxes {
    if {[overlaps [box_um [$inst getBBox]] $halo]} {
      incr intruders
    }
  }
}
item "macro halos of 10 um" [expr {$halo_ok && $intruders == 0}] \
  [format "halo %.1f um, %d rows or cells inside a halo%s" $macro_halo $intruders \
    [expr {$legalized ? "" : " (rows only, cells not yet legalized)"}]]

# Keep-outs in the stats gaps
set covered {}
foreach gap [list $north_gap $south_gap] {
  set found 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    lassign $gap gx0 gy0 gx1 gy1
    if {$x0 <= $gx0 + 1e-6 && $y0 <= $gy0 + 1e-6 && $x1 >= $gx1 - 1e-6 && $y1 >= $gy1 - 1e-6} {
      set found 1
    }
  }
  lappend covered $found
}
set logic_in_gaps {}
set entry_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [box_um [$inst getBBox]]
  foreach gap [list $north_gap $south_gap] side {north south} {
    if {![overlaps $box $gap]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|tie|antenna)} $master] \
        || ($side eq "north" && [string match u_ctrl_ring/* [$inst getName]])} {
      incr entry_cells
    } else {
      lappend logic_in_gaps [$inst getName]
    }
  }
}
item "keep-outs in the stats gaps" \
  [expr {[lindex $covered 0] && [lindex $covered 1] && [llength $logic_in_gaps] == 0}] \
  [format "blockages north %d, south %d; %d port and entry cells, %d others %s" \
    {*}$covered $entry_cells [llength $logic_in_gaps] [lrange $logic_in_gaps 0 4]]

# Pins by edge
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set edge inside
  if {abs($x0 - $::die_x0) < 1e-6} {
    set edge west
  } elseif {abs($x1 - $::die_x1) < 1e-6} {
    set edge east
  } elseif {abs($y1 - $::die_y1) < 1e-6} {
    set edge north
  } elseif {abs($y0 - $::die_y0) < 1e-6} {
    set edge south
  }
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

set misplaced {}
set layers_used {}
set quarter [expr {($core_y1 - $core_y0) / 4.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place [pin_place $name]
  if {![llength $place]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place edge x y layer
  dict set layers_used $layer 1
  set lane -1
  regexp {^(?:lane_clk|lane_rst_n|lane_data|scan_in|scan_out)([0-3])(?:\[|$)} $name -> lane
  if {$lane >= 0} {
    set top [expr {$core_y1 - $lane * $quarter}]
    set ok [expr {$edge eq "west" && $y <= $top && $y >= $top - $quarter}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$edge eq "east"}]
  } elseif {[string match ctrl_* $name]} {
    set ok [expr {$edge eq "north" && [inside_x $x $north_gap]}]
  } else {
    set ok [expr {$edge eq "south" && [inside_x $x $south_gap]}]
  }
  if {!$ok} {
    lappend misplaced "$name $edge"
  }
}
item "pin sides and gap positions" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 5]" : "lanes west by quarter, stream east, ring north gap, core group south gap"}]

# Layers: signal pins and routing on Metal1 to Metal5, the grid off TopMetal2
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_ok [expr {[lsearch $allowed $signal_layer_bottom] >= 0 && [lsearch $allowed $signal_layer_top] >= 0}]
foreach layer [dict keys $layers_used] {
  if {[lsearch $allowed $layer] < 0} {
    set layer_ok 0
  }
}
foreach layer [concat $pin_layers_vertical $pin_layers_horizontal] {
  if {[lsearch $allowed $layer] < 0} {
    set layer_ok 0
  }
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
item "signal layers Metal1 to Metal5" [expr {$layer_ok && $top_metal2 == 0}] \
  "signals $signal_layer_bottom to $signal_layer_top, pins on [lsort [dict keys $layers_used]], $top_metal2 grid shapes on TopMetal2"

set tracks_ok 1
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {[lsearch $track_layers $layer] < 0} {
    continue
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set x_tracks [expr {($x_origin - [[$block getCoreArea] xMin]) / double($x_step)}]
  set y_tracks [expr {($y_origin - [[$block getCoreArea] yMin]) / double($y_step)}]
  if {abs([um $x_step] - $track_pitch_x) > 1e-6 || abs([um $y_step] - $track_pitch_y) > 1e-6 \
      || abs($x_tracks - round($x_tracks)) > 1e-6 || abs($y_tracks - round($y_tracks)) > 1e-6} {
    set tracks_ok 0
  }
}
item "tracks on the rows' grid" [expr {$tracks_ok && $track_pitch_x == 0.48 && $track_pitch_y == 0.42}] \
  "Metal1 to Metal5 at $track_pitch_x um in x and $track_pitch_y um in y"

# Scan chains
# Trace each chain from its scan input port through scan data pins, buffers and inverters to
# a scan output port.
# Scan data pins and output ports that a net reaches through buffers and inverters, each with
# the number of inversions on the way
proc chain_next {net {inversions 0} {depth 0}} {
  set next {}
  if {$depth > 50} {
    return $next
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend next [list flop $inst $inversions]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master]} {
      set inverted [expr {$inversions + [string match sg13g2_inv_* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next {*}[chain_next [$output getNet] $inverted [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next [list port $bterm $inversions]
    }
  }
  return $next
}

set first_stages [dict create]
set scan_flops [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $spare_prefix* [$inst getName]]} {
    continue
  }
  if {[regexp {^sg13g2_sdf} $master]} {
    dict set scan_flops [$inst getName] 0
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$inst getName]]} {
        dict set first_stages [$inst getName] 1
      }
    }
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain_flops
  }
}

set chain_lines {}
set chain_ok [expr {$plain_flops == 0}]
set core_lengths {}
for {set chain 0} {$chain < $lane_chain_count + $core_chain_count} {incr chain} {
  set expected_root [expr {$chain < $lane_chain_count ? "lane_clk$chain" : "core_clk"}]
  set input [$block findBTerm scan_in$chain]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set length 0
  set ending ""
  set last ""
  set problem ""
  set inversions 0
  while {$net ne "NULL" && $problem eq ""} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan pins or ports after [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set ending [$object getName]
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name]} {
      set problem "$name is on two chains"
      break
    }
    dict set scan_flops $name 1
    if {[clock_root [$object findITerm CLK]] ne $expected_root} {
      set problem "$name is not on $expected_root"
    }
    if {$last ne "" && [dict exists $first_stages [$last getName]]} {
      set feeds_next 0
      foreach load [[[$last findITerm Q] getNet] getITerms] {
        if {[$load getInst] eq $object && [[$load getMTerm] getName] eq "D"} {
          set feeds_next 1
        }
      }
      if {!$feeds_next} {
        set problem "first stage [$last getName] is not followed by its second stage"
      }
    }
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$ending ne "scan_out$chain"} {
    set problem [expr {$problem ne "" ? $problem : "ends at '$ending'"}]
  } elseif {$last ne "" && [dict exists $first_stages [$last getName]]} {
    set problem "ends on the first stage [$last getName]"
  } elseif {$inversions % 2} {
    set problem "inverts"
  }
  if {$problem ne "" || $length == 0} {
    set chain_ok 0
  }
  if {$chain >= $lane_chain_count} {
    lappend core_lengths $length
  }
  lappend chain_lines [format "%d:%d%s" $chain $length [expr {$problem ne "" ? " ($problem)" : ""}]]
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
item "twelve scan chains" [expr {$chain_ok && $unchained == 0 && $spread <= 2}] \
  "[join $chain_lines {, }]; $unchained scan flops off the chains, $plain_flops flops not scanned, core spread $spread"
item "no chain ends on a first stage" [expr {[dict size $first_stages] > 0}] \
  "[dict size $first_stages] synchronizer first stages by the settings' patterns, each followed by its second stage"

# Spare groups
source scripts/check_spares.tcl

# Verdict
finish

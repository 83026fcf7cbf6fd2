# Engineering change on the routed database

source flow/load.tcl
set ::clock_tree_built 1
set eco_script [info script]

# Most change rounds, each measured on its routed and extracted result
set eco_rounds 3

# Masters and pin names of the Liberty clock pins: register, gate and SRAM clocks
proc clock_pin_names {} {
  set names {}
  foreach pin [get_lib_pins -filter "is_clock == 1" */*/*] {
    lappend names "[get_name [get_property $pin lib_cell]]/[get_name $pin]"
  }
  return [lsort -unique $names]
}

# Measuring sessions, each saving nothing
# Extraction drops the router's patches from the wires, so it runs only in a session of its own,
# and the change itself starts from the saved database.
# 'corners': extract once, scale the capacitance to sign-off's maximum RC for the slow corner and
# minimum RC for the fast one, and time both.
# 'typ': with the typical views alone and the nominal extraction, list each clock pin whose slew
# is over the target, with the instance that drives it.
if {[info exists ::env(ECO_MEASURE)]} {
  set stage $::env(ECO_MEASURE)
  set spef $build_dir/eco_$stage.spef
  if {$::env(ECO_CORNERS) eq "corners"} {
    load_stage $stage {slow fast}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
      scale_spef $spef $build_dir/eco_${stage}_$corner.spef $corner
      read_spef -corner $corner $build_dir/eco_${stage}_$corner.spef
    }
    set result [dict create \
      setup [sta::worst_slack -max] \
      hold [sta::worst_slack -min] \
      slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count]]
    write_timing_report eco_$stage
  } else {
    load_stage $stage typ
    read_spef $spef
    set clock_pins [clock_pin_names]
    set block [ord::get_db_block]
    set worst 0.0
    set count 0
    set over {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        if {"$master/[[$iterm getMTerm] getName]" ni $clock_pins || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        # The property is in the user's time unit, ns
        set slew [get_property $pin slew_max]
        incr count
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::eco_clock_slew_target} {
          set driver [[[$iterm getNet] getFirstOutput] getInst]
          lappend over [list [get_full_name $pin] $slew [$driver getName]]
        }
      }
    }
    if {$count == 0} {
      error "found no clock pins"
    }
    puts [format "typical corner: %d clock pins, worst slew %.4f ns, %d over %.3f ns" \
      $count $worst [llength $over] $::eco_clock_slew_target]
    foreach entry $over {
      puts [format "  %s %.4f ns, driven by %s" {*}$entry]
    }
    set result [dict create clock_pins $count clock_slew_worst $worst clock_slew_over $over]
  }
  set handle [open $build_dir/eco_${stage}_$::env(ECO_CORNERS).txt w]
  puts $handle $result
  close $handle
  exit
}

# Time a stage in sessions of its own and return its figures
proc measure {stage} {
  set result [dict create]
  foreach session {corners typ} {
    exec env ECO_MEASURE=$stage ECO_CORNERS=$session openroad -no_splash -exit $::eco_script \
      >@ stdout 2>@ stderr
    set handle [open $::build_dir/eco_${stage}_$session.txt]
    set result [dict merge $result [read $handle]]
    close $handle
  }
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violators, clock pin slew %.4f ns at typical with %d over %.3f ns" \
    $stage [dict get $result setup] [dict get $result hold] [dict get $result slew] \
    [dict get $result capacitance] [dict get $result clock_slew_worst] \
    [llength [dict get $result clock_slew_over]] $::eco_clock_slew_target]
  return $result
}

# Net at which a clock net's buffers begin, at the clock port or a gate or inverter output
proc clock_source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc needs_change {result} {
  return [expr {[dict get $result setup] < $::eco_setup_margin
    || [dict get $result hold] < $::eco_hold_margin
    || [dict get $result slew] > 0 || [dict get $result capacitance] > 0
    || [llength [dict get $result clock_slew_over]] > 0}]
}

# Each net's pins with their cells' masters and places, to find the nets that changed
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# A change session: repair the routed database to the margins given and save the target
# Every round starts from the routed database, since a database whose changed nets were routed
# again holds their global routes only in part, and repair there stopped on RSZ-0074 (a route to
# 1 pin of 2). A later round repairs to margins raised by what the round before fell short once
# routed and extracted.
if {[info exists ::env(ECO_CHANGE)]} {
  set source $::env(ECO_CHANGE)
  set setup_margin $::env(ECO_REPAIR_SETUP)
  set hold_margin $::env(ECO_REPAIR_HOLD)
  set handle [open $build_dir/eco_clock_drivers.txt]
  set drivers [read $handle]
  close $handle
  load_stage $source {slow fast}
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_${source}_$corner.spef
  }
  set block [ord::get_db_block]
  set pins_before [net_pins $block]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Upsize the clock buffers that drive pins over the slew target
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_buffer_upsizes $master]} {
      error "$name ($master) drives clock pins over the slew target and has no larger master"
    }
    replace_cell [get_cells $name] [dict get $clock_buffer_upsizes $master]
    puts "upsized clock buffer $name from $master to [dict get $clock_buffer_upsizes $master]"
  }

  # Move the clock pins of late-launching registers to an earlier net of their own tree
  # Sizing finds no move on a carry chain whose launch clock is later than its capture clock. A
  # register that starts a missed path, and whose own input has slack to spare, takes its clock
  # from a net nearby with the same source (the clock port or gate behind the buffers), the
  # source's own net included, that arrives earlier by at least the shortfall, within the fanout
  # limit of 8. Hold repair below covers the paths that it now launches early.
  set move_reach [to_dbu 120.0]
  set move_fanout 8
  set moves 0

  # Read the start pins and slacks first, since path objects do not outlive further queries
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    lappend misses [list [get_property $path startpoint] [get_property $path slack]]
  }
  set starts [dict create]
  foreach miss $misses {
    lassign $miss start_pin slack
    set cell [get_cells -quiet -of_objects $start_pin]
    if {$cell eq "" || [dict exists $starts [get_full_name $cell]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
      dict set starts [get_full_name $cell] [list $clock_pin $slack]
    }
  }
  dict for {name entry} $starts {
    lassign $entry start slack
    set needed [expr {$setup_margin - $slack}]
    set iterm [sta::sta_to_db_pin $start]
    set register [$iterm getInst]
    set data [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == D"]
    if {[[$register getMaster] isBlock] || [llength $data] != 1} {
      continue
    }
    set spare inf
    set into [find_timing_paths -to $data -path_delay max]
    if {$into ne ""} {
      set spare [expr {[get_property $into slack] - $setup_margin}]
    }
    set arrival [get_property $start arrival_max_rise]
    set source [clock_source_net [$iterm getNet]]
    lassign [$register getLocation] x0 y0
    set best ""
    foreach net [$block getNets] {
      if {$net eq [$iterm getNet] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ($net ne $source
          && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]])} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads >= $move_fanout} {
        continue
      }

      # Judge the net by its sink nearest the register
      set distance inf
      set near ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          continue
        }
        lassign [[$other getInst] getLocation] x y
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$length < $distance} {
          set distance $length
          set near $other
        }
      }
      if {$near eq "" || $distance > $move_reach} {
        continue
      }
      set near_pin [get_pins -quiet [string map {\\ {}} "[[$near getInst] getName]/[[$near getMTerm] getName]"]]
      if {$near_pin eq ""} {
        continue
      }
      set gain [expr {$arrival - [get_property $near_pin arrival_max_rise]}]
      if {$gain < $needed || $gain > $spare || [clock_source_net $net] ne $source} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $gain]
      }
    }
    if {$best eq ""} {
      puts [format "no earlier clock net for %s (%.3f ns needed, %.3f ns spare at its input)" \
        $name $needed $spare]
      continue
    }
    lassign $best net distance gain
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    incr moves
    puts [format "moved %s from %s to %s, %.0f um away, %.3f ns earlier (%.3f ns needed)" \
      $name [$old getName] [$net getName] [to_microns $distance] $gain $needed]
  }
  puts "moved $moves register clock pins"

  # Repair on the extracted wires
  # Fill comes out so that new and resized cells find room; unchanged cells stay where they are.
  remove_fillers
  set_clock_uncertainty -hold $sram_hold_uncertainty \
    [get_pins -of_objects [get_cells -hierarchical */u_ram] -filter "name =~ *CLK"]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  # Setup repair sizes cells only, so that the routed nets around stay as they are. A swapped pin
  # is not in its net's extracted network and counts no wire: with swaps, repair read +0.045 ns
  # where the routed result had -0.037 ns.
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Only new and resized cells move: the rest is locked while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]]
        && [dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed, then route those nets again
  set pins_after [net_pins $block]
  set changed 0
  dict for {name list} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "rerouting $changed changed nets"
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$::env(ECO_TARGET).rpt
  filler_placement $fill_cells
  check_placement
  global_connect
  set target $::env(ECO_TARGET)
  set drc_report $report_dir/${target}_drc.rpt
  file delete $drc_report
  set route_options [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_options

  # Repair antennas on the rerouted nets and route again, as the detailed route stage does
  # Without it, a rerouted lane control net broke the Metal3 ratio (241 against 200).
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $antenna_rounds} {
    incr antenna_round
    puts "antenna repair round $antenna_round"
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    refix_spares
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
  set antenna_nets [check_antennas -report_file $report_dir/${target}_antennas.txt]
  if {$antenna_nets} {
    error "the change left $antenna_nets nets over an antenna rule"
  }
  check_constraints

  # Stop on a router violation, which sign-off would fail
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "router violations: $markers"
  if {$markers} {
    error "the change left $markers router violations ($drc_report)"
  }
  save_stage $target
  exit
}

# Measure the routed database, and change it in rounds until every figure meets its target
# A clean routed database passes on unchanged.
set source detail_route
set result [measure $source]
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
set drivers {}
set round 0
while {[needs_change $result] && $round < $eco_rounds} {
  if {$round > 0} {
    set setup_margin [expr {$setup_margin + max(0.0, $eco_setup_margin - [dict get $result setup])}]
    set hold_margin [expr {$hold_margin + max(0.0, $eco_hold_margin - [dict get $result hold])}]
  }
  set drivers [lsort -unique [concat $drivers \
    [lmap entry [dict get $result clock_slew_over] {lindex $entry 2}]]]
  set handle [open $build_dir/eco_clock_drivers.txt w]
  puts $handle $drivers
  close $handle
  incr round
  puts [format "change round %d: setup margin %.3f ns, hold margin %.3f ns, %d clock buffers to upsize" \
    $round $setup_margin $hold_margin [llength $drivers]]
  exec env ECO_CHANGE=detail_route ECO_TARGET=eco_$round ECO_REPAIR_SETUP=$setup_margin \
    ECO_REPAIR_HOLD=$hold_margin openroad -no_splash -exit $eco_script >@ stdout 2>@ stderr
  set source eco_$round
  set result [measure $source]
}
if {[needs_change $result]} {
  puts "figures short of their targets remain after $round rounds; sign-off reports them"
} elseif {$round == 0} {
  puts "every figure meets its target on the extracted wires: the routed database passes unchanged"
} else {
  puts "every figure meets its target after $round rounds"
}
file copy -force $build_dir/$source.odb $build_dir/eco.odb
puts "wrote $build_dir/eco.odb from $source"

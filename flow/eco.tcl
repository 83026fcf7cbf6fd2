# Engineering change on the routed database

source flow/load.tcl
set ::clock_tree_built 1
set eco_script [info script]

# Hold target of the change, in ns above zero at both corners
set eco_hold_margin 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# A measuring session: extract, time at both corners, write the figures
# Extraction drops the router's patches from the wires, so it runs only in a session of its own
# that saves nothing, and the change itself starts from the saved database.
if {[info exists ::env(ECO_MEASURE)]} {
  set stage $::env(ECO_MEASURE)
  load_stage $stage {slow fast}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_$stage.spef
  read_spef -corner slow $build_dir/eco_$stage.spef
  read_spef -corner fast $build_dir/eco_$stage.spef
  set result [dict create \
    setup [sta::worst_slack -max] \
    hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  set handle [open $build_dir/eco_$stage.txt w]
  puts $handle $result
  close $handle
  write_timing_report eco_$stage
  exit
}

# Time a stage in a session of its own and return its figures
proc measure {stage} {
  exec env ECO_MEASURE=$stage openroad -no_splash -exit $::eco_script >@ stdout 2>@ stderr
  set handle [open $::build_dir/eco_$stage.txt]
  set result [read $handle]
  close $handle
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violators" $stage \
    [dict get $result setup] [dict get $result hold] [dict get $result slew] \
    [dict get $result capacitance]]
  return $result
}

proc needs_change {result margin} {
  return [expr {[dict get $result setup] < 0 || [dict get $result hold] < $margin \
    || [dict get $result slew] > 0 || [dict get $result capacitance] > 0}]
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

# Pass a clean routed database on unchanged
set before [measure detail_route]
if {![needs_change $before $eco_hold_margin]} {
  file copy -force $build_dir/detail_route.odb $build_dir/eco.odb
  puts "no violations on the extracted wires: the routed database passes unchanged"
  puts "wrote $build_dir/eco.odb"
  exit
}
load_stage detail_route {slow fast}
read_spef -corner slow $build_dir/eco_detail_route.spef
read_spef -corner fast $build_dir/eco_detail_route.spef
set block [ord::get_db_block]

# Repair on the extracted wires
# Fill comes out so that new and resized cells find room; unchanged cells stay where they are.
set pins_before [net_pins $block]
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set_clock_uncertainty -hold $sram_hold_uncertainty \
  [get_pins -of_objects [get_cells -hierarchical */u_ram] -filter "name =~ *CLK"]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[dict get $before setup] < 0} {
  repair_timing -setup -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose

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
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
filler_placement $fill_cells
check_placement
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.txt
check_constraints

# Time the changed database, leaving what remains to sign-off
save_stage eco
set after [measure eco]
if {[needs_change $after $eco_hold_margin]} {
  puts "violations remain after the change; sign-off reports them"
}

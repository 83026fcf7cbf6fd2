# Metal-only change on the routed base

source flow/load.tcl
set ::clock_tree_built 1
set base_database build/flow/final.odb
set change_list eco/lp7_lp11_spares.txt

# The cells' fanout limit in the Liberty views
set fanout_limit 8

read_libraries {slow fast}
read_db $base_database
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
puts "loaded $base_database"

# Each cell's master, place, orientation and status
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] \
      "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return $places
}

set places_before [cell_places $block]

# Read the change list
set changes {}
set handle [open $change_list]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set kind [lindex $line 0]
  if {($kind eq "move" && [llength $line] == 5) || ($kind eq "spare" && [llength $line] == 4)} {
    lappend changes [list $line_number {*}$line]
  } else {
    error "$change_list:$line_number: cannot read '$line'"
  }
}
close $handle
puts "read [llength $changes] changes from $change_list"

# Find or make a net by its name
proc change_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "made net $name"
  }
  return $net
}

# Free the spares for the change; they are do-not-touch, like their tie nets
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Route incrementally around the change
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
  -clock $clock_layer_bottom-$clock_layer_top
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Make the connections, each from the net that the list expects
set touched [dict create]
set used [dict create]
foreach change $changes {
  set rest [lassign $change line_number kind instance_name pin]
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} {
    error "$change_list:$line_number: no instance $instance_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$change_list:$line_number: $instance_name has no pin $pin"
  }
  set old_net [$iterm getNet]
  set old_name [expr {$old_net eq "NULL" ? "" : [$old_net getName]}]
  if {$kind eq "move"} {
    lassign $rest from to
    if {[string match $spare_prefix* $instance_name]} {
      error "$change_list:$line_number: a move takes a pin of the base, not a spare"
    }
    if {$old_name ne $from} {
      error "$change_list:$line_number: $instance_name/$pin is on '$old_name', not on $from"
    }
  } else {
    set to [lindex $rest 0]
    if {![string match $spare_prefix* $instance_name]} {
      error "$change_list:$line_number: $instance_name is not a spare"
    }
    regexp "^${spare_prefix}(\\d+)_" $instance_name -> group
    if {[$iterm isOutputSignal] ? $old_name ne "" : ![string match "${spare_prefix}${group}_low_*" $old_name]} {
      error "$change_list:$line_number: $instance_name/$pin is on '$old_name', not open or on a tie of its group"
    }
    dict set used $instance_name 1
  }
  set new_net [change_net $block $to]
  $iterm disconnect
  $iterm connect $new_net
  foreach net [list $old_net $new_net] {
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "connected [dict size $used] spares, touching [dict size $touched] nets"

# Every touched net needs one driver, and a load unless it is a tie, within the fanout limit
foreach {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match "${spare_prefix}*_low_*" $name])
      || $loads > $fanout_limit} {
    error "net $name has $drivers drivers and $loads loads after the change"
  }
}

# Hold the spares again
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# No cell may have moved, changed or come and gone
set places_after [cell_places $block]
if {$places_after ne $places_before} {
  error "the change moved, resized, added or removed cells"
}

# Take the wires off every touched net, then route those nets again
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $report_dir/congestion_metal_eco.rpt
detailed_route -output_drc $report_dir/metal_eco_drc.rpt -verbose 1

# Antenna repair would add diodes, which are base layers, so a violation stops the change here
if {[check_antennas -report_file $report_dir/metal_eco_antennas.txt]} {
  error "antenna violations after the change, see $report_dir/metal_eco_antennas.txt"
}
check_constraints

# Write the used spares for the floorplan check
set handle [open $build_dir/spares_used.txt w]
puts $handle [join [lsort [dict keys $used]] \n]
close $handle
puts "wrote $build_dir/spares_used.txt"

# Write the changed database, its DEF, parasitics and timing
if {[cell_places $block] ne $places_before} {
  error "routing moved, resized, added or removed cells"
}
save_stage final
write_def $build_dir/final.def
puts "wrote $build_dir/final.def"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
write_timing_report metal_eco 1

# Hand-off views

source flow/load.tcl
set ::clock_tree_built 1

# Mark a written view as generated, with a comment in its own syntax
proc mark_generated {file pattern replacement} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regsub $pattern $text $replacement text]} {
    error "$file: no place for the generator's note"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}
set generated_note "Written by flow/views.tcl from the routed block; do not edit."
set view_dir $build_dir/views
file mkdir $view_dir

# One corner's parasitics and timing model, with only that corner loaded
# With several corners loaded, the fast model takes the slow corner's clock-to-output delays.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  if {![dict exists $cell_views $corner]} {
    error "unknown corner $corner: slow, fast or typ"
  }

  # Scale the final stage's extraction to the corner
  # The divider is sign-off's '|' too, because the flat netlist's names contain '/'.
  set spef $view_dir/daisy_rxfe_$corner.spef
  scale_spef $build_dir/final.spef $spef $corner |
  mark_generated $spef {^[*]SPEF} "// $generated_note\n*SPEF"
  puts "wrote $spef"

  read_liberty $platform_dir/lib/[dict get $cell_views $corner].lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_views $corner].lib
  }
  read_db $build_dir/final.odb

  # Drop the port driving cell, which write_timing_model would count into every arc
  set handle [open constraints/func.sdc]
  set sdc [read $handle]
  close $handle
  set dropped [regsub -all -line {^set_driving_cell .*$} $sdc {} sdc]
  if {$dropped != 1} {
    error "expected one set_driving_cell line in constraints/func.sdc, found $dropped"
  }
  set copy $view_dir/func_no_driver.sdc
  set handle [open $copy w]
  puts -nonewline $handle $sdc
  close $handle
  read_constraints $copy

  read_spef $spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name daisy_rxfe_$corner $view_dir/daisy_rxfe_$corner.lib
  mark_generated $view_dir/daisy_rxfe_$corner.lib {comment\s*: "";} "comment : \"$generated_note\";"
  puts "wrote $view_dir/daisy_rxfe_$corner.lib"
  exit
}

# Abstract and netlists
load_stage final
write_abstract_lef -bloat_occupied_layers $view_dir/daisy_rxfe.lef
mark_generated $view_dir/daisy_rxfe.lef {^VERSION} "# $generated_note\nVERSION"
write_verilog $view_dir/daisy_rxfe.v
write_verilog -include_pwr_gnd $view_dir/daisy_rxfe_pg.v
puts "wrote $view_dir/daisy_rxfe.lef, daisy_rxfe.v and daisy_rxfe_pg.v"

# Remove the single nominal SPEF of earlier builds, since each corner now has its own
file delete $view_dir/daisy_rxfe.spef

# Pin orders: each edge's signal pins from north to south, with layer and centre
proc pin_order {block edge pattern file} {
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_edge [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        if {!$on_edge} {
          error "[$bterm getName] is not on the $edge edge"
        }
        lappend rows [list [$bterm getName] [[$box getTechLayer] getName] \
          [to_microns $x] [to_microns $y]]
      }
    }
  }
  if {![llength $rows]} {
    error "no pin matches $pattern on the $edge edge"
  }
  set handle [open $file w]
  puts $handle "# $edge edge pins from north to south: name, layer, x and y of the centre in um"
  puts $handle "# Written by flow/views.tcl from the routed block."
  foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $handle [format "%-20s %-7s %9.3f %9.3f" {*}$row]
  }
  close $handle
  puts "wrote $file: [llength $rows] pins"
}
set block [ord::get_db_block]
pin_order $block west {^lane_(data|clk)[0-3]} $view_dir/pin_order_phy.txt
pin_order $block east {^out_t} $view_dir/pin_order_matched_filter.txt

# Spare cells for a metal-only fix: name, cell, place, orientation, group and the clock domain of
# the group's flop
set group_domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_flop\$" [$inst getName] -> group]} {
    dict set group_domains $group [clock_root [$inst findITerm CLK]]
  }
}
# Spares that a metal-only change connected, as its stage listed them
set used [dict create]
if {[file exists $build_dir/spares_used.txt]} {
  set handle [open $build_dir/spares_used.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict set used $name 1
  }
  close $handle
}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} {
    continue
  }
  if {![dict exists $group_domains $group]} {
    error "spare group $group has no flop"
  }
  lassign [$inst getLocation] x y
  lappend spares [list [$inst getName] [[$inst getMaster] getName] [to_microns $x] [to_microns $y] \
    [$inst getOrient] $group [dict get $group_domains $group] \
    [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]]
}
if {![llength $spares]} {
  error "no spare cells in the final database"
}
set handle [open $view_dir/daisy_rxfe_spares.txt w]
puts $handle "# Spare cells: name, cell, x and y of the lower left corner in um, orientation, group, clock domain,"
puts $handle "# and whether a metal-only change uses the cell"
puts $handle "# Written by flow/views.tcl from the routed block."
foreach spare [lsort -dictionary -index 0 $spares] {
  puts $handle [format "%-22s %-18s %9.3f %9.3f %-3s %3d %-10s %s" {*}$spare]
}
close $handle
puts "wrote $view_dir/daisy_rxfe_spares.txt: [llength $spares] cells, [dict size $used] used"

# Stage loading and saving

source [file join [file dirname [info script]] settings.tcl]

# Threads from the environment, as the Makefile exports them
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

set build_dir build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# Corner views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set cell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ sg13g2_stdcell_typ_1p20V_25C
}
set sram_views {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ typ_1p20V_25C
}

# Capacitance scale of each corner on the kit's one set of extraction rules
# These are the scales that sign-off applies to that extraction: maximum RC at the slow corner,
# minimum RC at the fast one and nominal at the typical one.
set capacitance_scales {slow 1.12 fast 0.88 typ 1}

# Write a copy of an extracted SPEF with its capacitance scaled for a corner, by its header's
# capacitance unit, and optionally with another hierarchy divider
proc scale_spef {source_file target_file corner {divider ""}} {
  set scale [dict get $::capacitance_scales $corner]
  set source [open $source_file]
  set target [open $target_file w]
  set units 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
      set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      incr units
    } elseif {$divider ne "" && [string match {[*]DIVIDER *} $line]} {
      set line "*DIVIDER $divider"
    }
    puts $target $line
    if {$line eq "*NAME_MAP"} {
      break
    }
  }
  fcopy $source $target
  close $source
  close $target
  if {$units != 1} {
    error "$source_file: expected one *C_UNIT line in the header, found $units"
  }
}

# Read the views of one or more corners
# With one corner no corner is defined, so reports read as before the tree.
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$options $::platform_dir/lib/[dict get $::cell_views $corner].lib
    foreach master $::sram_masters {
      read_liberty {*}$options $::sram_dir/lib/${master}_[dict get $::sram_views $corner].lib
    }
  }
}

# Read the constraints, stopping on any warning
# The timer only warns when a query matches nothing and then drops the constraint, so every
# warning while reading the SDC stops the flow.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $log]
  if {$warnings} {
    error "$sdc gave $warnings warnings, each a query that matched nothing or a constraint dropped"
  }
}

# Read a stage's database with the functional constraints
proc load_stage {name {corners slow}} {
  read_libraries $corners
  read_db $::build_dir/$name.odb
  read_constraints constraints/func.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
  puts "loaded $::build_dir/$name.odb"
}

# Write a stage's timing report and print its summary
proc write_timing_report {name {with_clocks 0}} {
  set report $::report_dir/${name}_timing.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  if {$with_clocks} {
    report_clock_latency -digits 3 >> $report
    report_clock_skew -digits 3 >> $report
  }
  report_tns -digits 3 >> $report
  report_wns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts "wrote $report"
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -min -digits 3
  report_design_area
}

# Save a stage, from the power grid on only once every supply pin is on its net, and never with
# a spare that is loose
proc save_stage {name} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    check_supplies
  }
  check_spares_fixed
  write_db $::build_dir/$name.odb
  puts "wrote $::build_dir/$name.odb"
}

# Fix the spares again after antenna repair
# repair_antennas holds the cells on each repaired net in place while it legalizes its diodes and
# leaves them all PLACED afterwards, fixed cells too. A spare flop on a long clock net met this.
proc refix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      puts "fixed [$inst getName] again after antenna repair"
    }
  }
}

# Stop on a spare that is not fixed or not do-not-touch
proc check_spares_fixed {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] \
        && ([$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch])} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] spare cells are loose: [lrange $loose 0 9]"
  }
}

# Units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros found by the instance patterns
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return [lsort -stride 2 -index 0 $found]
}

# Clock root of a pin, walking back through buffers, inverters and clock gates
set clock_inputs {sg13g2_buf_ A sg13g2_inv_ A sg13g2_slgcp_ CLK sg13g2_lgcp_ CLK}

proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    dict for {prefix pin} $::clock_inputs {
      if {[string match $prefix* [[$inst getMaster] getName]]} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return ""
    }
    set iterm [$inst findITerm $input]
  }
}

# Stop on an endpoint without a constraint
# Run once the scan chains are stitched; before that every scan data pin is open.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "the constraints leave endpoints, clocks or loops unchecked"
  }
  puts "constraints cover every endpoint"
}

# Stop on a supply pin that is not on its net
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on their net: [lrange $loose 0 9]"
  }
}

# Stop on a macro outside the core, off the manufacturing grid or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst [lindex $macros $index]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend problems "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] not fixed"
    }
    foreach other [lrange $macros [expr {$index + 1}] end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macros: [join $problems {, }]"
  }
  puts "[llength $macros] macros inside the core, on the grid, apart"
}

# Clock insertion and skew report

source flow/load.tcl
set database build/flow/final.odb
if {[info exists ::env(CLOCK_DATABASE)]} {
  set database $::env(CLOCK_DATABASE)
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}

# The specification's limits, in ns
# A variable of the same name in the environment tightens a limit, to show a miss.
set limits {
  CLOCK_CORE_INSERTION_LIMIT 2.7
  CLOCK_CORE_SKEW_LIMIT      0.8
  CLOCK_LANE_INSERTION_LIMIT 1.5
  CLOCK_LANE_SKEW_LIMIT      0.5
}
dict for {name value} $limits {
  if {[info exists ::env($name)]} {
    dict set limits $name $::env($name)
  }
}

# Read one corner, so that every arrival belongs to it
set ::cell_views [dict merge $::cell_views {typ sg13g2_stdcell_typ_1p20V_25C}]
set ::sram_views [dict merge $::sram_views {typ typ_1p20V_25C}]
read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
puts "clock report on $database at the $corner corner"

# Parasitics from the routed wires, or from placement before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/clock_report_extracted.spef
  scale_spef $build_dir/clock_report_extracted.spef $build_dir/clock_report_$corner.spef $corner
  read_spef $build_dir/clock_report_$corner.spef
  puts "parasitics extracted from the routed wires, capacitance scaled by\
    [dict get $capacitance_scales $corner] for the $corner corner"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Clock gate cells, by the Liberty clock pin that clocks no register
set gate_cells [dict create]
foreach pin [get_lib_pins -quiet -filter "is_clock == 1 && is_register_clock == 0" */*/*] {
  set cell [get_property $pin lib_cell]
  if {![get_property $cell is_memory]} {
    dict set gate_cells [get_name $cell] [get_name $pin]
  }
}

# Buffers and inverters, by their Liberty cell
set buffer_cells [dict create]
proc is_buffer {master} {
  global buffer_cells
  if {![dict exists $buffer_cells $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set buffer_cells $master \
      [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $buffer_cells $master]
}

# Clock port and gating of a clock net, walking back through buffers, inverters and gates
# Each net is walked once.
set net_sources [dict create]
proc clock_source {net} {
  global net_sources gate_cells
  if {[dict exists $net_sources $net]} {
    return [dict get $net_sources $net]
  }
  set source [list "" 0]
  foreach bterm [$net getBTerms] {
    set source [list [$bterm getName] 0]
  }
  set driver [$net getFirstOutput]
  if {[lindex $source 0] eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[dict exists $gate_cells $master]} {
      set input [$inst findITerm [dict get $gate_cells $master]]
    } elseif {[is_buffer $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      lassign [clock_source [$input getNet]] port gated
      set source [list $port [expr {$gated || [dict exists $gate_cells $master]}]]
    }
  }
  dict set net_sources $net $source
  return $source
}

# Count the clock pins behind a gate in the netlist, through buffers, inverters and further gates
proc gated_loads {net} {
  global gate_cells
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    set master [[$inst getMaster] getName]
    set passes [expr {[dict exists $gate_cells $master] || [is_buffer $master]}]
    if {$passes && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [gated_loads [$output getNet]]
    } elseif {!$passes} {
      incr count
    }
  }
  return $count
}

# Count each clock's gates and the clock pins behind them, from the outermost gates
set gate_count [dict create]
set gated_expected [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $gate_cells $master]} {
    continue
  }
  set clock_net [[$inst findITerm [dict get $gate_cells $master]] getNet]
  set output [$inst getFirstOutput]
  if {$clock_net eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [clock_source $clock_net] port behind_gate
  dict incr gate_count $port
  if {!$behind_gate} {
    dict incr gated_expected $port [gated_loads [$output getNet]]
  }
}

# A case may change the constraints in memory, to show a miss
if {[info exists ::env(CLOCK_CASE)]} {
  puts "applying $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

# Arrival of the rising edge at every sink, macro clock pins counted
# Sinks behind clock gates count with the delay through their gate, and the gates' own clock
# pins are no sinks.
puts "sinks are register and SRAM clock pins (the SRAM pins also counted under macros), and gated"
puts "counts the sinks behind a clock gate, timed through it. Arrivals carry the constraints' on-chip"
puts "variation derates. Insertion is the latest late arrival, and skew the latest late arrival less"
puts "the earliest early arrival, with no common-path pessimism removed."
set failures 0
puts [format "%-10s %-6s %6s %6s %5s %6s %10s %6s %6s %6s %6s  %s" clock corner sinks macros \
  gates gated insertion limit skew limit earliest verdict]
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set kind [expr {$clock eq "core_clk" ? "CORE" : "LANE"}]
  set insertion_limit [dict get $limits CLOCK_${kind}_INSERTION_LIMIT]
  set skew_limit [dict get $limits CLOCK_${kind}_SKEW_LIMIT]
  set sinks {}
  set macros 0
  set gated 0
  set earliest inf
  set latest -inf
  set latest_early 0

  # Keep the clock pins that this clock reaches, since a two-port SRAM lists both its clocks
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $gate_cells [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend sinks $pin
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
    if {[lindex [clock_source [$iterm getNet]] 1]} {
      incr gated
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set earliest [expr {min($earliest, $early)}]
    if {$late > $latest} {
      set latest $late
      set latest_early $early
    }
  }

  # Fail a clock timed without the late and early derates, seen at its latest sink
  set derated [expr {[llength $sinks] > 0 && $latest >= 1.05 * $latest_early}]
  if {!$derated} {
    puts "$clock: the latest sink's late arrival is within 5% of its early arrival, so the\
      on-chip variation derates are missing"
  }

  # Fail a clock whose gated registers the timer does not reach
  set gates [expr {[dict exists $gate_count $clock] ? [dict get $gate_count $clock] : 0}]
  set expected [expr {[dict exists $gated_expected $clock] ? [dict get $gated_expected $clock] : 0}]
  if {$gated != $expected} {
    puts "$clock: the timer reaches $gated of the $expected clock pins behind its clock gates"
  }
  set skew [expr {$latest - $earliest}]
  set ok [expr {[llength $sinks] > 0 && $derated && $gated == $expected && $latest <= $insertion_limit \
    && $skew <= $skew_limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-10s %-6s %6d %6d %5d %6d %10.3f %6.2f %6.3f %6.2f %6.3f  %s" $clock $corner \
    [llength $sinks] $macros $gates $gated $latest $insertion_limit $skew $skew_limit $earliest \
    [expr {$ok ? "PASS" : "FAIL"}]]
}

# Verdict
if {$failures} {
  puts "clock report at $corner: $failures clocks FAILED"
  exit 1
}
puts "clock report at $corner: all clocks PASSED"

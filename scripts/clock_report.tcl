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

# Take the tree's own arrivals, without the on-chip variation derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0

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
  write_spef $build_dir/clock_report_$corner.spef
  read_spef $build_dir/clock_report_$corner.spef
  puts "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Arrival of the rising edge at every sink, macro clock pins counted
puts "sinks are register and SRAM clock pins (the SRAM pins also counted under macros);"
puts "insertion is the latest arrival and skew the spread of arrivals, without derates"
set failures 0
puts [format "%-10s %-6s %6s %6s %10s %6s %6s %6s %6s  %s" clock corner sinks macros \
  insertion limit skew limit earliest verdict]
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set kind [expr {$clock eq "core_clk" ? "CORE" : "LANE"}]
  set insertion_limit [dict get $limits CLOCK_${kind}_INSERTION_LIMIT]
  set skew_limit [dict get $limits CLOCK_${kind}_SKEW_LIMIT]
  set sinks {}
  set macros 0
  set earliest inf
  set latest -inf

  # Keep the clock pins that this clock reaches, since a two-port SRAM lists both its clocks
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    lappend sinks $pin
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr macros
    }
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set skew [expr {$latest - $earliest}]
  set ok [expr {[llength $sinks] > 0 && $latest <= $insertion_limit && $skew <= $skew_limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-10s %-6s %6d %6d %10.3f %6.2f %6.3f %6.2f %6.3f  %s" $clock $corner \
    [llength $sinks] $macros $latest $insertion_limit $skew $skew_limit $earliest \
    [expr {$ok ? "PASS" : "FAIL"}]]
}

# Verdict
if {$failures} {
  puts "clock report at $corner: $failures clocks FAILED"
  exit 1
}
puts "clock report at $corner: all clocks PASSED"

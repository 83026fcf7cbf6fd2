# Liberty model against flat timing

# A model figure passes within 5 ps or 1% of the flat one, whichever is larger. The model
# writer times the same netlist and parasitics, so a correct model differs only by the lookup
# along its load axis, far less than a model written at another corner's parasitics.
set tolerance_ns 0.005
set tolerance_fraction 0.01

# One port of each interface, its clock and direction
set probes {
  lane_data0[0]     lane_clk0 input
  ctrl_in_tdata[0]  core_clk  input
  out_tdata[0]      core_clk  output
  ctrl_out_tdata[0] core_clk  output
}

# Stop with a failure line
proc fail {message} {
  puts "LIBERTY FAIL: $message"
  exit 1
}

# Inputs
if {![info exists ::env(LIBERTY_CORNER)]} {
  fail "no corner given (LIBERTY_CORNER is slow, typ or fast)"
}
set corner $::env(LIBERTY_CORNER)
set cell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_views {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
if {![dict exists $cell_views $corner]} {
  fail "unknown corner $corner: slow, typ or fast"
}

# Setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [setting LIBERTY_DATABASE build/flow/final.odb]
set model [setting LIBERTY_MODEL_[string toupper $corner] views/daisy_rxfe_$corner.lib]
set spef [setting LIBERTY_SPEF_[string toupper $corner] build/flow/views/daisy_rxfe_$corner.spef]
set sdc [setting LIBERTY_SDC build/flow/views/func_no_driver.sdc]
set scratch_dir [setting LIBERTY_SCRATCH build/checks/liberty]
file mkdir $scratch_dir

# Corner's cell and SRAM libraries
foreach variable {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform_dir/lib/[dict get $cell_views $corner].lib]
foreach master {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $sram_dir/${master}_[dict get $sram_views $corner].lib
}
foreach file [concat [list $database $model $spef $sdc] $libraries] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Apply a case that breaks the model on purpose
if {[info exists ::env(LIBERTY_CASE)] && $::env(LIBERTY_CASE) ne ""} {
  puts "applying $::env(LIBERTY_CASE)"
  if {[catch {source $::env(LIBERTY_CASE)} message]} {
    fail "case $::env(LIBERTY_CASE): $message"
  }
}

puts "corner $corner"
puts "model: $model"
puts "database: $database"
puts "parasitics: $spef"
puts "constraints: $sdc"

# Model text and units
set handle [open $model]
set model_text [read $handle]
close $handle
if {![regexp {^\s*library\s*\(\s*"?([^")]*)"?\s*\)} $model_text -> library_name]} {
  fail "$model does not start with a library group"
}
if {![regexp {time_unit\s*:\s*"1ns"\s*;} $model_text] \
    || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)} $model_text]} {
  fail "$model does not give times in ns and capacitances in pF"
}
puts "model library: $library_name"
puts [format "tolerance: %g ps or %g%% of the flat figure, whichever is larger" \
  [expr {$tolerance_ns * 1000}] [expr {$tolerance_fraction * 100}]]

# Body of the group that opens at an index, up to its closing brace
proc group_body {text open} {
  set depth 0
  set index $open
  set length [string length $text]
  while {$index < $length} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
      }
    }
    incr index
  }
  error "group at $open is not closed"
}

# Every group of a kind in the text, as a list of argument and body pairs
proc liberty_groups {text kind} {
  set groups {}
  foreach {whole argument} [regexp -all -indices -inline "(?:^|\[^A-Za-z_\])$kind\\s*\\((\[^)\]*)\\)\\s*\\\{" $text] {
    lappend groups [string trim [string range $text {*}$argument] {" }] \
      [group_body $text [lindex $whole 1]]
  }
  return $groups
}

# Simple attribute of a group body, outside its inner groups
proc liberty_attribute {body name} {
  set top [regsub -all {\{[^{}]*\}} $body {}]
  while {[regsub -all {\{[^{}]*\}} $top {} top]} {}
  if {![regexp "(?:^|\\s)$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $top -> value]} {
    return ""
  }
  return [string trim $value]
}

# Numbers of a quoted list attribute such as values("...")
proc liberty_numbers {body name} {
  if {![regexp "$name\\s*\\((\[^)\]*)\\)" $body -> text]} {
    return ""
  }
  set numbers {}
  foreach item [split [string map {\" "" \\ "" \n " "} $text] ", "] {
    if {$item eq ""} {
      continue
    }
    if {![string is double -strict $item]} {
      error "$name holds '$item'"
    }
    lappend numbers $item
  }
  return $numbers
}

# Pins of the model by name
set model_pins [dict create]
foreach {name body} [liberty_groups $model_text pin] {
  dict lappend model_pins $name $body
}
puts "model pins: [dict size $model_pins]"

# One pin's timing group for a related pin and a timing type
proc model_arc {pin related type} {
  if {![dict exists $::model_pins $pin]} {
    error "no pin $pin in the model"
  }
  set bodies [dict get $::model_pins $pin]
  if {[llength $bodies] != 1} {
    error "pin $pin appears [llength $bodies] times in the model"
  }
  set pin_body [lindex $bodies 0]
  set found {}
  foreach {argument body} [liberty_groups $pin_body timing] {
    if {[liberty_attribute $body related_pin] eq $related && [liberty_attribute $body timing_type] eq $type} {
      lappend found $body
    }
  }
  if {[llength $found] != 1} {
    error "pin $pin has [llength $found] timing groups of type $type related to $related"
  }
  return [list $pin_body [lindex $found 0]]
}

# A table of a timing group at a load, interpolated linearly along its load axis
# A scalar table holds one value and takes no load.
proc model_value {arc table load} {
  set tables [liberty_groups $arc $table]
  if {[llength $tables] != 2} {
    error "no single $table table"
  }
  set body [lindex $tables 1]
  if {[regexp {index_2} $body]} {
    error "$table has a second axis"
  }
  set values [liberty_numbers $body values]
  set axis [liberty_numbers $body index_1]
  if {[llength $values] == 1 && $axis eq ""} {
    return [lindex $values 0]
  }
  if {[llength $axis] < 2 || [llength $axis] != [llength $values]} {
    error "$table has [llength $axis] load points and [llength $values] values"
  }
  if {$load < [lindex $axis 0] || $load > [lindex $axis end]} {
    error "$table does not reach a load of $load pF"
  }
  for {set index 1} {$index < [llength $axis]} {incr index} {
    if {$load <= [lindex $axis $index]} {
      break
    }
  }
  set x0 [lindex $axis [expr {$index - 1}]]
  set x1 [lindex $axis $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Flat design at the corner
foreach library $libraries {
  read_liberty $library
}
puts "reading $database"
read_db $database

# Read the constraints that the views stage wrote the model from: without the port driving cell,
# clocks propagated and no source latency
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  fail "reading $sdc: $message"
}
if {[regexp -line {^\[(WARNING|ERROR) STA-} $log]} {
  fail "$sdc gave warnings, each a query that matched nothing or a constraint dropped"
}
puts "reading $spef"
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# Remove the derates, which the model writer sets aside as well
# The chip's timing applies its own to the model's arcs.
unset_timing_derate

# Worst figure of the flat paths of one kind, in ns
# An input's setup is its delay to the register less the clock insertion plus the register's
# setup time, its hold the insertion plus the hold time less the delay. The delay counts from
# the port's own arrival, so the constraints' input delays drop out. They stay as read, because
# an input delay with a reference pin cannot be replaced in this timer.
proc flat_figure {port clock kind transition} {
  set figure ""
  if {$kind eq "clock to output"} {
    set ends [find_timing_paths -${transition}_to $port -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${transition}_from $port -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1]
  }
  foreach end $ends {
    set edge [$end target_clk_edge]
    if {$edge eq "NULL" || $edge eq "" || [get_name [$edge clock]] ne $clock \
        || [$edge transition] ne "^"} {
      continue
    }
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    if {$kind eq "clock to output"} {
      set value $arrival
    } elseif {![$end is_check]} {
      continue
    } else {
      set start [[$end path] start_path]
      if {[get_full_name [$start pin]] ne [get_full_name $port]} {
        error "a path starts at [get_full_name [$start pin]]"
      }
      set delay [expr {$arrival - [$start arrival] * 1e9}]
      set insertion [expr {[$end target_clk_delay] * 1e9}]
      set margin [expr {[$end margin] * 1e9}]
      if {$kind eq "setup"} {
        set value [expr {$delay - $insertion + $margin}]
      } else {
        set value [expr {$insertion + $margin - $delay}]
      }
    }
    if {$figure eq "" || $value > $figure} {
      set figure $value
    }
  }
  if {$figure eq ""} {
    error "no $kind path of $port on the rising edge of $clock"
  }
  return $figure
}

# Compare each figure
set rows {}
set failures 0
foreach {port clock direction} $probes {
  if {$direction eq "input"} {
    set figures {setup rise setup_rising rise_constraint setup fall setup_rising fall_constraint
      hold rise hold_rising rise_constraint hold fall hold_rising fall_constraint}
    set load 0
  } else {
    set figures {"clock to output" rise rising_edge cell_rise "clock to output" fall rising_edge cell_fall}
  }
  foreach {kind transition type table} $figures {
    if {[catch {
      if {[llength [get_ports -quiet $port]] != 1} {
        error "no port $port in $database"
      }
      lassign [model_arc $port $clock $type] pin_body arc

      # Look an output's table up at the load that the flat driver sees: the pin's capacitance,
      # which the writer sets to the block's own wire and pin load, plus the port load.
      if {$direction eq "output"} {
        set pin_capacitance [liberty_attribute $pin_body capacitance]
        if {![string is double -strict $pin_capacitance]} {
          error "pin $port has no capacitance"
        }
        set load [expr {$pin_capacitance + [sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
      }
      set model_figure [model_value $arc $table $load]
      set flat [flat_figure [get_ports $port] $clock $kind $transition]
    } message]} {
      fail "$corner $port $kind $transition: $message"
    }
    set difference [expr {$model_figure - $flat}]
    set allowed [expr {max($tolerance_ns, $tolerance_fraction * abs($flat))}]
    set result [expr {abs($difference) <= $allowed ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    set shown [expr {abs($difference) < 0.00005 ? 0.0 : $difference}]
    set row [format "%-6s %-18s %-21s %8.4f %8.4f %8.4f %7.4f  %s" $corner $port "$kind $transition" \
      $model_figure $flat $shown $allowed $result]
    puts "LIBERTY ROW $row"
    lappend rows $row
  }
}

puts "$corner corner: [llength $rows] figures, $failures outside the tolerance"
if {$failures} {
  puts "LIBERTY CORNER FAIL: $corner"
  exit 1
}
puts "LIBERTY CORNER PASS: $corner"

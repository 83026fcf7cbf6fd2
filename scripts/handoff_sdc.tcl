# Hand-off constraints

source flow/load.tcl
set ::clock_tree_built 1

# One mode at one corner a session, as sign-off times them
# The timer cannot drop a budget that has a reference pin, and with a second corner loaded the
# helper picks one register for both corners, which is not the register that sign-off picks at
# either of them.
set mode ""
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}
if {$mode ni {func shift}} {
  error "set HANDOFF_MODE to func or shift"
}
set corner ""
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
}
set cell_views [dict merge $cell_views {typ sg13g2_stdcell_typ_1p20V_25C}]
set sram_views [dict merge $sram_views {typ typ_1p20V_25C}]
if {![dict exists $cell_views $corner]} {
  error "set HANDOFF_CORNER to slow, fast or typ"
}

set database $build_dir/final.odb
if {[info exists ::env(HANDOFF_DATABASE)] && $::env(HANDOFF_DATABASE) ne ""} {
  set database $::env(HANDOFF_DATABASE)
}
set spef $build_dir/views/daisy_rxfe_$corner.spef
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  set spef $::env(HANDOFF_SPEF)
}
set output_dir $build_dir/views
if {[info exists ::env(HANDOFF_DIR)] && $::env(HANDOFF_DIR) ne ""} {
  set output_dir $::env(HANDOFF_DIR)
}
set helper /opt/signoff/sdc.tcl
foreach file [list $database $helper constraints/$mode.sdc $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Routed block at the one corner, with its parasitics
read_libraries [list $corner]
read_db $database
read_spef $spef
puts "read $database with $spef at the $corner corner ([dict get $cell_views $corner])"

# Standard SDC commands, each written out as it is called, and the queries that find their objects
# The constraints' own Tcl (set, foreach, if) runs as usual and is not written.
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group set_units current_instance
}
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers
}

namespace eval ::handoff {
  variable chosen [dict create]
}

# One Tcl word, with a query result replaced by the query that found it
proc ::handoff::word {value} {
  variable text
  if {[dict exists $text $value]} {
    return [dict get $text $value]
  }
  if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $value]} {
    error "an SDC argument holds timer objects that no query of the constraints returned: $value"
  }

  # Put a list of patterns on one line
  if {[string is list $value] && [llength $value] > 1 && ![regexp {[\s{}\\]} [join $value ""]]} {
    set value [join $value " "]
  }
  return [list $value]
}

# Comment blocks of the constraints between two lines, without their indent
proc ::handoff::comments {first last} {
  variable lines
  set blocks {}
  set block {}
  for {set number [expr {$first + 1}]} {$number < $last} {incr number} {
    set line [string trim [lindex $lines [expr {$number - 1}]]]
    if {[string match #* $line]} {
      lappend block $line
    } elseif {[llength $block]} {
      lappend blocks $block
      set block {}
    }
  }
  if {[llength $block]} {
    lappend blocks $block
  }
  return $blocks
}

# Line of the calling command in the constraints, and of its innermost loop
proc ::handoff::site {} {
  variable file
  set command_line ""
  set loop_line 0
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || [dict get $frame file] ne $file} {
      continue
    }
    if {$command_line eq ""} {
      set command_line [dict get $frame line]
    } elseif {[regexp {^\s*(foreach|for|while)\s} [dict get $frame cmd]]} {
      set loop_line [dict get $frame line]
      break
    }
  }
  if {$command_line eq ""} {
    error "cannot find the constraints' line of an SDC command"
  }
  return [list $command_line $loop_line]
}

# Write one SDC command with the comments that lead to it
proc ::handoff::record {command arguments} {
  variable written
  variable last_line
  lassign [site] line loop_line
  set from [expr {$line > $last_line ? $last_line : $loop_line}]
  foreach block [comments $from $line] {
    if {[llength $written]} {
      lappend written ""
    }
    lappend written {*}$block
  }
  set last_line $line
  lappend written [join [concat $command [lmap argument $arguments { word $argument }]]]
}

# Evaluate one mode's constraints and return the SDC text of its commands
proc ::handoff::constraints {sdc} {
  variable text [dict create]
  variable lines
  variable written {}
  variable last_line 0
  variable file [file normalize $sdc]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  namespace eval ::handoff::sdc {}
  foreach command $::sdc_commands {
    proc ::handoff::sdc::$command {args} [format {
      ::handoff::record %1$s $args
      set call [linsert $args 0 ::%1$s]
      uplevel 1 $call
    } $command]
  }
  foreach query $::sdc_queries {
    proc ::handoff::sdc::$query {args} [format {
      set call [linsert $args 0 ::%1$s]
      set found [uplevel 1 $call]
      if {$found ne ""} {
        dict set ::handoff::text $found "\[[join [concat %1$s [lmap argument $args { ::handoff::word $argument }]]]\]"
      }
      return $found
    } $query]
  }

  # Load the helper once, and replace its budget reference by the pin it chose
  proc ::handoff::sdc::source {file} {
    if {[file normalize $file] ne [file normalize $::helper]} {
      error "the constraints source $file, which the hand-off SDC cannot carry"
    }
    if {[info procs ::at_mean_arrival] eq ""} {
      uplevel #0 [list ::source $file]
    }
  }
  proc ::handoff::sdc::at_mean_arrival {clock} {
    set words [::at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival $clock gave no reference pin: the block has no clock tree"
    }
    set pin [lindex $words $at+1]
    set name [sta::get_full_name $pin]
    dict set ::handoff::text $pin "\[[list get_pins $name]\]"
    dict set ::handoff::chosen $clock $name
    return $words
  }

  # Stop on any warning, as the flow does
  utl::redirectStringBegin
  set failed [catch {namespace eval ::handoff::sdc [list ::source $file]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $log]
  if {$warnings} {
    error "$sdc gave $warnings warnings, each a query that matched nothing or a constraint dropped"
  }
  return $written
}

# Write the hand-off SDC of the mode at this corner and grade
# The files of the 135 MHz grade carry its name, those of the 120 MHz grade keep release 1.4's.
set grade [expr {$::env(GRADE_PERIOD_NS) eq "7.407" ? "135 MHz" : "120 MHz"}]
set grade_name [expr {$grade eq "135 MHz" ? "daisy_rxfe_135" : "daisy_rxfe"}]
set body [::handoff::constraints constraints/$mode.sdc]
file mkdir $output_dir
set file $output_dir/${grade_name}_${mode}_$corner.sdc
set handle [open $file w]
puts $handle "# Generated by scripts/handoff_sdc.tcl for the $mode mode at the $corner corner of the $grade grade; use it at that corner only."
puts $handle "# Written from the routed block and constraints/$mode.sdc with [dict get $cell_views $corner]; do not edit."
puts $handle "# Each port budget counts from the clock pin of the register nearest the mean clock arrival"
puts $handle "# at this corner, so the files of other corners name other registers. Clocks are propagated"
puts $handle "# through the block's trees."
puts $handle ""
puts $handle [join $body \n]
close $handle
puts "wrote $file: [llength $body] lines"
dict for {clock pin} $::handoff::chosen {
  puts [format "  %-10s %-60s mean %.4f ns" $clock $pin [mean_clock_arrival $clock]]
}

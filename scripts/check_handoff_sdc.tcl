# Hand-off SDC check

# Figures agree within this, in ns
set tolerance 0.001

set modes {func shift}
set corners {slow fast typ}

proc fail {message} {
  puts "HANDOFF-SDC FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Timing session: one mode at one corner with one set of constraints
# It prints its figures as FIGURE, REFERENCE and PORT lines for the driver below.
if {[setting HANDOFF_SESSION ""] ne ""} {
  lassign $::env(HANDOFF_SESSION) mode corner kind sdc handoff_sdc spef database

  # Libraries of the one corner
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set cell_views {
    slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C typ sg13g2_stdcell_typ_1p20V_25C
  }
  set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
  read_liberty $platform_dir/lib/[dict get $cell_views $corner].lib
  foreach master {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $sram_dir/${master}_[dict get $sram_views $corner].lib
  }

  # Routed block with its extracted parasitics
  read_db $database
  read_spef $spef

  # Constraints, stopping on any warning
  set ::clock_tree_built 1
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[regexp -all -line {^\[(WARNING|ERROR) STA-} $log]} {
    error "$sdc gave warnings while it was read"
  }
  if {$kind eq "hand-off" && [info commands ::at_mean_arrival] ne ""} {
    error "$sdc loaded the sign-off helper procedures"
  }

  # Time as sign-off does, with the parasitics read again after the constraints
  # Once a budget has asked for a clock arrival, each net keeps the reduced model that it had
  # before set_load, until the SPEF is read again.
  set_propagated_clock [all_clocks]
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef

  # Worst slacks and unconstrained endpoints
  puts [format "FIGURE setup %.6f" [worst_slack -max]]
  puts [format "FIGURE hold %.6f" [worst_slack -min]]
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set report [utl::redirectStringEnd]
  set unconstrained 0
  if {[string trim $report] ne ""} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained]} {
      error "cannot read check_setup: $report"
    }
  }
  puts "FIGURE unconstrained $unconstrained"

  # Early or late arrival of a clock's rising edge at a register clock pin
  proc clock_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
        set time [$path arrival]
        if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
          set found $time
        }
      }
    }
    $paths finish
    if {$found eq ""} {
      error "no $side arrival of $clock at [get_full_name $pin]"
    }
    return $found
  }

  # Register that sign-off picks for each budget at this corner, and the hand-off SDC's
  if {$kind eq "project"} {
    set handle [open $handoff_sdc]
    set text [read $handle]
    close $handle
    set references [dict create]
    foreach {match clock braced plain} [regexp -all -inline -- \
        {-clock (\S+) -reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $text] {
      dict set references $clock $braced$plain 1
    }
    dict for {clock names} $references {
      if {[dict size $names] != 1} {
        error "$handoff_sdc names [dict size $names] reference pins for $clock"
      }
      set words [at_mean_arrival $clock]
      set project_pin [lindex $words [lsearch -exact $words -reference_pin]+1]
      set handoff_pin [get_pins [dict keys $names]]
      set shifts {}
      foreach side {min max} {
        lappend shifts [format %.3f [expr {([clock_arrival $handoff_pin $clock $side] \
          - [clock_arrival $project_pin $clock $side]) * 1e12}]]
      }
      puts "REFERENCE $clock [get_full_name $project_pin] [get_full_name $handoff_pin] [join $shifts]"
    }
  }

  # Worst path through each port, none where no path is timed
  proc port_slack {direction port side} {
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side]
    if {![llength $ends]} {
      return none
    }
    return [format %.6f [get_property [lindex $ends 0] slack]]
  }
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port [lsort [lmap port $ports { get_full_name $port }]] {
      puts "PORT $direction $port [port_slack $direction $port max] [port_slack $direction $port min]"
    }
  }
  puts "SESSION DONE"
  exit 0
}

# Comparison of both sets of constraints, stopping with a FAIL line on any error
if {[catch {

  # Inputs, with the hand-off files of the grade that GRADE_PERIOD_NS names
  set grade_name [expr {$::env(GRADE_PERIOD_NS) eq "7.407" ? "daisy_rxfe_135" : "daisy_rxfe"}]
  puts "grade of $::env(GRADE_PERIOD_NS) ns, hand-off files ${grade_name}_MODE_CORNER.sdc"
  set database [setting HANDOFF_DATABASE build/flow/final.odb]
  set handoff_dir [setting HANDOFF_DIR build/flow/views]
  set work_dir [setting HANDOFF_WORK build/checks/handoff_sdc]
  set threads [setting HANDOFF_THREADS 4]
  set parasitics build/signoff/daisy_rxfe_135/parasitics
  set spef [dict create \
    slow [setting HANDOFF_SPEF_SLOW $parasitics/slow_1p08V_125C.spef] \
    fast [setting HANDOFF_SPEF_FAST $parasitics/fast_1p32V_m40C.spef] \
    typ [setting HANDOFF_SPEF_TYP $parasitics/typ_1p20V_25C.spef]]
  foreach file [concat [list $database /opt/signoff/sdc.tcl] [dict values $spef]] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  foreach mode $modes {
    if {![file readable constraints/$mode.sdc]} {
      fail "cannot read constraints/$mode.sdc"
    }
    foreach corner $corners {
      set file $handoff_dir/${grade_name}_${mode}_$corner.sdc
      if {![file readable $file]} {
        fail "cannot read $file"
      }
    }
  }
  file mkdir $work_dir

  # Apply a case that breaks a copy of the hand-off SDC on purpose
  # The case may narrow the modes and corners that are compared.
  set case [setting HANDOFF_CASE ""]
  if {$case ne ""} {
    puts "applying $case"
    set copy_dir $work_dir/case
    file delete -force $copy_dir
    file mkdir $copy_dir
    foreach mode $modes {
      foreach corner $corners {
        file copy -force $handoff_dir/${grade_name}_${mode}_$corner.sdc $copy_dir/
      }
    }
    set handoff_dir $copy_dir
    if {[catch {source $case} message]} {
      fail "the case $case did not apply: $message"
    }
  }

  # Start one timing session in the background, its output in a log
  # The pipe is opened for writing because its output goes to the log, and closing it waits for
  # the session to end.
  proc start_session {mode corner kind} {
    set handoff_sdc $::handoff_dir/${::grade_name}_${mode}_$corner.sdc
    set sdc [expr {$kind eq "project" ? "constraints/$mode.sdc" : $handoff_sdc}]
    set log $::work_dir/${mode}_${corner}_$kind.log
    set ::env(HANDOFF_SESSION) [list $mode $corner $kind $sdc $handoff_sdc [dict get $::spef $corner] $::database]
    set pipe [open |[list [info nameofexecutable] -no_splash -threads $::threads -exit [info script] >& $log] w]
    unset ::env(HANDOFF_SESSION)
    return [list $mode $corner $kind $log $pipe]
  }

  # Wait for a session to end and read its figures
  # It returns the figures, or an error message for a crash or a missing figure.
  proc finish_session {session} {
    lassign $session mode corner kind log pipe
    set failed [catch {close $pipe} message]
    set name "the $mode $corner session with the $kind constraints"
    if {![file readable $log]} {
      return [list error "$name wrote no log $log"]
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {$failed || ![regexp -line {^SESSION DONE$} $text]} {
      puts [join [lrange [split [string trim $text] \n] end-9 end] \n]
      return [list error "$name did not finish (log $log)"]
    }
    set figures [dict create reference {}]
    foreach line [split $text \n] {
      if {[regexp {^FIGURE (\S+) (\S+)$} $line -> figure value]} {
        dict set figures $figure $value
      } elseif {[regexp {^PORT (input|output) (\S+) (\S+) (\S+)$} $line -> direction port setup hold]} {
        dict set figures port $direction $port [list $setup $hold]
      } elseif {[regexp {^REFERENCE (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock project handoff early late]} {
        dict set figures reference $clock [list $project $handoff $early $late]
      }
    }
    foreach figure {setup hold unconstrained port} {
      if {![dict exists $figures $figure]} {
        return [list error "$name gave no $figure figure (log $log)"]
      }
    }
    foreach figure {setup hold} {
      if {![string is double -strict [dict get $figures $figure]]} {
        return [list error "cannot read the $figure slack [dict get $figures $figure] in $log"]
      }
    }
    return [list figures $figures]
  }

  # Both sets of constraints for each mode and corner, the two sessions in parallel
  puts "database: $database"
  puts "hand-off SDC: $handoff_dir"
  puts "modes: $modes, corners: $corners"
  set results [dict create]
  foreach mode $modes {
    foreach corner $corners {
      puts -nonewline [format "%-6s %-5s project and hand-off sessions " $mode $corner]
      flush stdout
      set start [clock seconds]
      set sessions {}
      set errors {}
      foreach kind {project hand-off} {
        if {[catch {lappend sessions [start_session $mode $corner $kind]} message]} {
          lappend errors "the $mode $corner session with the $kind constraints did not start: $message"
          break
        }
      }
      set outcomes [lmap session $sessions { finish_session $session }]
      foreach session $sessions outcome $outcomes {
        lassign $outcome status value
        if {$status eq "error"} {
          lappend errors $value
        } else {
          dict set results $mode $corner [lindex $session 2] $value
        }
      }
      if {[llength $errors]} {
        puts "failed"
        fail [join $errors "; "]
      }
      puts "done in [expr {[clock seconds] - $start}] s"
    }
  }

  set failures {}
  proc judge {label miss} {
    if {$miss} {
      lappend ::failures $label
      return FAIL
    }
    return PASS
  }

  # Difference of two slacks beyond the tolerance, compared in fs to avoid rounding
  set largest_change 0.0
  proc beyond {a b} {
    set ::largest_change [expr {max($::largest_change, abs($b - $a))}]
    return [expr {round(abs($b - $a) * 1e6) > round($::tolerance * 1e6)}]
  }

  # Budget references
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set references [dict get $results $mode $corner project reference]
      if {![dict size $references]} {
        fail "the $mode $corner hand-off SDC names no reference pin"
      }
      dict for {clock values} $references {
        lassign $values project handoff early late
        set result [judge "$mode $corner $clock reference" [expr {$project ne $handoff}]]
        lappend rows [format "%-6s %-5s %-10s %+7.2f %+7.2f  %s" $mode $corner $clock $early $late $result]
        lappend rows "         sign-off: $project"
        lappend rows "         hand-off: $handoff"
      }
    }
  }
  puts ""
  puts "Budget reference of each clock: sign-off's register at the corner and the hand-off SDC's,"
  puts "which must be the same register, with the shift of the early and the late clock arrival (ps)"
  puts ""
  puts [format "%-6s %-5s %-10s %7s %7s  %s" mode corner clock early late result]
  foreach row $rows {
    puts $row
  }

  # Worst slacks
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set project [dict get $results $mode $corner project]
      set handoff [dict get $results $mode $corner hand-off]
      foreach check {setup hold} {
        set a [dict get $project $check]
        set b [dict get $handoff $check]
        set result [judge "$mode $corner $check slack" [beyond $a $b]]
        lappend rows [format "%-6s %-5s %-6s %9.4f %9.4f %+8.4f  %s" $mode $corner $check $a $b \
          [expr {$b - $a}] $result]
      }
    }
  }
  puts ""
  puts [format "Worst slack with the project's constraints and with the hand-off SDC (ns), allowed to differ by %.4f" \
    $tolerance]
  puts ""
  puts [format "%-6s %-5s %-6s %9s %9s %8s  %s" mode corner check project hand-off change result]
  foreach row $rows {
    puts $row
  }

  # Unconstrained endpoints and port paths
  # Every port keeps its checks and each group's worst slack agrees, so that a budget left out
  # shows even where its port holds no worst path.
  proc worst {values} {
    set found none
    foreach value $values {
      if {$value ne "none" && ($found eq "none" || $value < $found)} {
        set found $value
      }
    }
    return $found
  }
  proc show {value} {
    if {$value eq "none"} {
      return none
    }
    return [format %.4f $value]
  }
  set rows {}
  proc add_row {mode corner figure a b change result} {
    lappend ::rows [format "%-6s %-5s %-24s %9s %9s %8s  %s" $mode $corner $figure $a $b $change $result]
  }
  foreach mode $modes {
    foreach corner $corners {
      set project [dict get $results $mode $corner project]
      set handoff [dict get $results $mode $corner hand-off]
      set a [dict get $project unconstrained]
      set b [dict get $handoff unconstrained]
      add_row $mode $corner "unconstrained endpoints" $a $b [format %+d [expr {$b - $a}]] \
        [judge "$mode $corner unconstrained endpoints" [expr {$a != $b}]]
      foreach direction {input output} {
        set project_ports [dict get $project port $direction]
        set handoff_ports [dict get $handoff port $direction]
        if {[lsort [dict keys $project_ports]] ne [lsort [dict keys $handoff_ports]]} {
          fail "the $mode $corner sessions list different $direction ports"
        }
        foreach {index check} {0 setup 1 hold} {
          set label "$mode $corner $direction $check"
          set project_values {}
          set handoff_values {}
          set lost {}
          set moved 0
          set largest 0.0
          dict for {port values} $project_ports {
            set a [lindex $values $index]
            set b [lindex [dict get $handoff_ports $port] $index]
            lappend project_values $a
            lappend handoff_values $b
            if {($a eq "none") != ($b eq "none")} {
              lappend lost $port
            } elseif {$a ne "none"} {
              incr moved [beyond $a $b]
              set largest [expr {max($largest, abs($b - $a))}]
            }
          }
          set a [llength [lsearch -all -not -exact $project_values none]]
          set b [llength [lsearch -all -not -exact $handoff_values none]]
          add_row $mode $corner "$direction $check, timed" $a $b [format %+d [expr {$b - $a}]] \
            [judge "$label ports timed" [expr {[llength $lost] > 0}]]
          if {[llength $lost]} {
            puts "$label: timed on one side only at [llength $lost] ports: [join [lrange $lost 0 7] " "][expr {[llength $lost] > 8 ? " ..." : ""}]"
          }
          set a [worst $project_values]
          set b [worst $handoff_values]
          set change ""
          set miss [expr {$a ne $b}]
          if {"none" ni [list $a $b]} {
            set change [format %+.4f [expr {$b - $a}]]
            set miss [beyond $a $b]
          }
          add_row $mode $corner "$direction $check, worst" [show $a] [show $b] $change \
            [judge "$label worst slack" $miss]
          add_row $mode $corner "$direction $check, most moved" "" "" [format %.4f $largest] \
            [judge "$label port slack" [expr {$moved > 0}]]
        }
      }
    }
  }
  puts ""
  puts "Unconstrained endpoints and port paths with the project's constraints and with the hand-off"
  puts "SDC: the number of ports with a timed path, the worst slack of any port path and the largest"
  puts "change of one port's slack (ns), each slack allowed to differ by [format %.4f $tolerance]"
  puts ""
  puts [format "%-6s %-5s %-24s %9s %9s %8s  %s" mode corner figure project hand-off change result]
  foreach row $rows {
    puts $row
  }
  puts ""
  puts "database: $database"
  puts "parasitics: [join [lmap corner $corners { format "%s at %s" [dict get $spef $corner] $corner }] {, }]"
  if {[llength $failures]} {
    fail "[llength $failures] figures differ: [join $failures {, }]"
  }
  puts [format "HANDOFF-SDC PASS: %s at %s, same reference registers, unconstrained endpoints and timed ports, slacks within %.1f ps of the project's constraints (largest difference %.2f ps)" \
    [join $modes " and "] [join $corners ", "] [expr {$tolerance * 1e3}] [expr {$largest_change * 1e3}]]

} message]} {
  fail "the check stopped: $message"
}

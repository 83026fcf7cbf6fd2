# Worst setup slack of each path class at the slow corner, at the grade that GRADE_PERIOD_NS names
#
# CLASS_DATABASE is a placed or routed database (default build/flow/detail_place.odb). A placed
# one is timed with placement parasitics and ideal clocks, as the placement stage times it, or with
# propagated clocks where CLASS_TREE is 1 (after the clock tree stage). With CLASS_SPEF the
# database is timed from that extraction with propagated clocks. The table goes to
# CLASS_REPORT (default build/flow/reports/path_classes_PERIOD.txt). A class that matches no
# path fails the script, as does a database or SPEF that is missing.

source flow/load.tcl

set database build/flow/detail_place.odb
if {[info exists ::env(CLASS_DATABASE)]} {
  set database $::env(CLASS_DATABASE)
}
set spef ""
if {[info exists ::env(CLASS_SPEF)]} {
  set spef $::env(CLASS_SPEF)
}
foreach file [concat [list $database] $spef] {
  if {![file readable $file]} {
    error "path classes: cannot read $file"
  }
}
set period $::env(GRADE_PERIOD_NS)
set report build/flow/reports/path_classes_$period.txt
if {[info exists ::env(CLASS_REPORT)]} {
  set report $::env(CLASS_REPORT)
}

read_libraries slow
read_db $database
set propagated [expr {$spef ne "" || ([info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE))}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints constraints/func.sdc
source $::platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Registers by unit: the first level of the instance name, with the lanes' units as one class each
# and the timing recovery's by its units; the spare flops, on no path, are left out
set registers_by_unit [dict create]
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  if {[string match $::spare_prefix* $name]} {
    continue
  }
  set parts [split $name /]
  if {[llength $parts] < 2} {
    set unit top
  } else {
    set unit [lindex $parts 0]
    regsub {^g_lane\[[0-9]\]\.} $unit {lane.} unit
    if {$unit eq "u_timing_recovery" && [llength $parts] > 2} {
      set unit $unit/[lindex $parts 1]
    }
  }
  dict lappend registers_by_unit $unit $cell
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set synchronizer_inputs [get_pins -hierarchical */sync_stage1*/D]
set reset_releases [get_pins -hierarchical */release_stage*/RESET_B]

# One line of the table: the worst path of a class
set lines {}
set failed 0
proc class_line {class args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    lappend ::lines [format "%-34s %9s  %s" $class none "no path"]
    incr ::failed
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend ::lines [format "%-34s %9.3f  %s -> %s" $class $slack $start $end]
}

foreach unit [lsort [dict keys $registers_by_unit]] {
  class_line "registers of $unit" -from [all_registers -clock_pins] -to [dict get $registers_by_unit $unit]
}
class_line "SRAM inputs" -to $macros
class_line "SRAM outputs" -from $macros
class_line "lane inputs" -from [get_ports lane_data*]
class_line "stream outputs" -to [get_ports out_*]
class_line "ring inputs" -from [get_ports {ctrl_in_* ctrl_out_tready}]
class_line "ring outputs" -to [get_ports {ctrl_out_* ctrl_in_tready}]
class_line "clock-gate enables" -to $gate_enables
class_line "crossings, 4.0 ns bound" -to $synchronizer_inputs
class_line "reset assertion, 4.0 ns bound" -to $reset_releases
class_line "reset recovery" -from [get_cells -hierarchical */release_stage2*] \
  -to [all_registers -async_pins]

set handle [open $report w]
puts $handle "Worst setup slack by path class, slow corner, period $period ns"
if {$spef ne ""} {
  puts $handle "database $database, parasitics $spef, propagated clocks"
} else {
  puts $handle "database $database, placement parasitics, [expr {$propagated ? {propagated} : {ideal}}] clocks"
}
puts $handle ""
puts $handle [format "%-34s %9s  %s" class "slack ns" "worst path"]
foreach line $lines {
  puts $handle $line
}
close $handle
puts [exec cat $report]
if {$failed} {
  error "path classes: $failed classes matched no path"
}

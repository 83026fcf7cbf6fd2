# Flow guards on bad inputs

source flow/load.tcl
set database $build_dir/global_place.odb
if {[info exists ::env(GUARD_DATABASE)]} {
  set database $::env(GUARD_DATABASE)
}
read_libraries slow
read_db $database
set block [ord::get_db_block]
puts "checking the flow's guards on $database"

set passed_bad 0

# Run a guard on a bad input, which it must stop with an error
proc expect_stop {name script} {
  global passed_bad
  if {[catch {uplevel 1 $script} message]} {
    puts "STOPPED  $name: $message"
  } else {
    puts "PASSED   $name, on a bad input"
    incr passed_bad
  }
}

# Unconstrained endpoints, before any constraint is read
expect_stop "check_constraints without constraints" {
  check_constraints
}

# A constraint whose query matches nothing
read_constraints constraints/func.sdc
expect_stop "read_constraints on a missing port" {
  read_constraints tests/cases/flow_guards/missing_port.sdc
}

# A standard cell's supply pin taken off its net
set cell [lindex [$block getInsts] 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [llength [$inst getITerms]] > 2} {
    set cell $inst
    break
  }
}
foreach iterm [$cell getITerms] {
  if {[$iterm getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
expect_stop "check_supplies with [$cell getName] off VDD" {
  check_supplies
}

# A macro moved off the manufacturing grid
set macro [$block findInst u_stats_ram0/u_ram]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 1}] $y
$macro setPlacementStatus FIRM
expect_stop "check_macros with u_stats_ram0 off the grid" {
  check_macros
}

if {$passed_bad} {
  puts "FLOW GUARDS FAIL: $passed_bad guards passed a bad input"
  exit 1
}
puts "FLOW GUARDS PASS: every guard stopped its bad input"

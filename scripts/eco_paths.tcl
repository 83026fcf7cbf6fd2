# Paths of the LP-7 and LP-11 fix

source flow/load.tcl
set ::clock_tree_built 1
set database [expr {[info exists ::env(ECO_PATHS_DATABASE)] ? $::env(ECO_PATHS_DATABASE) : "build/eco/final.odb"}]
set spef [expr {[info exists ::env(ECO_PATHS_SPEF)] ? $::env(ECO_PATHS_SPEF) : "build/eco/final.spef"}]
set corner [expr {[info exists ::env(ECO_PATHS_CORNER)] ? $::env(ECO_PATHS_CORNER) : "slow"}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# Load one corner with the extracted wires
read_libraries $corner
read_db $database
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
read_spef $spef
puts "timing $database with $spef at the $corner corner"

# Endpoints that the fix feeds, and the two rewind flops where the fix has them
set endpoints {}
foreach reader {0 1 2 3} {
  foreach register {read_pointer\\\[7\\\]$_DFFE_PN0P_ read_pointer\\\[8\\\]$_DFFE_PN0P_
      address_issued\\\[7\\\]$_DFFE_PN0P_ address_issued\\\[8\\\]$_DFFE_PN0P_ prbs_error_event$_DFF_PN0_} {
    lappend endpoints "u_deskew/u_reader$reader/$register/D"
  }
}
foreach flop {spare_36_flop spare_29_flop} {
  set pin [get_pins -quiet $flop/D]
  if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]] && ![string match spare_* [get_full_name [get_nets -of_objects $pin]]]} {
    lappend endpoints $flop/D
  }
}

# Slack at each endpoint, setup at slow and hold at fast
set check [expr {$corner eq "fast" ? "min" : "max"}]
puts [format "%-58s %9s" endpoint "$check slack"]
set worst ""
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set path [find_timing_paths -to $pin -path_delay $check]
  if {![llength $path]} {
    error "no $check path to $endpoint"
  }
  set slack [get_property $path slack]
  puts [format "%-58s %9.3f" $endpoint $slack]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $endpoint $slack]
  }
}
puts [format "worst fix endpoint %s, %s slack %.3f ns" [lindex $worst 0] $check [lindex $worst 1]]
report_checks -path_delay $check -to [get_pins [lindex $worst 0]] -fields {slew cap fanout} -digits 3
report_worst_slack -$check -digits 3

# Output stream budget left out

# Compare the functional mode at slow and fast only, which is enough to show the missing budget
# and keeps the case short
set modes {func}
set corners {slow fast}

# Drop the output delays of the stream to the matched filter from each corner's functional
# hand-off SDC, which leaves out_tdata, out_tkeep, out_tuser and out_tvalid without a budget
foreach corner $corners {
  set file $handoff_dir/${grade_name}_func_$corner.sdc
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_output_delay .*\[get_ports \{out_tdata\[\*\] } $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 2} {
    error "expected the stream's two output delays in $file, found $dropped"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "dropped the stream's -min and -max output delays from $file"
}

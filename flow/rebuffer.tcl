# Rebuffer chains

# Take out the chains of rebuffers that setup repair strings on a side path
# Each rebuffer in a chain drives only the next, so the chain is pure delay on every path through
# it; setup repair is run again afterwards.
proc is_rebuffer {inst} {
  return [expr {[string match rebuffer* [lindex [split [$inst getName] /] end]]
    && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set output [$inst getFirstOutput]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [is_rebuffer [lindex $loads 0]]} {
      lappend chained [$inst getName]
    }
  }
  puts "[llength $chained] rebuffers drive only another rebuffer"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Lane 1 without its spare groups

set removed 0
foreach flop [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop$} [$flop getName] -> group]} {
    continue
  }
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "lane_clk1"} {
    continue
  }
  foreach net [$block getNets] {
    if {[string match spare_${group}_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "removed $removed spare cells of lane 1"
if {$removed == 0} {
  error "no spare group on lane_clk1 to remove"
}

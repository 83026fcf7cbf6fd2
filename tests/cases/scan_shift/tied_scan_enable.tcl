# Scan enable tied off at one flop

# Tie the scan enable of the ring's ctrl_out_tdata[0] register low, so that in shift it takes
# its functional input and breaks the chain that runs through it
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_ctrl_ring/ctrl_out_tdata\[0\]*} $name] && [$inst findITerm SCE] ne "NULL"} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no scan flop for u_ctrl_ring/ctrl_out_tdata\[0\]"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_case_tie]
set tied [odb::dbNet_create $block scan_case_tied]
[$tie findITerm L_LO] connect $tied
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $tied
puts "tied the scan enable of [$flop getName] low"

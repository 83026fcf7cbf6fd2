# Scan netlist for the shift simulation

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

read_db $database
puts "read $database"
set block [ord::get_db_block]

# Apply a case that breaks the chains on purpose
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "applying $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
}

# Remove fill, decap and tap cells, which have no function
set removed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed fill and tap cells"

write_verilog $netlist
puts "wrote $netlist"

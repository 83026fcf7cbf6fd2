# Stage loading and saving

source [file join [file dirname [info script]] settings.tcl]

set build_dir build/flow
set report_dir $build_dir/reports
file mkdir $report_dir

# Slow-corner views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc read_slow_libraries {} {
  read_liberty $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

# Read a stage's database with the functional constraints
proc load_stage {name} {
  read_slow_libraries
  read_db $::build_dir/$name.odb
  read_sdc constraints/func.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
  puts "loaded $::build_dir/$name.odb"
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "wrote $::build_dir/$name.odb"
}

# Units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros found by the instance patterns
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return [lsort -stride 2 -index 0 $found]
}

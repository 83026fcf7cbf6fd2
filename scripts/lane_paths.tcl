# Lane path report

# Inputs
set database build/flow/final.odb
set spef build/signoff/daisy_rxfe_135/parasitics/slow_1p08V_125C.spef
if {[info exists ::env(LANE_DATABASE)] && $::env(LANE_DATABASE) ne ""} {
  set database $::env(LANE_DATABASE)
}
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  set spef $::env(LANE_SPEF)
}
foreach file [list $database $spef constraints/func.sdc] {
  if {![file readable $file]} {
    puts "LANE PATHS FAIL: cannot read $file"
    exit 1
  }
}

# Slow corner only
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
puts "reading $database and $spef"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef
set period [get_property [get_clocks core_clk] period]

# Sign-off's derates, so that slack reads as sign-off reads it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# New single-cycle path of the core, SRAM output to the aligned sample register
puts "== SRAM port B to the aligned sample register, slow corner"
set sram_outputs [get_pins -hierarchical u_lane_buffer*/u_ram/B_DOUT*]
if {[llength $sram_outputs] == 0} {
  puts "LANE PATHS FAIL: no lane buffer output pins"
  exit 1
}
report_checks -path_delay max -through $sram_outputs -format full_clock_expanded -fields {slew cap fanout} -digits 3
foreach lane {0 1 2 3} {
  set paths [find_timing_paths -path_delay max -through [get_pins u_lane_buffer$lane/u_ram/B_DOUT*]]
  puts [format "lane %d: worst slack %.3f ns from B_DOUT to %s" $lane \
    [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

# New single-cycle path of each lane, into the SRAM's write port
puts "== lane registers to the SRAM's A_DIN, slow corner"
foreach lane {0 1 2 3} {
  set paths [find_timing_paths -path_delay max -to [get_pins u_lane_buffer$lane/u_ram/A_DIN*]]
  if {[llength $paths] == 0} {
    puts "LANE PATHS FAIL: no path to u_lane_buffer$lane/u_ram/A_DIN"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "lane %d: worst slack %.3f ns from %s to %s" $lane [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -to [get_pins u_lane_buffer*/u_ram/A_DIN*] -format full_clock_expanded -digits 3

# Worst data path and worst reset recovery path inside each lane clock
puts "== worst paths inside each lane clock, slow corner"
foreach lane {0 1 2 3} {
  set paths [find_timing_paths -path_delay max -from [get_clocks lane_clk$lane] -to [get_clocks lane_clk$lane] \
    -group_path_count 200 -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    if {[string first / [get_full_name [get_property $path startpoint]]] < 0
        || [string first / [get_full_name [get_property $path endpoint]]] < 0} {
      continue
    }
    set kind [expr {[get_property [get_property $path endpoint] lib_pin_name] eq "RESET_B" ? "recovery" : "data"}]
    if {[dict exists $found $kind]} {
      continue
    }
    dict set found $kind 1
    puts [format "lane_clk%d %s: worst slack %.3f ns from %s to %s" $lane $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {![dict exists $found data]} {
    puts "LANE PATHS FAIL: no data path found inside lane_clk$lane"
    exit 1
  }
}

# Latest arrival of a clock's rising edge at a clock pin, through the tree
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      if {$found eq "" || [$path arrival] > $found} {
        set found [$path arrival]
      }
    }
  }
  $paths finish
  return $found
}

# Pointer flight, from the lane clock's port edge to the first synchronizer stage, less the core
# clock's arrival at that stage
puts "== pointer flight D at the first synchronizer stage, slow corner"
foreach lane {0 1 2 3} {
  set worst ""
  set pins [get_pins -hierarchical u_deskew/u_reader$lane/u_pointer_sync/sync_stage1*/D]
  if {[llength $pins] != 9} {
    puts "LANE PATHS FAIL: [llength $pins] first-stage pins on lane $lane, expected 9"
    exit 1
  }
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set data [get_property [lindex [get_property $path points] end] arrival]
    set flop [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    set capture [clock_arrival $clock_pin core_clk]
    if {$capture eq ""} {
      puts "LANE PATHS FAIL: no core_clk arrival at [get_full_name $clock_pin]"
      exit 1
    }
    set flight [expr {$data - $capture}]
    if {$worst eq "" || $flight > $worst} {
      set worst $flight
    }
  }
  puts [format "lane %d: D = %.3f ns (%.3f cycles)" $lane $worst [expr {$worst / $period}]]
}

# Gray-bus report

# The specification's limits, in ns
set spread_limit 1.0
set delay_limit 4.0
set lanes {0 1 2 3}
set corners {slow fast}
set pointer_width 9

# Inputs
set database build/flow/detail_place.odb
if {[info exists ::env(GRAY_DATABASE)] && $::env(GRAY_DATABASE) ne ""} {
  set database $::env(GRAY_DATABASE)
}
set spef [dict create]
foreach corner $corners {
  set variable GRAY_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set spef $corner $::env($variable)
  }
}
if {[dict size $spef] == 1} {
  puts "GRAY-BUS FAIL: give a SPEF for both corners (GRAY_SPEF_SLOW and GRAY_SPEF_FAST) or for none"
  exit 1
}
foreach file [concat [list $database constraints/func.sdc] [dict values $spef]] {
  if {![file readable $file]} {
    puts "GRAY-BUS FAIL: cannot read $file"
    exit 1
  }
}

# Libraries by corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# Design
puts "reading $database"
read_db $database
set block [ord::get_db_block]

# Apply a case that breaks the layout on purpose
if {[info exists ::env(GRAY_CASE)] && $::env(GRAY_CASE) ne ""} {
  puts "applying $::env(GRAY_CASE)"
  source $::env(GRAY_CASE)
}

# Clock tree and routing state
# A clock port that drives anything but flop and macro clock pins has a tree behind it.
set tree_built 0
foreach port {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 1
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read the functional constraints, with propagated clocks once the tree is built
set ::clock_tree_built $tree_built
read_sdc constraints/func.sdc

# Parasitics
if {[dict size $spef]} {
  foreach corner $corners {
    read_spef -corner $corner [dict get $spef $corner]
  }
  set parasitics "from SPEF, [dict get $spef slow] at slow and [dict get $spef fast] at fast"
} elseif {$routed} {
  puts "GRAY-BUS FAIL: $database is routed, so give its extracted parasitics (GRAY_SPEF_SLOW and GRAY_SPEF_FAST)"
  exit 1
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates, since the database is not routed"
}
puts "parasitics: $parasitics"
puts "clocks: [expr {$tree_built ? {propagated through the clock tree} : {ideal, since the database has no clock tree}}]"

# Arrival of each launching clock edge at a source clock pin
# An ideal clock launches at its edge, whatever the clock pin's own arrival reads.
proc clock_reference {pin clock corner side} {
  if {!$::clock_tree_built} {
    return [[sta::find_clock $clock] time rise]
  }
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock] \
        && $path_corner eq $corner && $path_clock eq $clock} {
      if {$found eq ""} {
        set found [$path arrival]
      } else {
        set found [expr "$side\([$path arrival], $found)"]
      }
    }
  }
  $paths finish
  return $found
}

# Pin of an instance by its cell pin name
proc cell_pin {instance name} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no pin $name"
}

# Arrivals at one capture D pin from its own source flop, as {corner side} -> ns
proc capture_arrivals {capture source clock} {
  set vertex [lindex [$capture vertices] 0]
  set source_output [get_full_name [cell_pin $source Q]]
  set clock_pin [cell_pin $source CLK]
  set arrivals [dict create]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner path_clock]} {
          continue
        }
        set start [get_full_name [[$path start_path] pin]]
        if {$path_clock ne $clock || $start ne $source_output} {
          error "[get_full_name $capture] is reached from $start on $path_clock"
        }
        set reference [clock_reference $clock_pin $clock $corner $side]
        if {$reference eq ""} {
          error "no $corner $side arrival of $clock at [get_full_name $clock_pin]"
        }
        set delay [expr {([$path arrival] - $reference) * 1e9}]
        set key [list $corner $side]
        if {![dict exists $arrivals $key]} {
          dict set arrivals $key $delay
        } elseif {$side eq "max"} {
          dict set arrivals $key [expr {max([dict get $arrivals $key], $delay)}]
        } else {
          dict set arrivals $key [expr {min([dict get $arrivals $key], $delay)}]
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# Bits of each bus by index
proc bits_by_index {objects pattern} {
  set bits [dict create]
  foreach object $objects {
    if {[regexp $pattern [get_full_name $object] -> index]} {
      dict set bits $index $object
    }
  }
  return $bits
}

# Update the arrivals
sta::worst_slack_cmd max

# Measure every bus
set failures 0
set rows {}
foreach lane $lanes {
  set clock lane_clk$lane
  set sources [bits_by_index [get_cells -hierarchical "g_lane*$lane*.u_lane_frontend/write_pointer_gray*"] \
    "^g_lane\\\[$lane\\\]\\.u_lane_frontend/write_pointer_gray\\\[(\\d+)\\\]"]
  set captures [bits_by_index [get_pins -hierarchical "u_deskew/u_reader$lane/u_pointer_sync/sync_stage1*/D"] \
    "^u_deskew/u_reader$lane/u_pointer_sync/sync_stage1\\\[(\\d+)\\\]\[^/\]*/D$"]
  puts [format "bus %d: %d source flops, %d capture pins" $lane [dict size $sources] [dict size $captures]]
  if {[dict size $sources] != $pointer_width || [dict size $captures] != $pointer_width \
      || [lsort -integer [dict keys $sources]] ne [lsort -integer [dict keys $captures]]} {
    puts "GRAY-BUS FAIL: bus $lane does not pair $pointer_width source flops with $pointer_width capture flops"
    exit 1
  }

  # Collect the earliest and latest arrival of every bit
  set earliest [dict create]
  set latest [dict create]
  set worst_bit [dict create]
  dict for {index capture} $captures {
    if {[catch {capture_arrivals $capture [dict get $sources $index] $clock} arrivals]} {
      puts "GRAY-BUS FAIL: bus $lane bit $index: $arrivals"
      exit 1
    }
    foreach corner $corners {
      foreach side {min max} {
        if {![dict exists $arrivals [list $corner $side]]} {
          puts "GRAY-BUS FAIL: bus $lane bit $index has no $corner $side arrival"
          exit 1
        }
      }
      set early [dict get $arrivals [list $corner min]]
      set late [dict get $arrivals [list $corner max]]
      if {![dict exists $earliest $corner] || $early < [dict get $earliest $corner]} {
        dict set earliest $corner $early
      }
      if {![dict exists $latest $corner] || $late > [dict get $latest $corner]} {
        dict set latest $corner $late
        dict set worst_bit $corner $index
      }
    }
  }

  # Hold each corner's figures to the limits
  foreach corner $corners {
    set spread [expr {[dict get $latest $corner] - [dict get $earliest $corner]}]
    set longest [dict get $latest $corner]
    set ok [expr {$spread <= $spread_limit && $longest <= $delay_limit}]
    if {!$ok} {
      incr failures
    }
    lappend rows [format "%-4d %-6s %9.3f %8.3f %6.1f %7.3f %6.1f %11s  %s" $lane $corner \
      [dict get $earliest $corner] $longest $delay_limit $spread $spread_limit \
      [dict get $worst_bit $corner] [expr {$ok ? "PASS" : "FAIL"}]]
  }
}

# Table
puts ""
puts "Gray write pointers, lane to core: arrival at the first synchronizer D pins from the source"
puts "flop's clock pin, clock latency excluded, with the constraints' derates (ns). The spread is"
puts "the latest arrival of any bit less the earliest."
puts ""
puts [format "%-4s %-6s %9s %8s %6s %7s %6s %11s  %s" bus corner earliest longest limit spread limit "slowest bit" result]
foreach row $rows {
  puts $row
}
puts ""
puts "database: $database"
puts "parasitics: $parasitics"
if {$failures} {
  puts "GRAY-BUS FAIL: $failures of [llength $rows] bus and corner figures miss their limits"
  exit 1
}
puts "GRAY-BUS PASS: [llength $rows] bus and corner figures within the limits"

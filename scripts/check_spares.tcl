# Spare group check

# Each group's cells share the prefix and the group number. The reference is the list that the
# spare stage wrote, which every later stage must keep exactly.
set spare_reference [file join [file dirname $database] reports spares_placed.txt]
if {[info exists ::env(CHECK_SPARE_REFERENCE)]} {
  set spare_reference $::env(CHECK_SPARE_REFERENCE)
}
# A metal-only fix lists the spares that it connects, which then leave the tie and load rules and,
# for a used flop, the distance rule
set used_spares [dict create]
if {[info exists ::env(CHECK_SPARES_USED)]} {
  set handle [open $::env(CHECK_SPARES_USED)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      dict set used_spares $line 1
    }
  }
  close $handle
  puts "[dict size $used_spares] spares listed as used by a fix"
}
set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(.*)\$" [$inst getName] -> group role]} {
    dict set groups $group $role $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Contents, ties and unloaded outputs
set planned [dict create flop sg13g2_$spare_flop]
foreach {function suffix count} $spare_gates {
  for {set index 0} {$index < $count} {incr index} {
    dict set planned ${function}_$index sg13g2_$suffix
  }
}
set content_problems {}
set group_domains [dict create]
dict for {group cells} $groups {
  dict for {role master} $planned {
    if {![dict exists $cells $role] || [[[dict get $cells $role] getMaster] getName] ne $master} {
      lappend content_problems "group $group lacks its $role"
    }
  }
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getName] eq "CLK"} {
        dict set group_domains $group [clock_root $iterm]
        continue
      }
      if {[string match tie_* $role] || [dict exists $used_spares [$inst getName]]} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend content_problems "$pin drives a load"
        }
      } else {
        set tied 0
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ${spare_prefix}${group}_tie_* [[$driver getInst] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend content_problems "$pin is not on its group's tie"
        }
      }
    }
  }
}
item "spare groups complete and tied" [expr {[dict size $groups] > 0 && [llength $content_problems] == 0}] \
  [format "%d groups of %d cells with their ties, %.0f um2; %s" [dict size $groups] [dict size $planned] $spare_area \
    [expr {[llength $content_problems] ? [lrange $content_problems 0 4] : "every input on a tie of its group, every output unloaded[expr {[dict size $used_spares] ? ", [dict size $used_spares] used by a fix aside" : ""}]"}]]

# Groups by clock domain, and the distance from each register to the nearest group of its domain
set domain_groups [dict create core_clk {} lane_clk0 {} lane_clk1 {} lane_clk2 {} lane_clk3 {}]
dict for {group domain} $group_domains {
  if {[dict exists $used_spares [[dict get $groups $group flop] getName]]} {
    continue
  }
  lassign [[dict get $groups $group flop] getLocation] x y
  dict lappend domain_groups $domain [list [um $x] [um $y]]
}
set worst [dict create]
set worst_register [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_groups $domain]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest 1e9
  foreach place [dict get $domain_groups $domain] {
    lassign $place group_x group_y
    set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
  }
  if {![dict exists $worst $domain] || $nearest > [dict get $worst $domain]} {
    dict set worst $domain $nearest
    dict set worst_register $domain [$inst getName]
  }
}
set count_lines {}
set count_ok 1
dict for {domain places} $domain_groups {
  lappend count_lines "$domain [llength $places]"
  if {[llength $places] == 0} {
    set count_ok 0
  }
}
item "spare groups in every clock domain" $count_ok [join $count_lines {, }]
set distance_ok [expr {[dict size $worst] == 5}]
set distance_lines {}
dict for {domain distance} $worst {
  if {$distance > $spare_distance_bound} {
    set distance_ok 0
  }
  lappend distance_lines [expr {$distance >= 1e9 ? "$domain no group" : [format "%s %.0f" $domain $distance]}]
}
set far_register [lindex [lsort -real -stride 2 -index 1 -decreasing $worst] 0]
item "register to nearest spare group" $distance_ok \
  [format "largest distance by domain %s um (bound %.0f um), worst at %s" [join $distance_lines {, }] \
    $spare_distance_bound [expr {$far_register eq "" ? "none" : [dict get $worst_register $far_register]}]]

# Groups that a fix left whole near each group that it uses, for the next fix
if {[dict size $used_spares]} {
  set group_places [dict create]
  set group_used [dict create]
  dict for {group cells} $groups {
    lassign [[dict get $cells flop] getLocation] x y
    dict set group_places $group [list [um $x] [um $y]]
    dict set group_used $group 0
    dict for {role inst} $cells {
      if {[dict exists $used_spares [$inst getName]]} {
        dict incr group_used $group
      }
    }
  }
  dict for {group count} $group_used {
    if {$count == 0} {
      continue
    }
    lassign [dict get $group_places $group] x y
    set near {}
    dict for {other place} $group_places {
      if {[dict get $group_used $other] == 0 && [dict get $group_domains $other] eq [dict get $group_domains $group]} {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance <= $spare_distance_bound} {
          lappend near [list $other $distance]
        }
      }
    }
    set near [lmap entry [lsort -real -index 1 $near] {format "%d at %.0f um" {*}$entry}]
    puts [format "group %d uses %d of %d cells; whole groups of %s within %.0f um: %s" $group $count \
      [dict size [dict get $groups $group]] [dict get $group_domains $group] $spare_distance_bound \
      [expr {[llength $near] ? [join $near {, }] : "none"}]]
  }
}

# Places, masters and status against the spare stage's list
set untouched_problems {}
if {![file readable $spare_reference]} {
  lappend untouched_problems "no list $spare_reference"
} else {
  set handle [open $spare_reference]
  set listed [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name master x y orient
    dict set listed $name [list $master $x $y $orient]
  }
  close $handle
  dict for {name entry} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend untouched_problems "$name removed"
      continue
    }
    lassign [$inst getLocation] x y
    if {[list [[$inst getMaster] getName] $x $y [$inst getOrient]] ne $entry} {
      lappend untouched_problems "$name changed"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} {
      continue
    }
    if {![dict exists $listed $name]} {
      lappend untouched_problems "$name not listed"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
      lappend untouched_problems "$name [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : " touchable"}]"
    }
  }
}
item "spares fixed and untouched" [expr {[dict size $groups] > 0 && [llength $untouched_problems] == 0}] \
  [expr {[llength $untouched_problems] ? "[llength $untouched_problems] problems: [lrange $untouched_problems 0 4]" \
    : "every spare fixed, untouchable and as $spare_reference lists it"}]


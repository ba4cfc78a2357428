# Placed cell area by unit

# Name each cell by its unit, or the capture registers of a macro's read
# data by that macro, and give the cells that synthesis or repair named
# the unit that most of their neighbours on small nets belong to
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set label [dict create]
set areas [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  dict set areas $inst [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend cells $inst
  if {[regexp {^(u_[a-z_]+\.u_(?:sram|work)[01])\.(?:u_bank\.)?[ab]_rdata} $name -> macro]} {
    dict set label $inst "capture $macro"
  } elseif {[regexp {^(u_[a-z_]+|g_lane)} $name -> unit]} {
    dict set label $inst $unit
  }
}

# Spread the names over the unnamed cells, one ring of neighbours a round
for {set round 0} {$round < 30} {incr round} {
  set found {}
  foreach inst $cells {
    if {[dict exists $label $inst]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $label $neighbour]} {
          set unit [dict get $label $neighbour]
          if {[string match "capture *" $unit]} {
            set unit [lindex [split [lindex $unit 1] .] 0]
          }
          dict incr votes $unit
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {inst unit} $found {
    dict set label $inst $unit
  }
  puts "unit_areas: round $round named [expr {[llength $found] / 2}] cells"
}

# Sum the areas
set sums [dict create]
foreach inst $cells {
  set unit [expr {[dict exists $label $inst] ? [dict get $label $inst] : "unnamed"}]
  set sum [expr {[dict exists $sums $unit] ? [dict get $sums $unit] : 0.0}]
  dict set sums $unit [expr {$sum + [dict get $areas $inst]}]
}
set out [open $::env(UNIT_REPORT) w]
foreach unit [lsort [dict keys $sums]] {
  puts $out [format "%s\t%.0f" $unit [dict get $sums $unit]]
}
close $out
puts "unit_areas: [dict size $sums] units written to $::env(UNIT_REPORT)"

# Capture registers, global placement and scan stitching

source flow/common.tcl
load_stage 2_4_spares
set block [ord::get_db_block]
set db [ord::get_db]

# Rows of the core, and what already stands in them
set rows [$block getRows]
mark_taken_sites

# Place each capture register of the SRAM read ports in one of the three
# rows beside its read data pin and fix it there, so that every read
# reaches its register within the half period after the falling edge
set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set above [lsort -integer -index 1 [lmap row $rows {expr {[[$row getBBox] yMin] >= [$box yMax] && [[$row getBBox] xMin] <= [$box xMax] && [[$row getBBox] xMax] >= [$box xMin] ? [list $row [[$row getBBox] yMin]] : [continue]}}]]
  set below [lsort -integer -decreasing -index 1 [lmap row $rows {expr {[[$row getBBox] yMax] <= [$box yMin] && [[$row getBBox] xMin] <= [$box xMax] && [[$row getBBox] xMax] >= [$box xMin] ? [list $row [[$row getBBox] yMin]] : [continue]}}]]
  set bit 0
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $above : $below}]
    foreach term [[$iterm getNet] getITerms] {
      set flop [$term getInst]
      if {![$term isInputSignal] || [[$term getMTerm] getName] ne "D" || [$flop getPlacementStatus] eq "FIRM"} {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set placed 0
      foreach candidate [lrange $side [expr {$bit % 3}] end] {
        set row [lindex $candidate 0]
        set left [free_place $row [expr {$x - $width / 2}] $width]
        if {$left >= 0} {
          $flop setOrient [$row getOrient]
          $flop setLocation $left [[$row getBBox] yMin]
          $flop setPlacementStatus FIRM
          lappend taken($row) [list $left [expr {$left + $width}]]
          set placed 1
          incr captured
          break
        }
      }
      if {!$placed} {
        error "global_place: no room beside [$inst getName] for [$flop getName]"
      }
      incr bit
    }
  }
}
puts "global_place: $captured capture registers fixed beside their read data pins"

# Place once without timing, to find where the flops go
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Output net of an instance pin, made where the pin drives nothing
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Port whose clock reaches a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater [$driver getMaster]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock_port: no clock port reaches [[$iterm getInst] getName]"
}

# Collect the scan flops with their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    set domain($inst) [clock_port [$inst findITerm CLK]]
    lappend flops $inst
  }
}
puts "global_place: [llength $flops] scan flops"

# Keep a flop that feeds only the next flop's data pin just ahead of it in
# the chain, so that no chain ends on a synchronizer's first stage and
# every synchronizer stage but the last still feeds one flop alone
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)] && ![info exists previous($next)]
      && $domain($next) eq $domain($inst) && $next ne $inst} {
    set following($inst) $next
    set previous($next) $inst
  }
}

# Group the flops into runs that stay together, and open any ring of flops
# that feed each other at one of its flops
set runs {}
foreach start [concat [lmap inst $flops {expr {[info exists previous($inst)] ? [continue] : $inst}}] $flops] {
  if {[info exists chained($start)]} {
    continue
  }
  set run {}
  for {set inst $start} {![info exists chained($inst)]} {set inst $following($inst)} {
    lappend run $inst
    set chained($inst) 1
    if {![info exists following($inst)]} {
      break
    }
  }
  lappend runs $run
}

# Order the runs of each clock by a snake over bands of the die, hclk first,
# so that the only change of clock in a chain goes from hclk to clk
set band [to_dbu 100]
set keyed {}
foreach run $runs {
  lassign [[lindex $run 0] getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  set rank [expr {$domain([lindex $run 0]) eq "hclk" ? 0 : 1}]
  lappend keyed [list $rank $row $along $run]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}]

# Cut the ordered runs into chains of equal length
set chains $::env(SCAN_CHAINS)
set total [llength $flops]
set chain 0
set members {}
set count 0
foreach run $ordered {
  if {$count + [llength $run] / 2.0 >= ($chain + 1) * double($total) / $chains && $chain < $chains - 1} {
    incr chain
  }
  foreach inst $run {
    lappend member($chain) $inst
    incr count
  }
}

# Stitch each chain from its scan_in port to its scan_out port, with a
# lockup latch on the falling phase of hclk where the chain enters clk
set lockup [$db findMaster $::env(LOCKUP_CELL)]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  foreach inst $member($chain) {
    if {$last ne "" && $domain($last) ne $domain($inst)} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      set source [pin_net $latch Q]
      incr latches
    }
    [$inst findITerm SCD] connect $source
    set source [pin_net $inst Q]
    set last $inst
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  lappend tied [$port getNet]
  $port disconnect
  $port connect $source
  puts "global_place: chain $chain has [llength $member($chain)] flops, from $domain([lindex $member($chain) 0]) to $domain($last)"
}
puts "global_place: $latches lockup latches"

# Remove the ties that drove the scan outputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TIE_CELL) || [$inst isDoNotTouch]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] + [[$iterm getNet] getBTermCount] > 1} {
      set used 1
    }
  }
  if {!$used} {
    puts "global_place: removing [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# Drop or rename the tie nets that bore the scan outputs' names
set index 0
foreach net [lsort -unique $tied] {
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  } else {
    $net rename "scan_tie_[incr index]"
  }
}
global_connect

# Place again for timing, with the chains in
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Move each register that the placer left over a macro or inside a
# blockage straight west, east, south or north, whichever is shortest, to
# the first place with 5 um clear round the cell, where legalization takes
# it. On the strip's first layout with the SRAM clock gates, the placer
# left a pilot port register over the west edge of spectrum 1, and
# legalization put it in the soft-blocked pilot channel, 344 um from the
# nearest spare group. The fixed capture registers stay in their rows, and
# the clock gates are placed with the tree.
set blocked [lmap blockage [$block getBlockages] {lmap side {xMin yMin xMax yMax} {[$blockage getBBox] $side}}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [lmap side {xMin yMin xMax yMax} {[$inst getBBox] $side}]
  }
}
set core [lmap side {xMin yMin xMax yMax} {[$block getCoreArea] $side}]

# Whether a box lies in the core and clear of macros and blockages
proc clear_place {x0 y0 x1 y1} {
  global blocked core
  lassign $core cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}
set step [to_dbu 2]
set room [to_dbu 5]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [string match *dlclkp* [$master getName]]
      || ![llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "CLOCK" ? 1 : [continue]}}]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $blocked {
    lassign $area bx0 by0 bx1 by1
    if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} {
      continue
    }
    set best ""
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      for {set distance $step} {$distance <= [to_dbu 400]} {incr distance $step} {
        set new_x [expr {[$box xMin] + $dx * $distance}]
        set new_y [expr {[$box yMin] + $dy * $distance}]
        if {[clear_place [expr {$new_x - $room}] [expr {$new_y - $room}] [expr {$new_x + [$box dx] + $room}] \
              [expr {$new_y + [$box dy] + $room}]]} {
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $new_x $new_y]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      puts "global_place: [$inst getName] stays over a macro or blockage with no clear place within 400 um"
      break
    }
    $inst setLocation {*}[lrange $best 1 2]
    incr moved
    puts [format "global_place: %s moved %.1f um out of %.1f %.1f %.1f %.1f" [$inst getName] \
      [to_microns [lindex $best 0]] [to_microns $bx0] [to_microns $by0] [to_microns $bx1] [to_microns $by1]]
    break
  }
}
puts "global_place: $moved registers moved off macros and blockages"
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global 1

# Spare-cell field, for a later change in metal only
#
# Groups of spare cells stand on a square lattice over the core, each at
# the free place nearest to its lattice point outside the keep-outs, and
# are fixed there before global placement. Every input is tied by the
# group's own tie cell, the flops take the core clock from the tree and sit
# on the scan chains, and nothing else drives or loads them. The floorplan
# document's section on the spare-cell field derives the settings.

source flow/common.tcl
load_stage 2_3_scan
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The group's cells, as type:count
set group_cells {}
foreach item $::env(SPARE_GROUP) {
  lassign [split $item :] cell count
  set master [$db findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_cells $master
  }
}
set tie_master [$db findMaster $::env(TIE_CELL)]

# Boxes that no spare may stand in or near, in microns: each macro and the
# keep-out with the strip round them, and the strip inside the core's edge
set strip $::env(SPARE_STRIP)
set span $::env(SPARE_SPAN)
set core [$block getCoreArea]
set x0 [to_microns [$core xMin]]
set y0 [to_microns [$core yMin]]
set x1 [to_microns [$core xMax]]
set y1 [to_microns [$core yMax]]
set forbidden {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend forbidden [list [expr {[to_microns [$box xMin]] - $strip}] [expr {[to_microns [$box yMin]] - $strip}] \
      [expr {[to_microns [$box xMax]] + $strip}] [expr {[to_microns [$box yMax]] + $strip}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend forbidden [list [expr {[to_microns [$box xMin]] - $strip}] [expr {[to_microns [$box yMin]] - $strip}] \
    [expr {[to_microns [$box xMax]] + $strip}] [expr {[to_microns [$box yMax]] + $strip}]]
}

# A group's centre is allowed if the square of its span round it stays
# inside the core less the strip and clear of every forbidden box
proc allowed {x y} {
  global forbidden strip span x0 y0 x1 y1
  if {$x - $span < $x0 + $strip || $x + $span > $x1 - $strip || $y - $span < $y0 + $strip || $y + $span > $y1 - $strip} {
    return 0
  }
  foreach box $forbidden {
    lassign $box bx0 by0 bx1 by1
    if {$x + $span > $bx0 && $x - $span < $bx1 && $y + $span > $by0 && $y - $span < $by1} {
      return 0
    }
  }
  return 1
}

# Channels and pockets that the floorplan keeps clear of logic
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
  }
}
proc in_channel {x y} {
  global channels
  foreach box $channels {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}

# Lay the lattice from the middle line of the central band, so that its
# rows fall inside the band, where the logic is. The band lies between the
# rows of the large macros (history and spectrum), whichever group stands
# in which row.
set middle [expr {($y0 + $y1) / 2.0}]
set large [concat [find_macros $::env(HISTORY_MACROS) [expr {$::env(HISTORY_DEPTH) / 512}]] \
  [find_macros $::env(SPECTRUM_MACROS) 2]]
set south_top [tcl::mathfunc::max {*}[lmap inst $large {
  expr {[to_microns [[$inst getBBox] yMax]] < $middle ? [to_microns [[$inst getBBox] yMax]] : [continue]}}]]
set north_bottom [tcl::mathfunc::min {*}[lmap inst $large {
  expr {[to_microns [[$inst getBBox] yMin]] > $middle ? [to_microns [[$inst getBBox] yMin]] : [continue]}}]]
set pitch $::env(SPARE_PITCH)
set origin_y [expr {($south_top + $north_bottom) / 2.0}]
set first_y [expr {$origin_y - floor(($origin_y - $y0) / $pitch) * $pitch}]
puts [format "spares: lattice rows from %.1f um, the band's middle line at %.1f um" $first_y $origin_y]

# Centres: the allowed point nearest to each lattice point (Manhattan, on a
# 5 um grid), within half a pitch of it; a lattice point with none is left
# out, since a neighbour covers its area
set step 5.0
set centres {}
set channel_centres {}
for {set lx [expr {$x0 + $pitch / 2.0}]} {$lx < $x1} {set lx [expr {$lx + $pitch}]} {
  for {set ly $first_y} {$ly < $y1} {set ly [expr {$ly + $pitch}]} {
    # Leave out a point in a box where release 1.1's route overflowed,
    # since moving it to the box's edge put the group beside the overflow
    set avoided 0
    foreach {bx0 by0 bx1 by1} $::env(SPARE_AVOID) {
      if {$lx + $span > $bx0 && $lx - $span < $bx1 && $ly + $span > $by0 && $ly - $span < $by1} {
        set avoided 1
      }
    }
    if {$avoided} {
      puts [format "spares: lattice point %.0f %.0f left out, in an avoided box" $lx $ly]
      continue
    }
    set best ""
    set reach [expr {int($pitch / 2.0 / $step)}]
    for {set i -$reach} {$i <= $reach} {incr i} {
      for {set j -$reach} {$j <= $reach} {incr j} {
        set cost [expr {abs($i) + abs($j)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set cx [expr {$lx + $i * $step}]
        set cy [expr {$ly + $j * $step}]
        if {[allowed $cx $cy]} {
          set best [list $cost $cx $cy]
        }
      }
    }
    if {$best eq ""} {
      puts [format "spares: lattice point %.0f %.0f has no allowed place within %.0f um" $lx $ly [expr {$pitch / 2.0}]]
      continue
    }
    lassign $best cost cx cy
    if {[in_channel $cx $cy]} {
      lappend channel_centres [list $cx $cy]
    } else {
      lappend centres [list $cx $cy]
    }
  }
}

# Keep a group in a channel only where an SRAM's capture registers, which
# stand beside the read data pins that feed a data pin, or the output
# buffers of the register ports (SPARE_PORTS) have no group of the band
# within reach.
# The channels hold no other logic.
set reach [expr {$::env(SPARE_REACH) - $span}]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "D"} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [to_microns $x] [to_microns $y]]
        break
      }
    }
  }
}
foreach pattern $::env(SPARE_PORTS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      set box [$port getBBox]
      lappend pins [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
proc covers {centre pin} {
  global reach
  lassign $centre cx cy
  lassign $pin px py
  return [expr {abs($cx - $px) + abs($cy - $py) <= $reach}]
}
set open_pins [lmap pin $pins {
  set covered 0
  foreach centre $centres {
    if {[covers $centre $pin]} {
      set covered 1
      break
    }
  }
  expr {$covered ? [continue] : $pin}
}]
puts "spares: [llength $pins] captured read data pins and register ports, [llength $open_pins] beyond the reach of the band's groups"
while {[llength $open_pins]} {
  set best ""
  foreach centre $channel_centres {
    set count [llength [lmap pin $open_pins {expr {[covers $centre $pin] ? 1 : [continue]}}]]
    if {$count > 0 && ($best eq "" || $count > [lindex $best 1])} {
      set best [list $centre $count]
    }
  }
  if {$best eq ""} {
    if {[llength $open_pins] > $::env(SPARE_UNSERVED)} {
      error "spares: [llength $open_pins] pins beyond the reach of every group, first at [lindex $open_pins 0]"
    }
    foreach pin $open_pins {
      puts [format "spares: pin at %.1f %.1f left beyond the reach of every group" {*}$pin]
    }
    break
  }
  lappend centres [lindex $best 0]
  set open_pins [lmap pin $open_pins {expr {[covers [lindex $best 0] $pin] ? [continue] : $pin}}]
  puts [format "spares: group in a channel at %.1f %.1f for %d pins" {*}[lindex $best 0] [lindex $best 1]]
}
puts "spares: [llength $centres] groups at a pitch of $pitch um"

# Place a cell at the free site nearest to a point, nearest by the larger
# of the distances in x and y so that the group stays square, fix it there
# and note its span. The tie cell keeps a free site at each side, since
# conb_1 beside some cells breaks the kit's npc.2 spacing.
mark_taken_sites
proc place_spare {inst x y gap} {
  global taken site_width span
  set width [expr {[[$inst getMaster] getWidth] + 2 * $gap * $site_width}]
  set best ""
  foreach row [array names taken] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > [to_dbu $span] || [$box xMin] > $x + [to_dbu $span] || [$box xMax] < $x - [to_dbu $span]} {
      continue
    }
    set left [free_place $row [expr {$x - $width / 2}] $width]
    if {$left < 0} {
      continue
    }
    set cost [expr {max(abs($left + $width / 2 - $x), $dy)}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $row $left $cost]
    }
  }
  if {$best eq "" || [lindex $best 2] > [to_dbu $span]} {
    error "spares: no room for [$inst getName] within $span um of its group's centre"
  }
  lassign $best row left
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$left + $gap * $site_width}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend taken($row) [list $left [expr {$left + $width}]]
}

# Build each group: its tie cell first, in the middle, then the cells,
# largest first, nearest the middle
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set ordered [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $group_cells]
set group 0
set total 0
foreach centre $centres {
  incr group
  lassign $centre cx cy
  set prefix [format "spare_%02d" $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_00_[string map {sky130_fd_sc_hd__ {}} [$tie_master getName]]]
  place_spare $tie [to_dbu $cx] [to_dbu $cy] 1
  set low [odb::dbNet_create $block ${prefix}_lo_net]
  set high [odb::dbNet_create $block ${prefix}_hi_net]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setDoNotTouch 1
  set index 0
  foreach master $ordered {
    set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $prefix [incr index] \
      [string map {sky130_fd_sc_hd__ {}} [$master getName]]]]
    place_spare $inst [to_dbu $cx] [to_dbu $cy] 0
    set flop [regexp {__sdf} [$master getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK {
          $iterm connect $clock
        }
        SCE {
          $iterm connect $scan_enable
        }
        SCD {
          # joined to the chain when the chains are stitched
        }
        RESET_B {
          $iterm connect $high
        }
        default {
          $iterm connect $low
        }
      }
    }
    # A flop takes its chain and its tree later, so only the gates are
    # held against repair
    if {!$flop} {
      $inst setDoNotTouch 1
    }
    incr total
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "spares: group %s at %.1f %.1f, %d cells and a tie" $prefix $cx $cy $index]
}
puts "spares: $total spare cells and $group tie cells in $group groups"
global_connect

save_stage 2_4_spares 1

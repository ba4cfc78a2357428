# Spare-cell field check

# Read the field's settings
set spare_unusable {}
foreach name {SPARE_GROUP SPARE_REACH SPARE_UNSERVED SPARE_STRIP SPARE_SPAN SPARE_AVOID KEEPOUT_SIZE KEEPOUT_CORNER TIE_CELL} {
  if {![info exists ::env($name)]} {
    lappend spare_unusable $name
  }
}
foreach name {SPARE_REACH SPARE_UNSERVED SPARE_STRIP SPARE_SPAN KEEPOUT_SIZE} {
  if {$name ni $spare_unusable && ![string is double -strict $::env($name)]} {
    lappend spare_unusable $name
  }
}
if {"KEEPOUT_CORNER" ni $spare_unusable && $::env(KEEPOUT_CORNER) ni {southwest southeast northwest northeast}} {
  lappend spare_unusable KEEPOUT_CORNER
}
if {"SPARE_AVOID" ni $spare_unusable} {
  set avoid_boxes $::env(SPARE_AVOID)
  if {[catch {llength $avoid_boxes}] || [llength $avoid_boxes] % 4 != 0
      || [llength [lmap value $avoid_boxes {expr {[string is double -strict $value] ? [continue] : $value}}]]} {
    lappend spare_unusable SPARE_AVOID
  }
}
if {"TIE_CELL" ni $spare_unusable && [$db findMaster $::env(TIE_CELL)] eq "NULL"} {
  lappend spare_unusable TIE_CELL
}

# Parse the group's mix, cell:count without the kit's prefix
set cell_prefix sky130_fd_sc_hd__
set flop_pattern "^${cell_prefix}(s|se)?df"
set expected_mix {}
if {"SPARE_GROUP" ni $spare_unusable} {
  foreach item $::env(SPARE_GROUP) {
    if {![regexp {^([a-z0-9_]+):([1-9][0-9]*)$} $item -> cell count] || [$db findMaster $cell_prefix$cell] eq "NULL"} {
      puts "check_floorplan: SPARE_GROUP item '$item' is not a kit cell with a count"
      lappend spare_unusable SPARE_GROUP
      break
    }
    dict incr expected_mix $cell $count
  }
  if {![dict size $expected_mix]} {
    lappend spare_unusable SPARE_GROUP
  }
}
if {[llength $spare_unusable]} {
  puts "check_floorplan: spare settings missing or unparsable: $spare_unusable"
}

# Spares that an ECO has taken (SPARE_USED, the ECO's cell report with a
# 'spare NAME ...' line each): their logic pins leave the ties, while a
# flop keeps its clock and scan pins
set spare_used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file readable $::env(SPARE_USED)]} {
    puts "check_floorplan: FAIL spare_used: no file $::env(SPARE_USED)"
    exit 1
  }
  set used_list [open $::env(SPARE_USED)]
  while {[gets $used_list line] >= 0} {
    if {[lindex $line 0] eq "spare"} {
      dict set spare_used [lindex $line 1] [lindex $line 3]
    }
  }
  close $used_list
  if {![dict size $spare_used]} {
    puts "check_floorplan: FAIL spare_used: $::env(SPARE_USED) names no spare"
    exit 1
  }
  puts "check_floorplan: INFO spare_used: [dict size $spare_used] spares taken by an ECO, from $::env(SPARE_USED)"
}

# Collect the spares by group from their names
set groups {}
set tie_of {}
set spares {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  set cell [string map [list $cell_prefix {}] [[$inst getMaster] getName]]
  if {![regexp {^spare_([0-9]{2,})_([0-9]{2,})_(.+)$} $name -> number index named]} {
    lappend misnamed "$name ($cell)"
    continue
  }
  set number [scan $number %d]
  set is_tie [expr {"TIE_CELL" ni $spare_unusable && [$inst getMaster] eq [$db findMaster $::env(TIE_CELL)]}]
  if {$named ne $cell || ($index eq "00") != $is_tie || [dict exists $groups $number $index]} {
    lappend misnamed "$name ($cell)"
  }
  dict set groups $number $index $inst
  if {$index eq "00"} {
    dict set tie_of $number $inst
  }
}
puts "check_floorplan: [llength $spares] spare cells in [dict size $groups] groups"

# The first ten of a list, in parentheses
proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 9] {, }][expr {[llength $items] > 10 ? {, ...} : {}}])"
}

# Fail an item that lacks its settings or has no spares to judge
proc spare_judged {name needs} {
  global spare_unusable spares
  set absent [lmap need $needs {expr {$need in $spare_unusable ? $need : [continue]}}]
  if {[llength $absent]} {
    verdict 0 $name "cannot be judged without a usable [join $absent {, }]"
    return 0
  }
  if {![llength $spares]} {
    verdict 0 $name "cannot be judged, the design holds no spare cells"
    return 0
  }
  return 1
}

# Write an INFO line
proc note {name detail} {
  global report
  puts "check_floorplan: INFO $name: $detail"
  puts $report "INFO $name: $detail"
}

# Take each group's centre at its tie cell's centre. A group that lost its
# tie takes the mean of its cells' centres, so that the other items can
# still be judged.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
set centres {}
dict for {number members} $groups {
  if {[dict exists $tie_of $number]} {
    dict set centres $number [centre_of [dict get $tie_of $number]]
    continue
  }
  set points [lmap inst [dict values $members] {centre_of $inst}]
  dict set centres $number [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# Count the groups and check the names
if {[spare_judged spare_groups TIE_CELL]} {
  set tieless [lmap number [dict keys $groups] {expr {[dict exists $tie_of $number] ? [continue] : $number}}]
  verdict [expr {[dict size $groups] >= 1 && ![llength $misnamed] && ![llength $tieless]}] spare_groups \
    "[dict size $groups] groups of [llength $spares] cells, [llength $misnamed] off the naming[examples $misnamed], [llength $tieless] groups without a tie cell[examples $tieless]"
}

# Mix of each group against SPARE_GROUP and one tie cell
if {[spare_judged spare_mix {SPARE_GROUP TIE_CELL}]} {
  set tie_name [string map [list $cell_prefix {}] $::env(TIE_CELL)]
  set wanted [dict merge $expected_mix [list $tie_name 1]]
  set totals {}
  set differing {}
  dict for {number members} $groups {
    set found {}
    dict for {index inst} $members {
      set cell [string map [list $cell_prefix {}] [[$inst getMaster] getName]]
      dict incr found $cell
      dict incr totals $cell
    }
    set changes {}
    foreach cell [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
      set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
      set want [expr {[dict exists $wanted $cell] ? [dict get $wanted $cell] : 0}]
      if {$have != $want} {
        lappend changes "$cell $have/$want"
      }
    }
    if {[llength $changes]} {
      lappend differing [format "group %02d: %s" $number [join $changes {, }]]
    }
  }
  set totals [join [lmap cell [lsort [dict keys $totals]] {format "%s:%d" $cell [dict get $totals $cell]}]]
  verdict [expr {![llength $differing]}] spare_mix \
    "[llength $differing] of [dict size $groups] groups off the mix[examples $differing], totals $totals"
}

# Reach from every register to the nearest group
if {[spare_judged spare_reach {SPARE_REACH SPARE_UNSERVED}]} {
  set reach $::env(SPARE_REACH)
  set worst {}
  set beyond {}
  set unserved {}

  # Register whose data pin an SRAM read port drives. The floorplan may
  # leave up to SPARE_UNSERVED of them beyond every group where no group
  # fits beside a macro, and no other register.
  proc captures_macro {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      return 0
    }
    foreach term [[$data getNet] getITerms] {
      if {[$term isOutputSignal] && [[[$term getInst] getMaster] isBlock]} {
        return 1
      }
    }
    return 0
  }
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp $flop_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr registers
    lassign [centre_of $inst] x y
    set nearest ""
    dict for {number centre} $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $number]
      }
    }
    if {$worst eq "" || [lindex $nearest 0] > [lindex $worst 0]} {
      set worst [list {*}$nearest [$inst getName]]
    }
    if {[lindex $nearest 0] > $reach} {
      set entry [format "%s %.1f um" [$inst getName] [lindex $nearest 0]]
      if {[captures_macro $inst]} {
        lappend unserved $entry
      } else {
        lappend beyond $entry
      }
    }
  }
  if {!$registers} {
    verdict 0 spare_reach "no registers found"
  } else {
    lassign $worst distance number name
    set allowed $::env(SPARE_UNSERVED)
    verdict [expr {![llength $beyond] && [llength $unserved] <= $allowed}] spare_reach \
      [format "%d registers, farthest %s at %.1f um from group %02d against %.1f, %d SRAM capture registers beyond against %d allowed and %d others%s%s" \
        $registers $name $distance $number $reach [llength $unserved] $allowed [llength $beyond] [examples $unserved] [examples $beyond]]
  }
}

# Buffers (A to X) and inverters (A to Y), which repair puts in pairs on
# the scan enable and the chains
proc repeater_kind {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getIoType]:[$mterm getName]
    }
  }
  switch -- [lsort $pins] {
    {INPUT:A OUTPUT:X} {
      return buffer
    }
    {INPUT:A OUTPUT:Y} {
      return inverter
    }
  }
  return ""
}

# Source of a net behind repeaters: an input port's name or an instance's
# output pin, with the number of inversions on the way; nothing for a net
# without a single driver
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} {
      return {}
    }
    set driver [lindex $drivers 0]
    set kind [repeater_kind [[$driver getInst] getMaster]]
    if {$kind eq ""} {
      return [list pin $driver $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# Loads of a net beyond repeaters, as ports and instance pins, without
# the router's antenna diodes
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  for {set depth 0} {$depth < 32 && [llength $pending]} {incr depth} {
    set further {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set kind [repeater_kind [$inst getMaster]]
        if {[string match *__diode_* [[$inst getMaster] getName]]} {
          continue
        }
        if {$kind ne ""} {
          set output [[$inst findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        } else {
          lappend loads [list pin $term]
        }
      }
    }
    set pending $further
  }
  return $loads
}

# Ties, clock, scan and outputs of every spare, and the tie nets
if {[spare_judged spare_ties {SPARE_SPAN TIE_CELL}]} {
  set wrong {}
  set tie_lengths {}
  dict for {number members} $groups {
    set low_name [format "spare_%02d_lo_net" $number]
    set high_name [format "spare_%02d_hi_net" $number]
    dict for {index inst} $members {
      if {$index eq "00"} {
        continue
      }
      set master [[$inst getMaster] getName]
      set flop [regexp $flop_pattern $master]
      set taken [dict exists $spare_used [$inst getName]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        set where "[$inst getName]/$pin"
        if {$taken && !($flop && $pin in {CLK SCE SCD})} {
          if {$net eq "NULL" && [$mterm getIoType] eq "INPUT"} {
            lappend wrong "$where floats"
          }
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {!$flop && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend wrong "$where drives [$net getName]"
          }
          if {$flop && $net ne "NULL"} {
            foreach load [net_loads $net] {
              lassign $load kind item
              if {$kind eq "port" ? ![string match scan_out* $item] :
                  !(([[$item getMTerm] getName] eq "SCD" && [regexp $flop_pattern [[[$item getInst] getMaster] getName]])
                    || ([[$item getMTerm] getName] eq "D" && [string match *dlxtn* [[[$item getInst] getMaster] getName]]))} {
                lappend wrong "$where feeds [expr {$kind eq "port" ? $item : "[[$item getInst] getName]/[[$item getMTerm] getName]"}]"
              }
            }
          }
          continue
        }
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$net eq "NULL"} {
          lappend wrong "$where floats"
          continue
        }
        if {$flop && $pin in {CLK SCE SCD}} {
          lassign [net_source $net] kind item inversions
          switch $pin {
            CLK {
              set ok [expr {$kind eq "port" && $item eq "clk"}]
            }
            SCE {
              set ok [expr {$kind eq "port" && $item eq "scan_en"}]
            }
            SCD {
              set ok [expr {$kind eq "port" ? [string match scan_in* $item] : $kind eq "pin" && [[$item getMTerm] getName] eq "Q"
                && [regexp "$flop_pattern|dlxtn" [[[$item getInst] getMaster] getName]]}]
            }
          }
          if {!$ok || $inversions % 2} {
            lappend wrong "$where on [$net getName] from [expr {$kind eq {} ? {no single driver} : $kind eq {pin} ? [[$item getInst] getName] : $item}][expr {$inversions % 2 ? { inverted} : {}}]"
          }
        } elseif {$flop && $pin eq "RESET_B"} {
          if {[$net getName] ne $high_name} {
            lappend wrong "$where on [$net getName]"
          }
        } elseif {[$net getName] ne $low_name} {
          lappend wrong "$where on [$net getName]"
        }
      }
    }

    # Tie nets driven by the group's own tie and loading its own spares
    foreach {net_name tie_pin} [list $low_name LO $high_name HI] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        lappend wrong "no net $net_name"
        continue
      }
      if {[$net getBTermCount]} {
        lappend wrong "$net_name reaches a port"
      }
      set xs {}
      set ys {}
      set driven 0
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set name [$inst getName]
        if {[$term isOutputSignal]} {
          if {[dict exists $tie_of $number] && $inst eq [dict get $tie_of $number] && [[$term getMTerm] getName] eq $tie_pin} {
            set driven 1
          } else {
            lappend wrong "$net_name driven by $name"
          }
        } elseif {![string match [format "spare_%02d_*" $number] $name]} {
          lappend wrong "$net_name loads $name"
        }
        lassign [$term getAvgXY] found x y
        if {!$found} {
          lassign [centre_of $inst] x y
        } else {
          set x [um $x]
          set y [um $y]
        }
        lappend xs $x
        lappend ys $y
      }
      if {!$driven} {
        lappend wrong "$net_name not driven by pin $tie_pin of its tie cell"
      }
      if {[llength $xs]} {
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        dict set tie_lengths $net_name $length
      }
    }
  }
  # A tie net stays inside its group's square, whose half perimeter is
  # four times the span
  set limit [expr {4.0 * $::env(SPARE_SPAN)}]
  if {![dict size $tie_lengths]} {
    verdict 0 spare_ties "no tie nets found, [llength $wrong] faults[examples $wrong]"
  } else {
    set longest [lrange [lsort -real -decreasing -stride 2 -index 1 $tie_lengths] 0 1]
    set long [dict filter $tie_lengths script {name length} {expr {$length > $limit}}]
    verdict [expr {![llength $wrong] && ![dict size $long]}] spare_ties \
      [format "%d pin faults%s, longest tie net %s at %.1f um half perimeter against %.1f, %d longer%s" \
        [llength $wrong] [examples $wrong] [lindex $longest 0] [lindex $longest 1] $limit [dict size $long] \
        [examples [lmap {name length} $long {format "%s %.2f" $name $length}]]]
  }
}

# Keep-outs, core edge strip, rows and group span of every spare
if {[spare_judged spare_keepout {SPARE_STRIP SPARE_SPAN SPARE_AVOID KEEPOUT_SIZE KEEPOUT_CORNER}]} {
  set strip $::env(SPARE_STRIP)
  set span $::env(SPARE_SPAN)
  set zones {}
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] bx0 by0 bx1 by1
    lappend zones [list "strip of [$inst getName]" [expr {$bx0 - $strip}] [expr {$by0 - $strip}] [expr {$bx1 + $strip}] [expr {$by1 + $strip}]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lassign [box_of [$blockage getBBox]] bx0 by0 bx1 by1
      lappend zones [list "strip of the hard blockage" [expr {$bx0 - $strip}] [expr {$by0 - $strip}] [expr {$bx1 + $strip}] [expr {$by1 + $strip}]]
    }
  }

  # Widen the PLL keep-out at its corner by the strip
  set size $::env(KEEPOUT_SIZE)
  if {[string match *west $::env(KEEPOUT_CORNER)]} {
    set zone_x [list [expr {[um [$die xMin]] - $strip}] [expr {[um [$die xMin]] + $size + $strip}]]
  } else {
    set zone_x [list [expr {[um [$die xMax]] - $size - $strip}] [expr {[um [$die xMax]] + $strip}]]
  }
  if {[string match south* $::env(KEEPOUT_CORNER)]} {
    set zone_y [list [expr {[um [$die yMin]] - $strip}] [expr {[um [$die yMin]] + $size + $strip}]]
  } else {
    set zone_y [list [expr {[um [$die yMax]] - $size - $strip}] [expr {[um [$die yMax]] + $strip}]]
  }
  lappend zones [list "strip of the PLL keep-out" [lindex $zone_x 0] [lindex $zone_y 0] [lindex $zone_x 1] [lindex $zone_y 1]]
  foreach {bx0 by0 bx1 by1} $::env(SPARE_AVOID) {
    lappend zones [list "avoided box $bx0 $by0 $bx1 $by1" $bx0 $by0 $bx1 $by1]
  }
  lassign $core_box cx0 cy0 cx1 cy1

  # Rows by their lower edge
  set rows_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
  }

  set faults {}
  set farthest 0.0
  dict for {number members} $groups {
    lassign [dict get $centres $number] gx gy
    dict for {index inst} $members {
      set name [$inst getName]
      set box [box_of [$inst getBBox]]
      lassign $box x0 y0 x1 y1
      foreach zone $zones {
        if {[overlap $box [lrange $zone 1 4]] > 0} {
          lappend faults "$name in the [lindex $zone 0]"
        }
      }
      if {$x0 < $cx0 + $strip || $y0 < $cy0 + $strip || $x1 > $cx1 - $strip || $y1 > $cy1 - $strip} {
        lappend faults "$name in the core edge strip"
      }
      set dbox [$inst getBBox]
      set on_row 0
      if {[dict exists $rows_at [$dbox yMin]]} {
        foreach row [dict get $rows_at [$dbox yMin]] {
          lassign $row rx0 rx1 pitch
          if {[$dbox xMin] >= $rx0 && [$dbox xMax] <= $rx1 && ([$dbox xMin] - $rx0) % $pitch == 0} {
            set on_row 1
          }
        }
      }
      if {!$on_row} {
        lappend faults "$name off the rows' sites"
      }
      lassign [centre_of $inst] x y
      set offset [expr {max(abs($x - $gx), abs($y - $gy))}]
      set farthest [expr {max($farthest, $offset)}]
      if {$offset > $span} {
        lappend faults [format "%s %.1f um from its group's centre" $name $offset]
      }
    }
  }
  verdict [expr {![llength $faults]}] spare_keepout \
    [format "%d faults%s against %d zones with a %.0f um strip and the rows' sites, farthest cell %.1f um from its group's centre against %.1f" \
      [llength $faults] [examples $faults] [llength $zones] $strip $farthest $span]
}

# Placement status and dont_touch
if {[spare_judged spare_fixed {}]} {
  set loose [lmap inst $spares {expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} ? [continue] : "[$inst getName] [$inst getPlacementStatus]"}}]
  verdict [expr {![llength $loose]}] spare_fixed "[llength $loose] of [llength $spares] spares not fixed[examples $loose]"
  set marked 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      incr marked
    }
  }
  if {!$marked} {
    note spare_dont_touch "the DEF carries no dont_touch on any instance, not judged"
  } else {
    set free [lmap inst $spares {expr {[$inst isDoNotTouch] || [regexp $flop_pattern [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
    verdict [expr {![llength $free]}] spare_dont_touch "[llength $free] spare gates or ties without dont_touch[examples $free]"
  }
}

# Share of the placed functional cells, without taps, fill, decaps and
# antenna diodes
if {[spare_judged spare_share {}]} {
  set functional 0
  set ties [dict size $tie_of]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]
        || [regexp {tapvpwrvgnd|__fill_|__decap_|__diode_|__fakediode_} $master]} {
      continue
    }
    incr functional
  }
  if {!$functional} {
    verdict 0 spare_share "no placed functional cells"
  } else {
    set share [expr {100.0 * ([llength $spares] - $ties) / $functional}]
    set detail [format "%d spares without their %d ties are %.2f%% of %d placed functional cells, %.2f%% with the ties" \
      [expr {[llength $spares] - $ties}] $ties $share $functional [expr {100.0 * [llength $spares] / $functional}]]
    if {$share < 1.0 || $share > 4.0} {
      verdict 0 spare_share "$detail, outside 1% to 4%"
    } else {
      note spare_share $detail
    }
  }
}

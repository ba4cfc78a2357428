# Floorplan and scan check

set def_file $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)
set report_file $::env(CHECK_REPORT)
set passed 0
set failed 0
set report [open $report_file w]

# Record one verdict
proc verdict {ok name detail} {
  global passed failed report
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts "check_floorplan: $word $name: $detail"
  puts $report "$word $name: $detail"
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

# Stop on unusable targets
proc reject_targets {detail} {
  global passed failed report
  verdict 0 floorplan_targets $detail
  close $report
  puts "check_floorplan: $passed passed, $failed failed"
  exit 1
}

# Read the layout's targets, plain set commands taken without substitution
set target_names {target_die die_tolerance target_aspect aspect_tolerance target_margin
  keepout_size keepout_corner keepout_layers target_utilization utilization_tolerance
  macro_orientations macro_channel east_rows pin_row_distance address_driver_distance capture_distance
  port_edges clock_edge clock_keepout_distance routing_layers chain_count chain_balance}
set corners {southwest southeast northwest northeast}
set edges {west east south north}
set targets {}
set problems {}
if {![info exists ::env(FLOORPLAN_TARGETS)] || $::env(FLOORPLAN_TARGETS) eq ""} {
  lappend problems "FLOORPLAN_TARGETS is not set"
} elseif {![file readable $::env(FLOORPLAN_TARGETS)]} {
  lappend problems "no file $::env(FLOORPLAN_TARGETS)"
} else {
  set targets_file $::env(FLOORPLAN_TARGETS)
  puts "check_floorplan: reading the targets of $targets_file"
  set stream [open $targets_file]
  set command ""
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {[catch {llength $text} count] || $count != 3 || [lindex $text 0] ne "set" || [lindex $text 1] ni $target_names} {
      lappend problems "line $line_number is not a plain set of a known target"
    } elseif {[dict exists $targets [lindex $text 1]]} {
      lappend problems "line $line_number sets [lindex $text 1] again"
    } else {
      dict set targets [lindex $text 1] [lindex $text 2]
    }
  }
  close $stream
  if {[string trim $command] ne ""} {
    lappend problems "unfinished command at the end"
  }
}

# Check the values
if {[llength $problems] == 0} {
  foreach name $target_names {
    if {![dict exists $targets $name]} {
      lappend problems "no $name"
    }
  }
  dict for {name value} $targets {
    set good [switch -- $name {
      target_die {expr {[llength $value] == 2 && [string is double -strict [lindex $value 0]] && [string is double -strict [lindex $value 1]]}}
      keepout_corner {expr {$value in $corners}}
      clock_edge {expr {$value in $edges}}
      routing_layers {expr {[llength $value] == 2}}
      keepout_layers {expr {[llength $value] > 0}}
      chain_count {expr {[string is integer -strict $value] && $value > 0}}
      macro_orientations {expr {[llength $value] % 2 == 0
        && [llength [lmap {kind orientations} $value {expr {[info exists ::env([string toupper $kind]_MACROS)] ? [continue] : $kind}}]] == 0}}
      port_edges {expr {[llength $value] % 2 == 0 && [llength [lmap {patterns edge} $value {expr {$edge in $edges ? [continue] : $edge}}]] == 0}}
      default {expr {[string is double -strict $value] && $value >= 0}}
    }]
    if {!$good} {
      lappend problems "$name is '$value'"
    }
  }
}
if {[llength $problems] == 0 && [string first [dict get $targets clock_edge] [dict get $targets keepout_corner]] < 0} {
  lappend problems "clock_edge [dict get $targets clock_edge] is not an edge of the [dict get $targets keepout_corner] keep-out"
}
if {[llength $problems]} {
  reject_targets [join $problems {, }]
}
dict for {name value} $targets {
  set $name $value
}
puts "check_floorplan: INFO floorplan_targets: [dict size $targets] targets from $targets_file"
puts $report "INFO floorplan_targets: [dict size $targets] targets from $targets_file"

# Load the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file
set db [ord::get_db]
set missing_layers [lmap layer [concat $keepout_layers $routing_layers] {expr {[[$db getTech] findLayer $layer] eq "NULL" ? $layer : [continue]}}]
if {[llength $missing_layers]} {
  reject_targets "layers $missing_layers are not in the technology"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Die outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] die_aspect \
  [format "die %.2f x %.2f um, width over height %.4f against %.4f" $die_width $die_height $aspect $target_aspect]
verdict [expr {abs($die_width - [lindex $target_die 0]) < $die_tolerance && abs($die_height - [lindex $target_die 1]) < $die_tolerance}] die_outline \
  [format "die %.2f x %.2f um against the target of %.2f x %.2f um" $die_width $die_height {*}$target_die]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set least [tcl::mathfunc::min {*}$margins]
verdict [expr {$least >= $target_margin - 0.5 && [tcl::mathfunc::max {*}$margins] <= $target_margin + 3.0}] core_margin \
  [format "margins %s um against %.1f" [lmap m $margins {format %.2f $m}] $target_margin]

# Macros and their keep-out share of the core
if {[string match *west $keepout_corner]} {
  set keepout_x [list [um [$die xMin]] [expr {[um [$die xMin]] + $keepout_size}]]
} else {
  set keepout_x [list [expr {[um [$die xMax]] - $keepout_size}] [um [$die xMax]]]
}
if {[string match south* $keepout_corner]} {
  set keepout_y [list [um [$die yMin]] [expr {[um [$die yMin]] + $keepout_size}]]
} else {
  set keepout_y [list [expr {[um [$die yMax]] - $keepout_size}] [um [$die yMax]]]
}
set keepout_box [list [lindex $keepout_x 0] [lindex $keepout_y 0] [lindex $keepout_x 1] [lindex $keepout_y 1]]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
proc box_of {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
set core_box [box_of $core]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
  }
}
set keepout_core [overlap $keepout_box $core_box]

# Starting utilization from the synthesized netlist, each flop at the area
# of its scan twin
set cell_area 0.0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sky130_fd_sc_hd__\S+)\s+\S+\s*\(} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      verdict 0 netlist "cell $name of the netlist is not in the LEF"
      continue
    }
    set twin [$db findMaster [regsub {__(df[a-z]+_[0-9]+)$} $name {__s\1}]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
close $netlist
set freeze_cell_area $::env(FREEZE_CELL_AREA)
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - $keepout_core}]
set freeze_utilization [expr {100.0 * $freeze_cell_area / $free_area}]
verdict [expr {abs($freeze_utilization - $target_utilization) <= $utilization_tolerance}] freeze_utilization \
  [format "the frozen netlist's %.0f um2 of cells over %.0f um2 of free core is %.2f%% against %.1f%%" \
    $freeze_cell_area $free_area $freeze_utilization $target_utilization]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts "check_floorplan: INFO starting_utilization: [format "%.0f um2 of cells of this netlist over %.0f um2 of free core is %.2f%%" $cell_area $free_area $utilization]"
puts $report "INFO starting_utilization: [format "%.0f um2 of cells of this netlist over %.0f um2 of free core is %.2f%%" $cell_area $free_area $utilization]"

# Keep-out: blockage, wire obstructions, no rows and no cells
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [overlap [box_of [$blockage getBBox]] $keepout_box] >= [overlap $keepout_box $core_box] - 1.0} {
    set blocked 1
  }
}
verdict $blocked keepout_blockage "hard placement blockage over [lmap v $keepout_box {format %.1f $v}]"
foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [overlap [box_of $box] $keepout_box] >= $keepout_size * $keepout_size - 1.0} {
      set covered 1
    }
  }
  verdict $covered keepout_$layer "routing obstruction over the keep-out on $layer"
}
set rows_inside 0
foreach row [$block getRows] {
  if {[overlap [box_of [$row getBBox]] $keepout_box] > 0} {
    incr rows_inside
  }
}
verdict [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows reach into the keep-out"
set cells_inside {}
foreach inst [$block getInsts] {
  if {[overlap [box_of [$inst getBBox]] $keepout_box] > 0} {
    lappend cells_inside [$inst getName]
  }
}
verdict [expr {[llength $cells_inside] == 0}] keepout_cells "[llength $cells_inside] instances in the keep-out [lrange $cells_inside 0 4]"

# Macro places and orientations
set positions {}
foreach {kind orientations} $macro_orientations {
  set group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst $macros {expr {[string match $::env([string toupper $kind]_MACROS) [$inst getName]] ? $inst : [continue]}}]]
  set seen [lmap inst $group {$inst getOrient}]
  verdict [expr {$seen eq $orientations}] macro_orientation_$kind \
    "[lmap inst $group {$inst getName}] are $seen against $orientations"
  foreach inst $group {
    set status [$inst getPlacementStatus]
    set box [box_of [$inst getBBox]]
    set inside [expr {[overlap $box $core_box] >= [area [$inst getMaster]] - 1.0}]
    verdict [expr {$inside && $status in {FIRM LOCKED COVER}}] macro_place_[$inst getName] \
      "at [lmap v $box {format %.2f $v}], $status"
  }
}
set gaps {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    lassign [box_of [$a getBBox]] ax0 ay0 ax1 ay1
    lassign [box_of [$b getBBox]] bx0 by0 bx1 by1
    set gap [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
    lappend gaps $gap
    if {$gap < $macro_channel} {
      verdict 0 macro_channel "[$a getName] and [$b getName] are [format %.1f $gap] um apart"
    }
  }
}
verdict [expr {[tcl::mathfunc::min {*}$gaps] >= $macro_channel}] macro_channels \
  [format "narrowest channel %.1f um against %.1f" [tcl::mathfunc::min {*}$gaps] $macro_channel]
set column_east [tcl::mathfunc::max {*}[lmap inst $macros {expr {[string match $::env(WORK_MACROS) [$inst getName]] ? [um [[$inst getBBox] xMax]] : [continue]}}]]
set rows_east [expr {[um [$core xMax]] - $column_east}]
verdict [expr {$rows_east >= $east_rows - 0.5}] east_rows [format "%.1f um of rows east of the work column against %.1f" $rows_east $east_rows]

# Cells with one input pin A and one output, such as buffers and inverters
proc is_repeater {master} {
  set inputs {}
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs eq "A" && $outputs == 1}]
}

# Used macro pins: face after orientation and distance to the nearest row
proc is_constant {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match *conb* $master]} {
      return 1
    }
    if {![is_repeater [$driver getMaster]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set row_boxes [lmap row [$block getRows] {box_of [$row getBBox]}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] mx0 my0 mx1 my1
  set faces {}
  set far {}
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] ? [is_constant $net] : [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    set sides [list W [expr {$x - $mx0}] E [expr {$mx1 - $x}] S [expr {$y - $my0}] N [expr {$my1 - $y}]]
    set face [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    set nearest 1e9
    foreach row $row_boxes {
      lassign $row rx0 ry0 rx1 ry1
      set dx [expr {max(0.0, max($rx0 - $x, $x - $rx1))}]
      set dy [expr {max(0.0, max($ry0 - $y, $y - $ry1))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    set worst [expr {max($worst, $nearest)}]
    dict incr faces $face
    set pin [[$iterm getMTerm] getName]
    puts $report [format "pin %s/%s face %s row %.1f um" [$inst getName] $pin $face $nearest]
    if {$nearest > $pin_row_distance} {
      lappend far "$pin ($face)"
    }
  }
  verdict [expr {[llength $far] == 0}] macro_pins_[$inst getName] \
    [format "%s, used pins by face %s, farthest %.1f um from a row against %.1f, %d beyond: %s" \
      [$inst getOrient] $faces $worst $pin_row_distance [llength $far] [lrange $far 0 3]]
}

# SRAM address drivers and capture registers
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
foreach inst $macros {
  set drivers {}
  set captures {}
  set worst_driver 0.0
  set worst_capture 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match addr* $pin] && ![is_constant $net]} {
      set source [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $source] != 1 || [llength $loads] != 1} {
        lappend drivers "$pin shares its driver"
        continue
      }
      set gap [distance [lindex $source 0] $iterm]
      set worst_driver [expr {max($worst_driver, $gap)}]
      if {$gap > $address_driver_distance} {
        lappend drivers [format "%s %.1f um" $pin $gap]
      }
    }
    if {[string match dout* $pin] && [$net getITermCount] > 1} {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[[$term getMTerm] getName] ne "D" || ![regexp {__s(e)?df} [[[$term getInst] getMaster] getName]]} {
          lappend captures "$pin feeds [[$term getInst] getName]"
          continue
        }
        set gap [distance $term $iterm]
        set worst_capture [expr {max($worst_capture, $gap)}]
        if {$gap > $capture_distance} {
          lappend captures [format "%s %.1f um" $pin $gap]
        }
      }
    }
  }
  verdict [expr {[llength $drivers] == 0}] address_drivers_[$inst getName] \
    [format "own driver of each used address pin, farthest %.1f um against %.1f: %s" $worst_driver $address_driver_distance [lrange $drivers 0 3]]
  verdict [expr {[llength $captures] == 0}] capture_registers_[$inst getName] \
    [format "a flop first on each read data pin, farthest %.1f um against %.1f: %s" $worst_capture $capture_distance [lrange $captures 0 3]]
}

# Nearest die edge of a pin
proc edge_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  return [lindex [lsort -real -stride 2 -index 1 [list west [expr {$x0 - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x1}] \
    south [expr {$y0 - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y1}]]] 0]
}

# Pin sides
foreach {patterns edge} $port_edges {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set pins [$bterm getBPins]
      if {![llength $pins]} {
        lappend wrong "[$bterm getName] unplaced"
        continue
      }
      set box [box_of [[lindex [[lindex $pins 0] getBoxes] 0] getBox]]
      set at [edge_of $box]
      if {$at ne $edge || [overlap $box $keepout_box] > 0} {
        lappend wrong "[$bterm getName] $at"
      }
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] pins_[lindex $patterns 0] \
    "$count ports on the $edge edge, off it: [lrange $wrong 0 5]"
}

# Core clock beside the PLL, measured along its edge from the keep-out
set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL" || ![llength [$clock_term getBPins]]} {
  verdict 0 clock_pin "no placed clk pin"
} else {
  set clock_box [box_of [[lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0] getBox]]
  lassign $keepout_box kx0 ky0 kx1 ky1
  lassign $clock_box px0 py0 px1 py1
  switch -- $keepout_corner/$clock_edge {
    southeast/south - northeast/north {
      lassign [list west [expr {$kx0 - $px1}]] side clock_gap
    }
    southwest/south - northwest/north {
      lassign [list east [expr {$px0 - $kx1}]] side clock_gap
    }
    northeast/east - northwest/west {
      lassign [list south [expr {$ky0 - $py1}]] side clock_gap
    }
    southeast/east - southwest/west {
      lassign [list north [expr {$py0 - $ky1}]] side clock_gap
    }
  }
  set clock_at [edge_of $clock_box]
  verdict [expr {$clock_at eq $clock_edge && $clock_gap >= 0 && $clock_gap <= $clock_keepout_distance}] clock_pin \
    [format "clk stands %.1f um %s of the keep-out against %.1f%s" $clock_gap $side $clock_keepout_distance \
      [expr {$clock_at eq $clock_edge ? "" : ", on the $clock_at edge instead of the $clock_edge"}]]
}

# Routing layers
set lowest [[[$db getTech] findLayer [lindex $routing_layers 0]] getRoutingLevel]
set highest [[[$db getTech] findLayer [lindex $routing_layers 1]] getRoutingLevel]
verdict [expr {$::env(MIN_ROUTING_LAYER) eq [lindex $routing_layers 0] && $::env(MAX_ROUTING_LAYER) eq [lindex $routing_layers 1]}] \
  routing_layers "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) against [join $routing_layers { to }]"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] eq "SIGNAL" && ($level > $highest || $level < $lowest)} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high_pins] + [llength $high_wires] == 0}] signal_layers \
  "[llength $high_pins] signal pins and [llength $high_wires] signal nets outside [join $routing_layers { to }]"

# Port whose clock reaches a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    if {[string match *dlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater [$driver getMaster]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# Next element of a chain behind a net, through buffers and inverters: the
# scan flop whose scan data pin it reaches, or a lockup latch, and whether
# it reaches the chain's output port
proc scan_successor {net port} {
  set found ""
  set reached 0
  set pending [list $net]
  for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
    set further {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        set reached 1
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set pin [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if {($pin eq "SCD" && [regexp {__s(e)?df} $master]) || ($pin eq "D" && [string match *dlxtn* $master])} {
          set found [$term getInst]
        } elseif {$pin eq "A" && [is_repeater [[$term getInst] getMaster]]} {
          lappend further [[lindex [lmap t [[$term getInst] getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
        }
      }
    }
    set pending $further
  }
  return [list $reached $found]
}

# Scan chains: trace each from its input port to its output port
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    verdict 0 chain_$chain "no ports scan_in\[$chain\] and scan_out\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  set problems {}
  set clock ""
  set through_latch 0
  set last ""
  while {1} {
    lassign [scan_successor $net "scan_out\[$chain\]"] reached next
    if {$reached} {
      break
    }
    if {$next eq "" || [info exists visited($next)]} {
      lappend problems "broken after [expr {$last eq {} ? {the input} : [$last getName]}]"
      break
    }
    set visited($next) 1
    if {[string match *dlxtn* [[$next getMaster] getName]]} {
      set through_latch 1
    } else {
      incr length
      set domain [clock_port [$next findITerm CLK]]
      if {$clock ne "" && $domain ne $clock} {
        if {!($clock eq "hclk" && $domain eq "clk" && $through_latch)} {
          lappend problems "clock changes from $clock to $domain at [$next getName] without a lockup latch"
        }
      }
      set clock $domain
      set through_latch 0
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {$last ne "" && ![string match *dlxtn* [[$last getMaster] getName]]} {
    set loads [lmap term [[[$last findITerm Q] getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      lappend problems "ends on [$last getName], which feeds one flop alone"
    }
  }
  incr chained $length
  lappend lengths $length
  verdict [expr {[llength $problems] == 0 && $length > 0}] chain_$chain "$length flops [join $problems {; }]"
}
verdict [expr {$chained == [llength $flops]}] chain_cover "$chained of [llength $flops] scan flops are in a chain"
if {[llength $lengths]} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / max(1, [tcl::mathfunc::min {*}$lengths]) - 1.0}]
  verdict [expr {$spread <= $chain_balance}] chain_balance \
    [format "lengths %s differ by %.1f%% against %.0f%%" $lengths [expr {100 * $spread}] [expr {100 * $chain_balance}]]
}

# Spare-cell field
source scripts/check_spares.tcl

close $report
puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]

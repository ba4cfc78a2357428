# Clock tree

source flow/common.tcl
load_stage 3_3_detail {slow fast}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
set block [ord::get_db_block]
set trunk_cell $::env(CTS_ROOT_BUFFER)

proc edges_of {box} {
  return [lmap side {xMin yMin xMax yMax} {to_microns [$box $side]}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [to_microns $x] [to_microns $y]]
}

proc centre_of {places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# Box round the macros whose names fit a pattern
proc macro_box {pattern} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [edges_of [$inst getBBox]] x0 y0 x1 y1
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box left bottom right top
      set box [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
    }
  }
  if {$box eq ""} {
    error "cts: no macro matches $pattern"
  }
  return $box
}

# Clock network
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc output_net_any {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] drives nothing"
}

# Output net of a cell that passes the clock on, such as a clock gate or
# the buffer of an SRAM clock pin, or "" for a register
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads_of [$iterm getNet]] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        return [$iterm getNet]
      }
    }
  }
  return ""
}

# Cell that drives a net, or "" for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a cell drives an SRAM pin, as the gate of an SRAM clock pin does
proc drives_macro {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads_of [$iterm getNet]] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Register clock pins among some loads of clock nets, also behind gates
proc register_pins {loads} {
  set names {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [drives_macro $inst]} {
      continue
    }
    set output [clock_output $inst]
    if {$output ne ""} {
      lappend names {*}[lmap pin [register_pins [loads_of $output]] {get_full_name $pin}]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [get_pins $names]
}

# Names of the nets behind the gates on a net, and behind gates on those,
# that reach registers
proc gated_nets {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set output [clock_output $inst]
    if {$output ne "" && [llength [register_pins [loads_of $output]]]} {
      lappend found [$output getName] {*}[gated_nets $output]
    }
  }
  return $found
}

# Clock buffer at a place, between a net and a new net named after it
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Grid of the places where cells can stand: the points that rows cover
set pitch 10.0
lassign [edges_of [$block getCoreArea]] grid_x0 grid_y0
foreach row [$block getRows] {
  lassign [edges_of [$row getBBox]] x0 y0 x1 y1
  for {set j [expr {int(ceil(($y0 - $grid_y0) / $pitch - 0.5))}]} {$grid_y0 + ($j + 0.5) * $pitch < $y1} {incr j} {
    for {set i [expr {int(ceil(($x0 - $grid_x0) / $pitch - 0.5))}]} {$grid_x0 + ($i + 0.5) * $pitch < $x1} {incr i} {
      set free($i,$j) 1
    }
  }
}

proc grid_point {cell} {
  global grid_x0 grid_y0 pitch
  lassign [split $cell ,] i j
  return [list [expr {$grid_x0 + ($i + 0.5) * $pitch}] [expr {$grid_y0 + ($j + 0.5) * $pitch}]]
}

# Free grid cell nearest to a place
proc grid_cell {x y} {
  global free grid_x0 grid_y0 pitch
  set i0 [expr {int(floor(($x - $grid_x0) / $pitch))}]
  set j0 [expr {int(floor(($y - $grid_y0) / $pitch))}]
  for {set ring 0} {$ring < 200} {incr ring} {
    set best ""
    for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
      for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
        if {max(abs($i - $i0), abs($j - $j0)) == $ring && [info exists free($i,$j)]} {
          set gap [expr {abs($i - $i0) + abs($j - $j0)}]
          if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $i,$j $gap]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lindex $best 0]
    }
  }
  error [format "cts: no free place near %.1f %.1f" $x $y]
}

# Shortest way over free grid cells, turning as seldom as it can
proc grid_path {from to} {
  global free
  set distance($to) 0
  set front [list $to]
  while {[llength $front] && ![info exists distance($from)]} {
    set next {}
    foreach cell $front {
      lassign [split $cell ,] i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set neighbour [expr {$i + $di}],[expr {$j + $dj}]
        if {[info exists free($neighbour)] && ![info exists distance($neighbour)]} {
          set distance($neighbour) [expr {$distance($cell) + 1}]
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  if {![info exists distance($from)]} {
    error "cts: no way for the clock from [grid_point $from] to [grid_point $to]"
  }
  set path [list $from]
  set cell $from
  set heading {}
  while {$cell ne $to} {
    lassign [split $cell ,] i j
    foreach {di dj} [concat $heading {1 0 -1 0 0 1 0 -1}] {
      set neighbour [expr {$i + $di}],[expr {$j + $dj}]
      if {[info exists distance($neighbour)] && $distance($neighbour) == $distance($cell) - 1} {
        set heading [list $di $dj]
        break
      }
    }
    set cell $neighbour
    lappend path $cell
  }
  return $path
}

# Root buffer at the pin of a clock port, driving all that the port drove
proc root_buffer {port} {
  global trunk_cell
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set loads [loads_of $net]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root [clock_buffer ${port}_root $trunk_cell $net {*}[grid_point [grid_cell $x $y]]]
  move_loads $loads [output_net $root]
  return $root
}

# Buffers from a driving buffer towards a place, one a step, the last at
# least half a step short of the place
proc clock_trunk {name driver x y step} {
  global pitch trunk_cell
  lassign [lmap dbu [$driver getLocation] {to_microns $dbu}] start_x start_y
  set path [grid_path [grid_cell $start_x $start_y] [grid_cell $x $y]]
  set stride [expr {max(1, int(round($step / $pitch)))}]
  set buffer $driver
  set number 0
  for {set index $stride} {$index < [llength $path] - $stride / 2} {incr index $stride} {
    set buffer [clock_buffer ${name}_[incr number] $trunk_cell [output_net $buffer] {*}[grid_point [lindex $path $index]]]
  }
  puts [format "cts: %s over %.0f um with %d buffers" $name [expr {([llength $path] - 1) * $pitch}] $number]
  return $buffer
}

# Build the trees on some nets with the flow's cells and limits
proc build_trees {nets} {
  if {![llength $nets]} {
    error "cts: no nets to build trees on, which would rebuild every clock from its port"
  }
  clock_tree_synthesis -clk_nets $nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::tree_options
}

# Mean arrival at register clock pins: late at the slow corner, or early at
# the fast one, since both corners are loaded
proc mean_arrival {pins {side max}} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_${side}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "cts: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrivals {label pins} {
  foreach side {max min} {
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_${side}_rise}]]
    lappend found [mean_arrival $pins $side] [lindex $values 0] [lindex $values end]
  }
  puts [format "cts: %s, %d registers, mean %.3f ns (%.3f to %.3f) slow, %.3f ns (%.3f to %.3f) fast" \
    $label [llength $pins] {*}$found]
}

# Delay a cell's clock input by cells ahead of it until the mean arrival of its
# registers at the slow corner is within a tolerance of a target. Each step
# tries every cell and keeps the longest that passes the target by no more
# than the tolerance, or else the one that comes nearest.
proc delay_to {input pins target tolerance name} {
  set db [ord::get_db]
  set cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2}
  lassign [lmap dbu [[$input getInst] getLocation] {to_microns $dbu}] x y
  set number 0
  set gap [expr {$target - [mean_arrival $pins]}]
  while {$gap > $tolerance} {
    set net [$input getNet]
    set delay [clock_buffer ${name}_[incr number] [lindex $cells 0] $net $x $y]
    move_loads [list $input] [output_net $delay]
    set fitting {}
    set nearest {}
    foreach cell $cells {
      $delay swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set left [expr {$target - [mean_arrival $pins]}]
      if {$left >= -$tolerance && ($fitting eq "" || $left < [lindex $fitting 1])} {
        set fitting [list $cell $left]
      }
      if {$nearest eq "" || abs($left) < abs([lindex $nearest 1])} {
        set nearest [list $cell $left]
      }
    }
    set best [expr {$fitting ne "" ? $fitting : $nearest}]
    if {abs([lindex $best 1]) >= abs($gap)} {
      set output [output_net $delay]
      move_loads [list $input] $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      incr number -1
      break
    }
    $delay swapMaster [$db findMaster [lindex $best 0]]
    set gap [lindex $best 1]
  }
  estimate_parasitics -placement
  puts [format "cts: %s, %d delay cells, %+.3f ns from the target" $name $number [expr {-$gap}]]
}

# Find the regions
# Each macro group takes the three rows beside it, where the capture
# registers of its read data stand, and the central band takes the rest.
# Paths across a region's edge share only the trunk, so the strip is kept
# to those rows and takes no logic of the band.
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set patterns [list work $::env(WORK_MACROS) history $::env(HISTORY_MACROS) spectrum $::env(SPECTRUM_MACROS)]
set region_boxes {}
foreach {region pattern} $patterns {
  lappend region_boxes $region [grow [macro_box $pattern] [expr {3 * $row_height}]]
}

# In the strip's rows, the macros of a group stand apart, with the band's
# logic between them, so each macro has a box of its own
if {$::env(MACRO_ARRANGEMENT) eq "rows"} {
  set region_boxes {}
  foreach {region pattern} $patterns {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend region_boxes $region [grow [edges_of [$inst getBBox]] [expr {3 * $row_height}]]
      }
    }
  }
}

# Region of a sink: an SRAM's by its group, a gate's by the centre of its
# registers, a buffer's by what it drives, and a register's by its place
proc region_of {iterm} {
  global patterns region_boxes
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    foreach {region pattern} $patterns {
      if {[string match $pattern [$inst getName]]} {
        return $region
      }
    }
  }
  if {[drives_macro $inst]} {
    foreach load [loads_of [output_net_any $inst]] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return [region_of $load]
      }
    }
  }
  set place [place_of $iterm]
  set output [clock_output $inst]
  if {$output ne ""} {
    set pins [register_pins [loads_of $output]]
    if {![llength $pins]} {
      return [region_of [lindex [loads_of $output] 0]]
    }
    set place [centre_of [lmap pin $pins {place_of [[ord::get_db_block] findITerm [get_full_name $pin]]}]]
  }
  foreach {region box} $region_boxes {
    if {[inside $box {*}$place]} {
      return $region
    }
  }
  return [band_part [unit_x [$inst getName] [lindex $place 0]]]
}

# x of the centre of the band registers of a cell's unit, the first part
# of its name, or the x given for a cell of no unit
proc unit_x {name x} {
  global unit_centre
  if {[regexp {^([^.]+)\.} $name -> unit] && [info exists unit_centre($unit)]} {
    return $unit_centre($unit)
  }
  return $x
}

# Part of the band that a place belongs to, by its x
proc band_part {x} {
  global band_edges
  if {![llength $band_edges]} {
    return band
  }
  set part 1
  foreach edge $band_edges {
    if {$x >= $edge} {
      incr part
    }
  }
  return band$part
}

# Stand the gate of each SRAM clock pin by the pin
# The gate stands 5 um off the macro edge that holds the pin, and the tree
# takes its clock input as one more sink of its region's tree. The macro
# pin itself is balanced once the trees are built.
set clk_port [get_full_name [get_property [get_clocks clk] sources]]
set clk_net [[$block findBTerm $clk_port] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL" || [is_constant $net]} {
      continue
    }
    set gate [driver_of $net]
    if {$gate eq "" || [[$gate getMaster] getName] ne $::env(CTS_MACRO_GATE)} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not behind a $::env(CTS_MACRO_GATE)"
    }
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set step [to_dbu 5]
    if {$x <= [$box xMin] + $step} {
      set x [expr {[$box xMin] - $step}]
    } elseif {$x >= [$box xMax] - $step} {
      set x [expr {[$box xMax] + $step}]
    } elseif {$y <= [$box yMin] + $step} {
      set y [expr {[$box yMin] - $step}]
    } else {
      set y [expr {[$box yMax] + $step}]
    }
    lassign [grid_point [grid_cell [to_microns $x] [to_microns $y]]] x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
    $gate setPlacementStatus PLACED
    lappend macro_gates [list $gate "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
puts "cts: [llength $macro_gates] SRAM clock gates stand by their pins"

# Cut a long band into parts along x with equal shares of the clk
# registers, each with a tap at its own centre, so that no tree below a tap
# spans the whole band
set band_edges {}
set parts $::env(CTS_BAND_PARTS)
if {$parts > 1} {
  set xs [lsort -real [lmap pin [register_pins [loads_of $clk_net]] {lindex [place_of [$block findITerm [get_full_name $pin]]] 0}]]
  for {set part 1} {$part < $parts} {incr part} {
    lappend band_edges [lindex $xs [expr {$part * [llength $xs] / $parts}]]
  }
  puts "cts: band cut at x [lmap edge $band_edges {format %.0f $edge}]"

  # Each unit's registers go to the part that holds their centre, since
  # paths across a part's edge share only the trunk. On a strip layout
  # with the SRAM clock gates, a cut through lane 0 put its multiplier's
  # launch and capture registers on two parts, and those paths set the
  # sign-off's worst setup slack at +0.38 ns.
  foreach pin [register_pins [loads_of $clk_net]] {
    if {[regexp {^([^.]+)\.} [get_full_name $pin] -> unit]} {
      lappend unit_xs($unit) [lindex [place_of [$block findITerm [get_full_name $pin]]] 0]
    }
  }
  foreach unit [lsort [array names unit_xs]] {
    set unit_centre($unit) [expr {[tcl::mathop::+ {*}$unit_xs($unit)] / [llength $unit_xs($unit)]}]
    puts [format "cts: unit %s, %d registers, centre at x %.0f, part %s" $unit [llength $unit_xs($unit)] \
      $unit_centre($unit) [band_part $unit_centre($unit)]]
  }
}

# Sort the sinks of clk into the regions, and find the centre of its
# registers
set sinks {}
foreach iterm [loads_of $clk_net] {
  dict lappend sinks [region_of $iterm] $iterm
}
set places [lmap pin [register_pins [loads_of $clk_net]] {place_of [$block findITerm [get_full_name $pin]]}]
lassign [grid_point [grid_cell {*}[centre_of $places]]] centre_x centre_y
puts [format "cts: clk has %d registers, centred at %.0f %.0f" [llength $places] $centre_x $centre_y]

# Place the root buffer at the pin and the trunk to the centre
# A trunk stage costs about 0.35 ns at the slow corner, nearly all of it in
# the cell, and 800 um of wire adds little to that, so the buffers stand
# 800 um apart and the trunk has as few stages as its slew allows.
set root [root_buffer $clk_port]
set trunk [clock_trunk clk_trunk $root $centre_x $centre_y 800.0]

# Drive each region from a tap at the centre and move its sinks there, so
# that all regions share the trunk
set tap_nets {}
dict for {region members} $sinks {
  if {[string match band?* $region]} {
    set part_places [lmap pin [register_pins $members] {place_of [$block findITerm [get_full_name $pin]]}]
    lassign [grid_point [grid_cell {*}[centre_of $part_places]]] part_x part_y
    set branch [clock_trunk clk_branch_$region $trunk $part_x $part_y 800.0]
    set tap($region) [clock_buffer clk_tap_$region $trunk_cell [output_net $branch] $part_x $part_y]
  } else {
    set tap($region) [clock_buffer clk_tap_$region $trunk_cell [output_net $trunk] $centre_x $centre_y]
  }
  move_loads $members [output_net $tap($region)]
  lappend tap_nets [[output_net $tap($region)] getName]
  set registers($region) [register_pins $members]
  puts [format "cts: region %s has %d sinks and %d registers" $region [llength $members] [llength $registers($region)]]
}
detailed_placement

# Build the trees below the taps, then below the gates, then below the taps
# again
# The last build balances each gate against the tree behind it. The first
# one gives the gated trees a standing tree to be timed against: built
# against the bare tap nets, the tree builder held one of them 0.65 ns
# later than it needed, to spare hold on paths into the taps' registers.
set gated {}
foreach name $tap_nets {
  lappend gated {*}[gated_nets [$block findNet $name]]
}
build_trees $tap_nets
build_trees $gated
build_trees $tap_nets

# Balance the regions to the mean arrival of all clk registers
# The band holds nearly all of them and sets that mean. The small regions
# reach their registers well ahead of it, so each gets delay cells ahead
# of its tap; a region that ends later keeps its tree as it is.
estimate_parasitics -placement
set clk_registers [concat {*}[lmap region [lsort [array names registers]] {set registers($region)}]]
foreach region [lsort [array names registers]] {
  arrivals "region $region" $registers($region)
}
set target [mean_arrival $clk_registers]
set tolerance [expr {$::env(CTS_MAX_SKEW) / 3.0}]

# With the band in parts, the part farthest from the trunk can end later
# than the mean, and delay cells only add, so the others wait for it
if {$::env(CTS_BAND_PARTS) > 1} {
  set latest [tcl::mathfunc::max {*}[lmap region [array names registers] {mean_arrival $registers($region)}]]
  if {$latest > $target + $tolerance} {
    puts [format "cts: the latest region ends %.3f ns after the mean, so every region is balanced to it" [expr {$latest - $target}]]
    set target $latest
  }
}
foreach region [lsort [array names registers]] {
  delay_to [$tap($region) findITerm A] $registers($region) $target $tolerance clk_delay_$region
}
foreach region [lsort [array names registers]] {
  arrivals "region $region" $registers($region)
}
arrivals clk $clk_registers

# Balance the SRAM clock pins
# The tree times a gate's clock input as a register's, so the macro pin
# behind it ends about a gate's delay late, which the macro inputs' hold at
# the fast corner can't spare. A gate climbs its branch, a buffer at a time,
# which takes one buffer stage out of the pin's path each time; a pin that
# ends early takes delay cells. A gate that climbs becomes a load of a
# higher net, and in release 1.8 the gates balanced one after another
# climbed onto a net shared with gates balanced before them, whose driver
# slowed and moved those pins late again. So every gate climbs first, and
# the climbs repeat until none helps. A net that the climbs made slower or
# faster to its other loads is mended: its driver is sized, or a copy of
# it beside it on the same input takes the climbed loads, so that the
# climbed path keeps the stages that the climb took out, or delay cells go
# ahead of the driver of a net that a gate left. Only then do the delay
# cells of the pins go in. Every pin is then timed again, and the whole repeats for a pin left
# late, for a bounded number of passes.
#
# The window is one-sided. A pin is late when it ends after the mean of the
# registers that it is judged against by more than CTS_MACRO_LATE at the
# slow corner or at the fast one: for a port that writes, the registers
# that launch its data, mask, address and chip select, whose hold into the
# macro a late pin takes from; for a port that only reads, those that
# capture its read data. A pin earlier than CTS_MACRO_EARLY at the slow
# corner takes delay cells, each the longest that leaves it not late. The
# tolerance that balances the regions and hclk is not used here.
# Both corners are loaded, so late arrivals are the slow corner's and early
# ones the fast corner's; a pin and its registers are compared at the same
# corner and the same derate.
set macro_late $::env(CTS_MACRO_LATE)
set macro_early $::env(CTS_MACRO_EARLY)
set macro_passes $::env(CTS_MACRO_PASSES)
set shared_slowdown $::env(CTS_SHARED_SLOWDOWN)
set tree_roots [list $root {*}[lmap region [array names tap] {set tap($region)}]]

# Lateness of a pin against some registers, at the slow and fast corners
proc lateness_of {pin registers} {
  return [list [expr {[mean_arrival [list $pin] max] - [mean_arrival $registers max]}] \
    [expr {[mean_arrival [list $pin] min] - [mean_arrival $registers min]}]]
}

proc worst_of {lateness} {
  return [tcl::mathfunc::max {*}$lateness]
}

proc is_late {lateness} {
  return [expr {[worst_of $lateness] > $::macro_late + 1e-4}]
}

# Whether a gate may climb over the driver of its clock input
proc climbable {driver} {
  if {$driver eq "" || $driver in $::tree_roots} {
    return 0
  }
  set master [$driver getMaster]
  return [expr {[is_repeater $master] && ![string match *inv* [$master getName]]}]
}

# Pins of a gate's clock path, from its clock input up to the root: the
# gate's input and the input of every driver above it
proc path_pins {gate} {
  set pins [list [$gate findITerm CLK]]
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getMaster]]} {
      break
    }
    lappend pins [$driver findITerm A]
    set net [[$driver findITerm A] getNet]
  }
  return $pins
}

# Each stage of a gate's clock path with its net and its delay at the slow
# corner, from the arrival at its driver's input to the next pin down
proc path_stages {gate} {
  set block [ord::get_db_block]
  set pins [path_pins $gate]
  set stages {}
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set lower [lindex $pins $index]
    set upper [lindex $pins $index+1]
    set delay [expr {[mean_arrival [list [get_pins [iterm_name $lower]]] max] - [mean_arrival [list [get_pins [iterm_name $upper]]] max]}]
    lappend stages [list [[$lower getNet] getName] $delay]
  }
  return $stages
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Climb one gate while its pin is late and each climb makes it less late
proc climb_gate {gate pin registers} {
  set input [$gate findITerm CLK]
  set lateness [lateness_of $pin $registers]
  set climbed 0
  while {[is_late $lateness]} {
    set net [$input getNet]
    set driver [driver_of $net]
    if {![climbable $driver]} {
      break
    }
    set higher [[$driver findITerm A] getNet]
    move_loads [list $input] $higher
    estimate_parasitics -placement
    set after [lateness_of $pin $registers]
    set steps 1

    # A gate far from its branch gains nothing from a climb onto a weak
    # driver, whose delay grows by the gate's wire, while the stronger driver
    # above it can take that wire: look one driver further up before giving
    # up
    if {[worst_of $after] >= [worst_of $lateness] - 0.001} {
      set upper [driver_of $higher]
      if {[climbable $upper]} {
        move_loads [list $input] [[$upper findITerm A] getNet]
        estimate_parasitics -placement
        set after [lateness_of $pin $registers]
        set steps 2
      }
    }
    if {[worst_of $after] >= [worst_of $lateness] - 0.001} {
      move_loads [list $input] $net
      estimate_parasitics -placement
      break
    }
    lappend ::left_nets [$net getName]
    if {$steps == 2} {
      puts [format "cts: %s climbs two stages at once, over %s and %s, %+.3f ns" \
        [$gate getName] [$driver getName] [$upper getName] [expr {[worst_of $after] - [worst_of $lateness]}]]
    }
    set lateness $after
    incr climbed $steps
  }
  return $climbed
}

# Delay of a driver from its input to the mean arrival of some of its loads
# at the slow corner
proc driver_delay {driver loads} {
  set input [get_pins [iterm_name [$driver findITerm A]]]
  set pins [lmap iterm $loads {get_pins [iterm_name $iterm]}]
  return [expr {[mean_arrival $pins max] - [mean_arrival [list $input] max]}]
}

# Change of a noted net's delay from a cell's input to some of its loads,
# against the same loads' delays before the climbs
proc net_change {name start loads} {
  set before 0.0
  foreach iterm $loads {
    set before [expr {$before + [dict get $::net_delay($name) [iterm_name $iterm]]}]
  }
  return [expr {[driver_delay $start $loads] - $before / [llength $loads]}]
}

# Mend a net on a gate's path whose driver the climbs made slower or faster
# to the loads that it had before them, other than the SRAM clock gates: a
# net that a gate climbed onto is slowed by its load and wire, and a net
# that a gate left is sped up. Size the driver among the tree's buffers for
# that delay; failing that, give the climbed loads of a slowed net a copy
# of the driver, beside it on the same input net, or put delay cells ahead
# of the driver of a net sped up.
proc mend_net {name} {
  global net_loads shared_slowdown
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  set others [lmap iterm [loads_of $net] {expr {[dict exists $::net_delay($name) [iterm_name $iterm]] ? $iterm : [continue]}}]
  if {$driver eq "" || ![llength $others]} {
    return
  }

  # Time the net from its driver's input, or from the first delay cell that
  # an earlier round put ahead of the driver
  set start [expr {[info exists ::net_start($name)] ? [$block findInst $::net_start($name)] : $driver}]
  set change [net_change $name $start $others]
  if {abs($change) <= $shared_slowdown} {
    return
  }
  set how [expr {$change > 0 ? "slowed" : "sped up"}]

  # Size the driver
  set original [[$driver getMaster] getName]
  set best [list $original $change]
  foreach cell $::env(CTS_BUFFERS) {
    $driver swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set trial [net_change $name $start $others]
    if {abs($trial) < abs([lindex $best 1])} {
      set best [list $cell $trial]
    }
  }
  if {abs([lindex $best 1]) <= $shared_slowdown} {
    $driver swapMaster [$db findMaster [lindex $best 0]]
    estimate_parasitics -placement
    puts [format "cts: %s %s %+.3f ns by the climbs, its driver %s sized from %s to %s, %+.3f ns" \
      $name $how $change [$driver getName] $original [lindex $best 0] [lindex $best 1]]
    return
  }
  $driver swapMaster [$db findMaster $original]
  estimate_parasitics -placement

  # Split a slowed net
  if {$change > 0} {
    set climbed [lmap iterm [loads_of $net] {expr {[dict exists $::net_delay($name) [iterm_name $iterm]] ? [continue] : $iterm}}]
    if {![llength $climbed]} {
      if {![info exists ::net_kept($name)]} {
        puts [format "cts: %s slowed %+.3f ns with no climbed loads on it, left as it is" $name $change]
        set ::net_kept($name) 1
      }
      return
    }
    lassign [lmap dbu [$driver getLocation] {to_microns $dbu}] x y
    lassign [grid_point [grid_cell $x $y]] x y
    set copy_name "[$driver getName]_split"
    if {[$block findInst $copy_name] ne "NULL"} {
      append copy_name _[incr ::delay_number]
    }
    set copy [clock_buffer $copy_name $original [[$driver findITerm A] getNet] $x $y]
    move_loads $climbed [output_net $copy]

    # A copy of a tap or root is one too, which no gate climbs past
    if {$driver in $::tree_roots} {
      lappend ::tree_roots $copy
    }
    estimate_parasitics -placement
    puts [format "cts: %s slowed %+.3f ns by the climbs, its %d climbed loads moved to %s beside its driver, %+.3f ns" \
      $name $change [llength $climbed] [$copy getName] [net_change $name $start $others]]
    return
  }

  # Delay the driver of a net sped up, each cell the one that brings the
  # net nearest its delay before the climbs
  set cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2}
  set input [$start findITerm A]
  lassign [lmap dbu [$driver getLocation] {to_microns $dbu}] x y
  set gap $change
  set added 0
  while {$gap < -$shared_slowdown} {
    set upper [$input getNet]
    set delay [clock_buffer "[$driver getName]_delay_[incr ::delay_number]" [lindex $cells 0] $upper $x $y]
    move_loads [list $input] [output_net $delay]
    set best {}
    foreach cell $cells {
      $delay swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set trial [net_change $name $delay $others]
      if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
        set best [list $cell $trial]
      }
    }
    if {abs([lindex $best 1]) >= abs($gap)} {
      set output [output_net $delay]
      move_loads [list $input] $upper
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    $delay swapMaster [$db findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set gap [lindex $best 1]
    set input [$delay findITerm A]
    set ::net_start($name) [$delay getName]
    incr added
  }
  puts [format "cts: %s sped up %+.3f ns by the climbs, %d delay cells ahead of its driver %s, %+.3f ns" \
    $name $change $added [$driver getName] $gap]
}

# Take out buffers left driving nothing by the climbs, up their branch
proc remove_idle_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [loads_of $net]]} {
      set driver [driver_of $net]
      if {$driver eq "" || $driver in $::tree_roots || ![is_repeater [$driver getMaster]]} {
        break
      }
      set higher [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $higher
    }
  }
  return $removed
}

# Delay an early pin by cells ahead of its gate, each the longest that
# leaves the pin not late at either corner, while it is earlier than the
# early setting at the slow corner
proc delay_pin {gate pin registers name} {
  set db [ord::get_db]
  set cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2}
  set input [$gate findITerm CLK]
  lassign [lmap dbu [$gate getLocation] {to_microns $dbu}] x y
  set added 0
  set lateness [lateness_of $pin $registers]
  while {[lindex $lateness 0] < -$::macro_early} {
    set net [$input getNet]
    set delay [clock_buffer ${name}_[incr ::delay_number] [lindex $cells 0] $net $x $y]
    move_loads [list $input] [output_net $delay]
    set best {}
    foreach cell $cells {
      $delay swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set trial [lateness_of $pin $registers]
      if {![is_late $trial] && ($best eq "" || [lindex $trial 0] > [lindex $best 1 0])} {
        set best [list $cell $trial]
      }
    }
    if {$best eq "" || [lindex $best 1 0] <= [lindex $lateness 0] + 0.001} {
      set output [output_net $delay]
      move_loads [list $input] $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    $delay swapMaster [$db findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set lateness [lindex $best 1]
    incr added
  }
  return $added
}

# Each gate's pin, name, register sets and stages
set macro_pins {}
foreach entry $macro_gates {
  lassign $entry gate name
  set pin [get_pins $name]
  set judged($name) [macro_port_registers $name]
  foreach set {launch capture} {
    set register_set($name,$set) [expr {[catch {macro_port_registers $name $set} found] ? {} : $found}]
  }
  set kind($name) [expr {[regexp {^(.*)/clk([0-9])$} $name -> macro port]
    && [macro_port_writes [$block findInst $macro] $port] ? "writes" : "read-only"}]
  lappend macro_pins [list $gate $name $pin]
}

# A pin's lateness against both register sets, for the log and the report
proc both_sets {name pin} {
  set parts {}
  foreach set {launch capture} {
    if {[llength $::register_set($name,$set)]} {
      lappend parts [format "%s %+.3f/%+.3f" $set {*}[lateness_of $pin $::register_set($name,$set)]]
    } else {
      lappend parts "$set none"
    }
  }
  return [join $parts ", "]
}

# The loads of every net on a gate's path and their driver's delay before
# any climb, for telling a slowed shared net
proc note_path_nets {} {
  global macro_pins net_loads net_delay
  foreach entry $macro_pins {
    lassign $entry gate name pin
    foreach iterm [lrange [path_pins $gate] 1 end] {
      set net [[[$iterm getInst] findITerm X] getNet]
      set key [$net getName]
      if {[info exists net_loads($key)]} {
        continue
      }
      set loads [lmap load [loads_of $net] {expr {[$load getInst] in $::gate_insts ? [continue] : $load}}]
      if {![llength $loads]} {
        continue
      }
      set net_loads($key) [lmap load $loads {iterm_name $load}]
      set net_delay($key) [dict create]
      foreach load $loads {
        dict set net_delay($key) [iterm_name $load] [driver_delay [$iterm getInst] [list $load]]
      }
    }
  }
}

set gate_insts [lmap entry $macro_pins {lindex $entry 0}]
set delay_number 0
set left_nets {}
set split_nets {}
note_path_nets
foreach entry $macro_pins {
  lassign $entry gate name pin
  puts [format "cts: %s (%s) before balancing, %+.3f/%+.3f ns slow/fast against its judged registers (%d); %s" \
    $name $kind($name) {*}[lateness_of $pin $judged($name)] [llength $judged($name)] [both_sets $name $pin]]
}
for {set pass 1} {$pass <= $macro_passes} {incr pass} {
  # Climb every gate, round after round, until no climb helps, and mend
  # the nets whose other loads the climbs moved
  for {set round 1} {$round <= 8} {incr round} {
    set climbs 0
    foreach entry $macro_pins {
      lassign $entry gate name pin
      incr climbs [climb_gate $gate $pin $judged($name)]
    }
    set idle [remove_idle_buffers $left_nets]
    if {$idle} {
      estimate_parasitics -placement
      puts "cts: $idle buffers left idle by the climbs removed"
    }
    foreach net_name [lsort [array names net_loads]] {
      mend_net $net_name
    }
    puts "cts: pass $pass round $round, $climbs climbs"
    if {$climbs == 0} {
      break
    }
  }

  # Delay cells for the early pins, then time every pin again
  foreach entry $macro_pins {
    lassign $entry gate name pin
    set added [delay_pin $gate $pin $judged($name) "clk_delay_[regsub -all {[^A-Za-z0-9]} $name _]"]
    set balance($name) [lateness_of $pin $judged($name)]
    set stages($name) [path_stages $gate]
    puts [format "cts: pass %d, %s at its own balance %+.3f/%+.3f ns slow/fast, %d delay cells; %s" \
      $pass $name {*}$balance($name) $added [both_sets $name $pin]]
  }
  set late {}
  foreach entry $macro_pins {
    lassign $entry gate name pin
    if {[is_late [lateness_of $pin $judged($name)]]} {
      lappend late $entry
    }
  }
  puts "cts: pass $pass ends with [llength $late] late SRAM clock pins"
  if {![llength $late]} {
    break
  }
}

# Report each pin after the last pass, and stop on a pin still late, with
# the stage of its path that moved most since its own balance
set report [open $::env(REPORTS)/cts_macro_pins.txt w]
puts $report "SRAM clock pins at the tree stage, lateness against the mean of each register set, slow/fast (ns)"
puts $report "late limit $macro_late ns at both corners, early setting $macro_early ns at the slow corner"
set stops {}
foreach entry $macro_pins {
  lassign $entry gate name pin
  set now [lateness_of $pin $judged($name)]
  set line [format "%s %s, judged %s: at its own balance %+.3f/%+.3f, after the last pass %+.3f/%+.3f; %s" \
    $name $kind($name) [expr {$kind($name) eq "writes" ? "launch" : "capture"}] {*}$balance($name) {*}$now [both_sets $name $pin]]
  puts "cts: $line"
  puts $report $line
  if {[is_late $now]} {
    set moved {}
    set current [path_stages $gate]
    foreach stage $current {
      lassign $stage net delay
      foreach old $stages($name) {
        if {[lindex $old 0] eq $net && ($moved eq "" || $delay - [lindex $old 1] > [lindex $moved 1])} {
          set moved [list $net [expr {$delay - [lindex $old 1]}]]
        }
      }
    }
    set input_net [[[$gate findITerm CLK] getNet] getName]
    if {$moved eq "" || [lindex $moved 1] < 0.005} {
      set cause "no stage of its path moved it since its balance, and its gate stands on $input_net"
    } else {
      set cause [format "moved most by %s (%+.3f ns since its balance), its gate on %s" {*}$moved $input_net]
    }
    lappend stops [format "%s ends %+.3f/%+.3f ns slow/fast against its registers, over the late limit of %.3f ns, %s" \
      $name {*}$now $macro_late $cause]
  }
}
close $report
if {[llength $stops]} {
  foreach stop $stops {
    puts "cts: STOP $stop"
  }
  error "cts: [llength $stops] SRAM clock pins late after $macro_passes passes: [lindex $stops 0]"
}

# Build the tree of hclk from a root buffer at its pin, in the same order
set hclk_port [get_full_name [get_property [get_clocks hclk] sources]]
set hclk_root [root_buffer $hclk_port]
set hclk_net [[output_net $hclk_root] getName]
set hclk_registers [register_pins [loads_of [output_net $hclk_root]]]
set hclk_gated [gated_nets [output_net $hclk_root]]
detailed_placement
build_trees [list $hclk_net]
build_trees $hclk_gated
build_trees [list $hclk_net]

# Delay hclk at its root to the mean arrival of clk
# The shift mode drives both clocks in phase and checks hold between them,
# where the functional mode has them asynchronous.
estimate_parasitics -placement
arrivals hclk $hclk_registers
delay_to [$hclk_root findITerm A] $hclk_registers [mean_arrival $clk_registers] $tolerance hclk_delay
arrivals hclk $hclk_registers
detailed_placement

# Time from the tree's mean arrival, then repair setup and hold
read_constraints_after_tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::tree_repair_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_1_cts 1

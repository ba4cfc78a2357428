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

# Balance each SRAM clock pin against its port's registers
# The tree times the gate's clock input as a register's, so the macro pin
# behind it ends about a gate's delay late, which the macro inputs' hold
# at the fast corner can't spare. Each gate climbs its branch, a buffer at
# a time, until the pin is no longer late against the mean of the port's
# registers, and then takes delay cells if it ends early. An early pin
# costs only the read's half period and the inputs' setup, which have
# over 2.5 ns to spare.
set tree_roots [list $root {*}[lmap region [array names tap] {set tap($region)}]]
foreach entry $macro_gates {
  lassign $entry gate name
  set pin [get_pins $name]
  set port_registers [macro_port_registers $name]
  set target [mean_arrival $port_registers]
  set input [$gate findITerm CLK]
  set gap [expr {[mean_arrival [list $pin]] - $target}]
  set climbed 0
  while {$gap > $tolerance} {
    set net [$input getNet]
    set driver [driver_of $net]
    set master [$driver getMaster]
    if {$driver eq "" || $driver in $tree_roots || ![is_repeater $master] || [string match *inv* [$master getName]]} {
      break
    }
    move_loads [list $input] [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set gap [expr {[mean_arrival [list $pin]] - $target}]
    incr climbed
  }
  delay_to $input [list $pin] $target $tolerance "clk_delay_[regsub -all {[^A-Za-z0-9]} $name _]"
  puts [format "cts: %s climbed %d buffers, %+.3f ns from the mean of its %d registers" \
    $name $climbed [expr {[mean_arrival [list $pin]] - $target}] [llength $port_registers]]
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

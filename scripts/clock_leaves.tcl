# Leaves of a clock tree

source flow/common.tcl
set stage [expr {[info exists ::env(LEAVES_STAGE)] ? $::env(LEAVES_STAGE) : "4_1_cts"}]
set tap_name [expr {[info exists ::env(LEAVES_NET)] ? $::env(LEAVES_NET) : "clk_tap_band_out"}]
set table_file [expr {[info exists ::env(LEAVES_TABLE)] ? $::env(LEAVES_TABLE) : ""}]
load_stage $stage slow
read_constraints_after_tree
estimate_parasitics -placement
set block [ord::get_db_block]
set corner [sta::cmd_corner]
puts "clock_leaves: stage $stage, tree below $tap_name, slow corner, placement estimate"

proc fail {message} {
  puts "clock_leaves: FAIL $message"
  exit 1
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$net getName] has no driving cell"
}

proc is_macro_clock {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [string match clk* [[$iterm getMTerm] getName]]}]
}

# Whether a cell passes the clock on to a clock pin, also through buffers
proc passes_clock {inst {depth 0}} {
  set output [output_of $inst]
  if {$output eq "" || $depth > 40} {
    return 0
  }
  foreach load [loads_of [$output getNet]] {
    if {[[$load getMTerm] getSigType] eq "CLOCK" || [is_macro_clock $load]} {
      return 1
    }
    set next [$load getInst]
    if {[is_repeater [$next getMaster]] && [passes_clock $next [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc microns_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [to_microns $x] [to_microns $y]]
}

# Length of the rectilinear spanning tree over some places
proc spanning_length {places} {
  lassign [lindex $places 0] x0 y0
  for {set i 1} {$i < [llength $places]} {incr i} {
    lassign [lindex $places $i] x y
    set reach($i) [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set total 0.0
  while {[array size reach]} {
    set best -1
    foreach i [array names reach] {
      if {$best < 0 || $reach($i) < $reach($best)} {
        set best $i
      }
    }
    set total [expr {$total + $reach($best)}]
    unset reach($best)
    lassign [lindex $places $best] bx by
    foreach i [array names reach] {
      lassign [lindex $places $i] x y
      set reach($i) [expr {min($reach($i), abs($x - $bx) + abs($y - $by))}]
    }
  }
  return $total
}

# Largest distance between two places, along x plus along y
proc diameter_of {places} {
  set diameter 0.0
  foreach a $places {
    foreach b $places {
      set diameter [expr {max($diameter, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
    }
  }
  return $diameter
}

proc pin_slew {name} {
  set pin [get_pins $name]
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || $value in {INF -INF}} {
      fail "no slew at $name"
    }
    lappend values $value
  }
  return [expr {1000.0 * [tcl::mathfunc::max {*}$values]}]
}

proc femtofarads {net kind} {
  global corner
  return [expr {1e15 * [[get_nets [$net getName]] $kind $corner max]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Walk the tree below the tap through buffers and inverters alone
set tap_net [$block findNet $tap_name]
if {$tap_net eq "NULL"} {
  fail "no net $tap_name"
}
set queue [list $tap_net]
set tree_cells 0
set tree_capacitance 0.0
set gates 0
set macro_pins 0
array set leaf_pins {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set tree_capacitance [expr {$tree_capacitance + [femtofarads $net capacitance]}]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_macro_clock $iterm]} {
      incr macro_pins
    } elseif {[[$inst getMaster] isBlock]} {
      fail "unexpected macro pin [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    } elseif {[is_repeater [$inst getMaster]] && [output_of $inst] ne ""} {
      incr tree_cells
      lappend queue [[output_of $inst] getNet]
    } elseif {[passes_clock $inst]} {
      incr gates
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend leaf_pins([$net getName]) "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      fail "unexpected load [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
if {![array size leaf_pins]} {
  fail "no registers below $tap_name"
}
puts [format "clock_leaves: %d buffers and inverters below the tap, %d gates and %d macro pins end the walk" \
  $tree_cells $gates $macro_pins]

# Measure each leaf
set leaves {}
set pin_slews {}
foreach name [lsort -dictionary [array names leaf_pins]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set sinks [lmap load [loads_of $net] {microns_of $load}]
  set worst 0.0
  foreach pin $leaf_pins($name) {
    set slew [pin_slew $pin]
    lappend pin_slews [list $pin $slew]
    set worst [expr {max($worst, $slew)}]
  }
  lappend leaves [list $name [[[$driver getInst] getMaster] getName] [llength $leaf_pins($name)] \
    [femtofarads $net pin_capacitance] [femtofarads $net wire_capacitance] [femtofarads $net capacitance] \
    [spanning_length [concat [list [microns_of $driver]] $sinks]] [diameter_of $sinks] $worst]
}
puts "clock_leaves: [llength $leaves] leaves measured"

if {$table_file ne ""} {
  set out [open $table_file w]
  puts $out [join {net driver registers pin_ff wire_ff load_ff wire_um diameter_um worst_slew_ps} \t]
  foreach leaf $leaves {
    lassign $leaf name master registers
    puts $out [join [list $name $master $registers {*}[lmap value [lrange $leaf 3 end] {format %.1f $value}]] \t]
  }
  close $out
  puts "clock_leaves: one line a leaf in $table_file"
}

proc column {index {rows ""}} {
  global leaves
  if {$rows eq ""} {
    set rows $leaves
  }
  return [lmap row $rows {lindex $row $index}]
}

# Sum up the leaves
set registers [tcl::mathop::+ {*}[column 2]]
puts [format "clock_leaves: %d registers on %d leaves, %.1f a leaf" $registers [llength $leaves] \
  [expr {double($registers) / [llength $leaves]}]]
puts [format "clock_leaves: mean leaf load %.1f fF (pins %.1f, wire %.1f), wire %.0f um, diameter of the sinks %.0f um" \
  [mean [column 5]] [mean [column 3]] [mean [column 4]] [mean [column 6]] [mean [column 7]]]
set counts {}
foreach {low high} {1 5 6 10 11 15 16 20 21 64} {
  lappend counts "$low-$high: [llength [lmap value [column 2] {expr {$value >= $low && $value <= $high ? 1 : [continue]}}]]"
}
puts "clock_leaves: leaves by registers, [join $counts {, }]"
foreach master [lsort -unique [column 1]] {
  set rows [lmap row $leaves {expr {[lindex $row 1] eq $master ? $row : [continue]}}]
  puts [format "clock_leaves: %d leaves of %s, mean %.1f registers, %.1f fF, worst %.1f ps" [llength $rows] $master \
    [mean [column 2 $rows]] [mean [column 5 $rows]] [tcl::mathfunc::max {*}[column 8 $rows]]]
}
lassign [lindex [lsort -real -decreasing -index 1 $pin_slews] 0] worst_pin worst_slew
puts [format "clock_leaves: worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
foreach limit {150 170 200} {
  puts "clock_leaves: pins over $limit ps: [llength [lmap entry $pin_slews {expr {[lindex $entry 1] > $limit ? 1 : [continue]}}]]"
}
puts [format "clock_leaves: tree below the tap, %d buffers and inverters, %.1f pF over its nets" \
  $tree_cells [expr {$tree_capacitance / 1000.0}]]

# Count the cells of the whole clock network from the clock ports
set masters [dict create]
set network_capacitance 0.0
set queue [lmap port {clk hclk} {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set network_capacitance [expr {$network_capacitance + [femtofarads $net capacitance]}]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![passes_clock $inst]} {
      continue
    }
    dict incr masters [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    lappend queue [[output_of $inst] getNet]
  }
}
puts "clock_leaves: clock network cells [tcl::mathop::+ {*}[dict values $masters]],\
  [join [lmap {master count} [lsort -stride 2 $masters] {string cat "$master $count"}] {, }]"
puts [format "clock_leaves: clock network %.1f pF over its nets" [expr {$network_capacitance / 1000.0}]]

# Report the power of the clock network by the timer's default activity
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
set found 0
foreach line [split $power_report \n] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    puts [format "clock_leaves: clock power %.2f mW (internal %.2f, switching %.2f) at the slow corner" \
      [expr {1000 * $total}] [expr {1000 * $internal}] [expr {1000 * $switching}]]
    set found 1
  }
}
if {!$found} {
  fail "no Clock line in the power report"
}
puts "clock_leaves: done"

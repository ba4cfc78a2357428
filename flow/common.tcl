# Shared steps of the layout scripts

# Options that a tool adds to its repair and tree builds, from its hook:
# setup repair on the routes and at the tree stage, hold repair, and every
# tree build
set ::routed_repair_options {}
set ::tree_repair_options {}
set ::hold_repair_options {}
set ::tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Read the LEF views and the libraries of the slow corner, or of the slow
# and fast corners; the SRAMs have a typical view only, which serves both
proc read_kit {{corners slow}} {
  set_thread_count $::env(THREADS)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    read_liberty $::env(LIB_SLOW)
    foreach lib $::env(MACRO_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(LIB_[string toupper $corner])
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read constraints, wire values and cell limits for a loaded design
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Load the checkpoint of an earlier stage; once the clock tree stands, the
# constraints are read with the tree's latencies
proc load_stage {name {corners slow} {sdc ""}} {
  read_kit $corners
  read_db $::env(RESULTS)/$name.odb
  read_constraints $sdc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Repair slew, load and fanout with the test pins free, since these limits
# hold in every mode and a net held constant would be left as it is. A
# margin covers the difference between the flow's parasitics and
# sign-off's, which reached 0.18 ns on a 540 um net
proc repair_limits {{test_value 0}} {
  set test_pins [get_ports {test_mode scan_en}]
  unset_case_analysis $test_pins
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis $test_value $test_pins
}

# Read the constraints again with the clock tree built, so that the port
# budgets count from the mean arrival of the tree
proc read_constraints_after_tree {{sdc ""}} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Write the checkpoint of this stage, and a DEF where other tools read it,
# with the supply pins of new cells joined to their nets
proc save_stage {name {def 0}} {
  global_connect
  write_db $::env(RESULTS)/$name.odb
  if {$def} {
    write_def $::env(RESULTS)/$name.def
    write_verilog $::env(RESULTS)/$name.v
  }
  puts "stage $name written"
}

# Worst setup slack, worst hold slack and setup TNS of the current timing
proc timing_figures {} {
  return [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    tns [sta::total_negative_slack -max]]
}

# Write the checkpoint of a repair stage, or keep its start database as its
# result where a judged figure (setup, hold, tns) ends below both its start
# value and its margin. The TNS margin is zero, so TNS counts wherever it
# ends more negative than it started. Within 1 ps counts as met, so that
# rounding decides nothing.
proc save_guarded_stage {name start start_db judged} {
  set end [timing_figures]
  set margins [dict create setup $::env(SETUP_MARGIN) hold $::env(HOLD_MARGIN) tns 0]
  set worse {}
  foreach figure $judged {
    set floor [expr {min([dict get $start $figure], [dict get $margins $figure]) - 0.001}]
    if {[dict get $end $figure] < $floor} {
      lappend worse $figure
    }
  }

  # Keep the start or save the repair
  set result $::env(RESULTS)/$name.odb
  if {[llength $worse]} {
    file copy -force $start_db $result
    # Date the copy now, because file copy keeps the start's time and make
    # would then find the result older than its stamp and run the stage again
    file mtime $result [clock seconds]
    set decision "start kept, [join $worse { and }] worse"
  } else {
    save_stage $name
    set decision "repair saved"
  }

  # Report both sets of figures and the decision
  set line "eco_guard: $name"
  foreach {label figures} [list start $start end $end] {
    append line [format " %s setup %.4f hold %.4f tns %.4f," $label \
      [dict get $figures setup] [dict get $figures hold] [dict get $figures tns]]
  }
  append line " judged on [join $judged { }], $decision"
  puts $line
  set report [open $::env(REPORTS)/${name}_guard.txt w]
  puts $report $line
  close $report
}

# Microns to database units and back
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances whose name fits a pattern, sorted by name; exactly count of them
proc find_macros {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] != $count} {
    error "expected $count macros matching $pattern, found [llength $found]"
  }
  return $found
}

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

# Clock pins of the registers that an SRAM port serves, each found over
# wires and buffers. The set "capture" holds those that capture the port's
# read data, "launch" those that launch its data, mask, address and chip
# select. The set "judged", which a pin's lateness is taken against, is the
# launch set for a port that writes, whose input hold a late pin takes
# from, and the capture set for a port that only reads.
proc macro_port_registers {clock_pin {set judged}} {
  if {![regexp {^(.*)/clk([0-9])$} $clock_pin -> macro port]} {
    error "not an SRAM clock pin: $clock_pin"
  }
  set inst [[ord::get_db_block] findInst $macro]
  if {$set eq "judged"} {
    set set [expr {[macro_port_writes $inst $port] ? "launch" : "capture"}]
  }
  switch -- $set {
    capture {
      set names [register_clocks [macro_port_iterms $inst $port {dout}] forward]
    }
    launch {
      set names [register_clocks [macro_port_iterms $inst $port {din wmask addr csb web}] back]
    }
    default {
      error "register set $set is not capture, launch or judged"
    }
  }
  if {![llength $names]} {
    error "no $set registers found for $clock_pin"
  }
  return [get_pins [lsort -unique $names]]
}

# An SRAM port's pins of some kinds, such as din and addr, on nets that are
# not constant
proc macro_port_iterms {inst port kinds} {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_constant $net]} {
      continue
    }
    foreach kind $kinds {
      if {[string match "$kind$port" $name] || [string match "$kind$port\\\[*" $name]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Whether an SRAM port writes: a data input on a net that is not constant
proc macro_port_writes {inst port} {
  return [expr {[llength [macro_port_iterms $inst $port {din}]] > 0}]
}

# Clock pins of the registers reached from some pins, forward to their
# loads or back to their drivers, over wires and buffers
proc register_clocks {iterms direction} {
  set found {}
  for {set depth 0} {$depth < 8 && [llength $iterms]} {incr depth} {
    set next {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[is_repeater $master]} {
          lappend next [$inst findITerm [expr {$direction eq "forward" ? "X" : "A"}]]
          continue
        }
        foreach pin [$inst getITerms] {
          if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin isInputSignal]} {
            lappend found "[$inst getName]/[[$pin getMTerm] getName]"
          }
        }
      }
    }
    set iterms [lmap iterm $next {expr {$iterm eq "NULL" ? [continue] : $iterm}}]
  }
  return $found
}

# Constant nets, also behind buffers and inverters
proc is_constant {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::env(TIE_CELL)} {
      return 1
    }
    if {![is_repeater [$driver getMaster]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Note the spans of every row that placed cells take, in the global taken
proc mark_taken_sites {} {
  global taken
  array unset taken
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set taken($row) {}
    lappend by_y([[$row getBBox] yMin]) $row
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {![info exists by_y([$box yMin])]} {
      continue
    }
    foreach row $by_y([$box yMin]) {
      if {[[$row getBBox] xMin] < [$box xMax] && [[$row getBBox] xMax] > [$box xMin]} {
        lappend taken($row) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Free place in a row nearest to x for a cell of a width, or -1
proc free_place {row x width} {
  global taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  for {set step 0} {$step < 200} {incr step} {
    foreach side {1 -1} {
      set left [expr {$origin + (($x - $origin) / $site + $side * $step) * $site}]
      set right [expr {$left + $width}]
      if {$left < $origin || $right > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $taken($row) {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  return -1
}

# Place a cell legally at the free site nearest to a point, in the rows
# within a distance, fix it there and note its span; 0 if none was found
proc place_fixed_near {inst x y distance} {
  global taken
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row [array names taken] {
    set box [$row getBBox]
    set gap [expr {abs([$box yMin] - $y)}]
    if {$gap <= $distance && [$box xMin] <= $x + $distance && [$box xMax] >= $x - $distance} {
      lappend candidates [list $row $gap]
    }
  }
  set best ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate row gap
    set left [free_place $row $x $width]
    if {$left < 0} {
      continue
    }
    set cost [expr {abs($left - $x) + $gap}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $row $left $cost]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend taken($row) [list $left [expr {$left + $width}]]
  return 1
}

# Routes of the ECO's changed nets

source flow/common.tcl
load_stage 7_1_eco_edit {slow fast}
read_constraints_after_tree constraints/func.sdc
set block [ord::get_db_block]

# Take the changed nets and the added cells that the edit stage left
foreach {list property_name} {changed_nets eco_changed_nets added_cells eco_added_cells edit_report eco_report} {
  set property [odb::dbStringProperty_find $block $property_name]
  if {$property eq "NULL"} {
    error "eco_route: 7_1_eco_edit has no $property_name"
  }
  set $list [$property getValue]
  odb::dbProperty_destroy $property
}
set changed_nets [split $changed_nets \n]
set added_cells [split $added_cells \n]
foreach name $changed_nets {
  set changed($name) 1
}
foreach name $added_cells {
  set added($name) 1
}
puts "eco_route: [llength $changed_nets] changed nets, [llength $added_cells] added cells"

# Lock every cell, so that antenna repair finds room for its diodes
# without moving a placed cell
foreach inst [$block getInsts] {
  set status($inst) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Remove the wires of some nets and join one of their pins again, so that
# the incremental global route sees them as edited
proc clear_routes {names} {
  global block
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Route in detail, then cure the antenna faults of the new wires
proc route_changes {} {
  set drc_report $::env(REPORTS)/7_2_eco_route_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1
  set faults [check_antennas -report_file $::env(REPORTS)/7_2_eco_route_antenna.rpt]
  if {$faults} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $drc_report -verbose 1
    set faults [check_antennas -report_file $::env(REPORTS)/7_2_eco_route_antenna.rpt]
  }
  puts "eco_route: $faults antenna faults left"
}

# Extract the routes with the kit's maximum RC rules and time them
proc extract {} {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(RESULTS)/7_2_eco_route.spef
  read_spef $::env(RESULTS)/7_2_eco_route.spef
}
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Note the cells that a repair added, with the reason
set new_cells {}
proc note_new_cells {why} {
  global block status new_cells added
  set found {}
  foreach inst [$block getInsts] {
    if {![info exists status($inst)]} {
      set status($inst) PLACED
      set added([$inst getName]) 1
      lappend new_cells [list $inst $why]
      lappend found $inst
    }
  }
  return $found
}

# Nets of the pins of cells other than the added ones on changed nets,
# and the pins among them that a repair moved to another net
set rewired {}
proc start_pin_nets {} {
  global block changed added
  set nets {}
  foreach name [array names changed] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![info exists added([[$iterm getInst] getName])]} {
        dict set nets $iterm $name
      }
    }
  }
  return $nets
}
proc note_rewired {before} {
  global rewired changed
  dict for {iterm name} $before {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco_route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was left unconnected"
    }
    if {[$net getName] ne $name} {
      lappend rewired "rewired [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name [$net getName]"
      set changed([$net getName]) 1
    }
  }
}

# Route the changed nets again
global_route -start_incremental
clear_routes $changed_nets
global_route -end_incremental
route_changes
note_new_cells "antenna repair"
extract

# Repair the limits that the new routes break, in the added cells and the
# changed nets alone, and route those again
# Every other cell and net is held, so that the repair buffers and sizes
# only what the ECO added or joined. Its buffers, and cells that it sized,
# are then placed on free sites.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set broken [limit_violations]
  puts "eco_route: round $round, $broken pins over their limits"
  if {$broken == 0} {
    break
  }
  foreach inst [$block getInsts] {
    set held [expr {![info exists added([$inst getName])]}]
    $inst setDoNotTouch $held
    if {!$held} {
      set master($inst) [[$inst getMaster] getName]
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![info exists changed([$net getName])]}]
  }
  global_route -start_incremental
  set before [start_pin_nets]
  repair_limits
  note_rewired $before
  set moved [note_new_cells "limit repair"]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[info exists master($inst)] && $master($inst) ne [[$inst getMaster] getName]} {
      lappend moved $inst
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst $moved {
    set added([$inst getName]) 1
    $inst setPlacementStatus NONE
  }
  mark_taken_sites
  set repaired {}
  foreach inst $moved {
    lassign [$inst getLocation] x y
    if {![place_fixed_near $inst $x $y [to_dbu 100]]} {
      error "eco_route: no free site near [$inst getName]"
    }
    $inst setPlacementStatus LOCKED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set changed([$net getName]) 1
        lappend repaired [$net getName]
      }
    }
  }
  clear_routes [lsort -unique $repaired]
  global_route -end_incremental
  route_changes
  note_new_cells "antenna repair"
  extract
}
set rerouted [array size changed]
puts "eco_route: [limit_violations] pins over their limits at the end, $rerouted nets routed in all"

# Set the cells back to their former status, and add the cells and pins
# that the repairs changed to the report of the edit stage
foreach inst [$block getInsts] {
  $inst setPlacementStatus $status($inst)
}
set lines [split $edit_report \n]
foreach item $new_cells {
  lassign $item inst why
  lassign [$inst getLocation] x y
  lappend lines [format "added %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [to_microns $x] [to_microns $y] $why]
}
lappend lines {*}$rewired
set report [open $::env(REPORTS)/eco_cells.txt w]
foreach kind {added rewired removed fill} {
  foreach line [lsearch -all -inline -glob $lines "$kind *"] {
    puts $report $line
  }
}
close $report
puts "eco_route: [llength $new_cells] cells added and [llength $rewired] pins rewired by the repairs"

# Data pins of flops and clock gates and the output ports on the changed
# nets, where the paths that the ECO changed end
set ends {}
foreach name [array names changed] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD GATE}} {
      lappend ends [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [get_ports [$bterm getName]]
    }
  }
}
puts "eco_route: [llength $ends] path ends on changed nets"

# Worst slack of a mode at a corner, over the design and over the ends on
# changed nets
set timing [open $::env(REPORTS)/eco_timing.txt w]
proc worst {mode corner side} {
  global timing ends
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set design [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  set changed [lindex [find_timing_paths -path_delay $side -corner $corner -to $ends -group_path_count 1 \
    -sort_by_slack] 0]
  set line [format "%s %s %s %.3f changed %.3f" $mode $corner $check [get_property $design slack] \
    [get_property $changed slack]]
  puts $timing $line
  puts "eco_route: $line"
  report_checks -path_delay $side -corner $corner
  report_checks -path_delay $side -corner $corner -to $ends
}

# Time the functional mode
worst func slow max
worst func fast max
worst func slow min
worst func fast min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_limits.txt
puts $timing "func limits [limit_violations]"
puts $timing "nets routed $rerouted"

# Time hold in the shift mode, whose constraints replace the functional ones
set_mode shift
read_constraints_after_tree constraints/shift.sdc
report_clock_properties
worst shift fast min
worst shift slow min
close $timing

save_stage 7_2_eco_route

# Repair of the routed design in one mode

source flow/common.tcl
set mode $::env(ECO_MODE)
set test_mode [expr {$mode eq "shift"}]
load_stage $::env(ECO_FROM) {slow fast} constraints/$mode.sdc
read_constraints_after_tree constraints/$mode.sdc
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Time the routes as extracted with the kit's maximum RC rules
proc extract {} {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES) -for_timing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Route the changed nets, then cure what antenna rules they break
proc route_changes {} {
  set drc $::env(REPORTS)/$::env(ECO_TO)_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc -verbose 1
  if {[check_antennas -report_file $::env(REPORTS)/$::env(ECO_TO)_antenna.rpt]} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $drc -verbose 1
  }
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}
extract

# Note the figures that the repair must not lose
set start_figures [timing_figures]

# Repair limits and timing, then route the changed nets again; the
# functional mode repairs setup and hold, the shift mode hold, and both the
# limits
global_route -start_incremental
if {$mode eq "func"} {
  repair_limits $test_mode
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::routed_repair_options
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_repair_options
if {$mode eq "shift"} {
  repair_limits $test_mode
}
detailed_placement
check_placement -verbose
global_route -end_incremental
route_changes
extract

# A new route can detour round a crowded channel and break a limit again, so
# repair and route once more while any limit is broken
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set broken [limit_violations]
  puts "eco: round $round, $broken pins over their limits"
  if {$broken == 0} {
    break
  }
  global_route -start_incremental
  repair_limits $test_mode
  detailed_placement
  global_route -end_incremental
  route_changes
  extract
}
puts "eco: [limit_violations] pins over their limits at the end"

report_design_area

# Save the repair, or keep the start where it lost setup, hold or TNS
save_guarded_stage $::env(ECO_TO) $start_figures $::env(RESULTS)/$::env(ECO_FROM).odb {setup hold tns}

# Hold repair at the fast corner alone

source flow/common.tcl
set mode $::env(HOLD_FAST_MODE)
load_stage $::env(HOLD_FAST_FROM) fast constraints/$mode.sdc
read_constraints_after_tree constraints/$mode.sdc
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Time hold at the fast corner alone with the minimum RC rules, as sign-off
# does. With both corners in one session the routed repair read +0.07 ns on
# the paths from tx_i into their capture registers, where sign-off, which
# takes the port budgets' reference register at each corner on its own,
# read +0.043 ns.
proc extract {} {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES_MIN) -for_timing
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
extract

# Note the figures that the repair must not lose
set start_figures [timing_figures]

# Repair hold by new buffers alone, with every cell kept as it is. The slow
# corner is not loaded, so a cell sized down here would break its slew
# limit there unseen, as a port buffer taken from buf_4 to buf_1 did.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_repair_options
foreach inst $kept {
  $inst setDoNotTouch 0
}
puts "hold_fast: [llength $kept] cells kept from resizing during the repair"
detailed_placement
check_placement -verbose
global_route -end_incremental
set drc $::env(REPORTS)/$::env(HOLD_FAST_TO)_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc -verbose 1
if {[check_antennas -report_file $::env(REPORTS)/$::env(HOLD_FAST_TO)_antenna.rpt]} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc -verbose 1
}
extract

report_design_area

# Judge hold and TNS only. The worst setup slack of the fast corner says
# nothing of the slow corner's, which this stage does not load, but any
# negative setup slack here is a real failure.
save_guarded_stage $::env(HOLD_FAST_TO) $start_figures $::env(RESULTS)/$::env(HOLD_FAST_FROM).odb {hold tns}

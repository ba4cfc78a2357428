# Repair of the routed design in one mode

source flow/common.tcl
set mode $::env(ECO_MODE)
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
extract

# Repair limits and timing, then route the changed nets again; the
# functional mode repairs setup and hold, the shift mode hold, and both the
# limits
global_route -start_incremental
if {$mode eq "func"} {
  repair_limits
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$mode eq "shift"} {
  repair_limits 1
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/$::env(ECO_TO)_drc.rpt -verbose 1
set violations [check_antennas -report_file $::env(REPORTS)/$::env(ECO_TO)_antenna.rpt]
if {$violations} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/$::env(ECO_TO)_drc.rpt -verbose 1
}

extract
report_design_area
save_stage $::env(ECO_TO)

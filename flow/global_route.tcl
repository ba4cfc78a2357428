# Global routing

source flow/common.tcl
load_stage 4_2_shift_hold {slow fast}
read_constraints_after_tree
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Keep room on the lower layers for pin access, since the cells' pins and
# rails crowd met1 and met2
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_iterations 100 -critical_nets_percentage 10 \
  -congestion_report_file $::env(REPORTS)/congestion_5_1.rpt -verbose

# Repair timing on the global routes, then route the changes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_5_1_repair.rpt

# Add diodes where the global routes break the antenna rules, with margin
# for the detailed routes
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_groute

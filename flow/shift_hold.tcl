# Hold repair in the shift mode

source flow/common.tcl

# Time the tree in the shift mode, where both clocks come in phase from the
# tester and paths between them are checked for hold, unlike the functional
# mode's asynchronous clocks
load_stage 4_1_cts {slow fast} constraints/shift.sdc
read_constraints_after_tree constraints/shift.sdc
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 4_2_shift_hold

# Clock tree

source flow/common.tcl
load_stage 3_3_detail {slow fast}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement

# Build the trees of clk and hclk at the slow corner
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
detailed_placement

# Time from the tree's mean arrival, then repair setup and hold
read_constraints_after_tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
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

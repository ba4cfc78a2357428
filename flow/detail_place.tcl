# Detailed placement

source flow/common.tcl
load_stage 3_2_resize

# Keep ties off their neighbours, which can break the kit's npc.2 rule
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Legalize, then mend the nets of cells that legalization moved far, since
# repair buffers placed over macros can land some hundred microns away
detailed_placement
estimate_parasitics -placement
repair_limits
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell reaches the grid
global_connect
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_design_area

save_stage 3_3_detail 1

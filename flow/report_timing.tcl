# Timing of the placed design in one mode

source flow/common.tcl
read_kit
read_db $::env(RESULTS)/3_3_detail.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the mode with its own constraints and case analysis, at the slow
# corner with ideal clocks and placement parasitics
set mode $::env(TIMING_MODE)
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min

# Fail on endpoints that no constraint reaches; the check gives 1 when clean
set clean [check_setup -verbose -unconstrained_endpoints]
if {!$clean} {
  error "report_timing: $mode has endpoints that no constraint reaches"
}

set report [open $::env(REPORTS)/timing_placed_$mode.txt w]
puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $setup $setup_total $hold]
close $report
puts [format "report_timing: %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $setup $setup_total $hold]

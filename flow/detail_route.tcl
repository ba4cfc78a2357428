# Detailed routing

source flow/common.tcl
load_stage 5_1_groute {slow fast}

# Route on met1 to met4, then cure what antenna rules the routes break
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS)/5_2_antenna_$round.rpt]
  puts "detail_route: round $round, $violations nets break the antenna rules"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/5_2_route_drc.rpt -verbose 1
}

save_stage 5_2_route

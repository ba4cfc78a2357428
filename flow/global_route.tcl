# Global routing

source flow/common.tcl
load_stage 4_2_shift_hold {slow fast}
read_constraints_after_tree
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Keep room on the lower layers for pin access, since the cells' pins and
# rails crowd met1 and met2. On the layers of CELL_AREA_LAYERS the room is
# kept only outside the soft blockages, because the channels hold few cells
# and carry most of the vertical wires between the band and the north and
# south edges.
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cut the core outside the channels into rectangles, slab by slab in x
proc outside_channels {core channels} {
  lassign $core x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    lappend xs [expr {max($x0, min($x1, $cx0))}] [expr {max($x0, min($x1, $cx1))}]
  }
  set xs [lsort -integer -unique $xs]
  set rectangles {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set covered {}
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$cx0 <= $left && $cx1 >= $right} {
        lappend covered [list $cy0 $cy1]
      }
    }
    set bottom $y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $bottom} {
        lappend rectangles [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend rectangles [list $left $bottom $right $y1]
    }
  }
  return $rectangles
}

set core [$block getCoreArea]
set cell_areas [outside_channels [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $channels]
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  if {$layer ni $::env(CELL_AREA_LAYERS)} {
    set_global_routing_layer_adjustment $layer $share
    continue
  }
  set_global_routing_layer_adjustment $layer 0.0
  foreach rectangle $cell_areas {
    set_global_routing_region_adjustment [lmap value $rectangle {to_microns $value}] -layer $layer -adjustment $share
  }
}
puts "global_route: [llength $channels] channels, [llength $cell_areas] rectangles of cells"

global_route -congestion_iterations 100 -critical_nets_percentage 10 \
  -congestion_report_file $::env(REPORTS)/congestion_5_1.rpt -verbose

# Repair timing on the global routes, then route the changes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::routed_repair_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_repair_options
detailed_placement
global_route -end_incremental

# Route again from the start with the repair's cells in place. The update
# of the repaired nets alone ended after three passes in some runs, 60 to
# 80 tracks over the first route, where a whole route with the same limit
# on rounds came within 20 to 30.
global_route -congestion_iterations 100 -critical_nets_percentage 10 \
  -congestion_report_file $::env(REPORTS)/congestion_5_1_repair.rpt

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

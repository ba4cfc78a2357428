# Floorplan

source flow/common.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist, counting each flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    continue
  }
  set twin [$db findMaster [regsub {__(df[a-z]+_[0-9]+)$} [$master getName] {__s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
puts [format "floorplan: cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# Size the die
# The die is the 3:2 rectangle whose core, less the margin, holds the cells
# at the starting utilization beside the macros and the keep-out's share
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set keepout $::env(KEEPOUT_SIZE)
set keepout_core [expr {($keepout - $margin) ** 2}]
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION) + $macro_area + $keepout_core}]
set b [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set die_height [expr {ceil(($core_height + 2.0 * $margin) * 10.0) / 10.0}]
set die_width [expr {$aspect * $die_height}]
puts [format "floorplan: core area %.0f um2, die %.2f x %.2f um" $core_area $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find the core as the rows cover it
set rows [$block getRows]
set row_height [to_microns [[[lindex $rows 0] getSite] getHeight]]
set site_width [to_microns [[[lindex $rows 0] getSite] getWidth]]
set core [$block getCoreArea]
set x0 [to_microns [$core xMin]]
set y0 [to_microns [$core yMin]]
set x1 [to_microns [$core xMax]]
set y1 [to_microns [$core yMax]]

# Snap a place to the sites and rows, down or up
proc snap_x {x {up 0}} {
  global x0 site_width
  set steps [expr {($x - $x0) / $site_width}]
  return [expr {$x0 + ($up ? ceil($steps - 1e-6) : floor($steps + 1e-6)) * $site_width}]
}
proc snap_y {y {up 0}} {
  global y0 row_height
  set steps [expr {($y - $y0) / $row_height}]
  return [expr {$y0 + ($up ? ceil($steps - 1e-6) : floor($steps + 1e-6)) * $row_height}]
}

# Find the macros
set history [find_macros $::env(HISTORY_MACROS) 2]
set spectrum [find_macros $::env(SPECTRUM_MACROS) 2]
set work [find_macros $::env(WORK_MACROS) 2]
set large [[lindex $history 0] getMaster]
set small [[lindex $work 0] getMaster]
set large_width [to_microns [$large getWidth]]
set large_height [to_microns [$large getHeight]]
set small_width [to_microns [$small getWidth]]
set small_height [to_microns [$small getHeight]]
set channel $::env(MACRO_CHANNEL)

# Check that the arrangement fits
set centre_x [snap_x [expr {$x0 + $large_width + $channel}] 1]
set column_x [snap_x [expr {$x1 - $::env(WORK_EAST_ROWS) - $small_width}]]
set work1_y [snap_y [expr {$keepout + $::env(WORK_SOUTH_ROWS)}] 1]
set work0_y [snap_y [expr {$work1_y + $small_height + $channel}] 1]
set band [expr {$y1 - $y0 - 2.0 * $large_height}]
puts [format "floorplan: central band %.1f um high, east channel %.1f um wide" \
  $band [expr {$column_x - $centre_x - $large_width}]]
if {$centre_x + $large_width + $channel > $column_x} {
  error "floorplan: the core is too narrow for the macro rows and the east column; choose another arrangement"
}
if {$work0_y + $small_height + 25.0 > $y1 || $band < 2 * $channel} {
  error "floorplan: the core is too low for the macro rows and the east column; choose another arrangement"
}

# Place the macros with their used faces towards the logic
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}
put_macro [lindex $history 0] $x0 $y0 R180
put_macro [lindex $history 1] $centre_x $y0 MX
put_macro [lindex $spectrum 0] $x0 [snap_y [expr {$y1 - $large_height}]] MY
put_macro [lindex $spectrum 1] $centre_x [snap_y [expr {$y1 - $large_height}]] R0
put_macro [lindex $work 0] $column_x $work0_y R0
put_macro [lindex $work 1] $column_x $work1_y MX

# Keep logic out of the channels beside the macros and of the strips round
# the work column, because the macros' data and address pins face them and
# every wire between the central band and the die's north and south edges
# runs through them. The pocket west of the keep-out is reached only through
# the channel east of history 1, so it is kept clear too. The blockages are
# soft, so that legalization may still use them
set work_right [expr {$column_x + $small_width}]
set work1_top [expr {$work1_y + $small_height}]
set south_top [expr {$y0 + $large_height}]
set north_bottom [expr {$y1 - $large_height}]
set channel_left [expr {$x0 + $large_width}]
set centre_right [expr {$centre_x + $large_width}]
foreach region [list \
    [list $channel_left $y0 $centre_x $south_top] \
    [list $channel_left $north_bottom $centre_x $y1] \
    [list $centre_right $y0 $column_x $south_top] \
    [list $column_x $y0 [expr {$x1 + $margin - $keepout}] $keepout] \
    [list $centre_right $north_bottom $column_x $y1] \
    [list $work_right $work1_y $x1 [expr {$work0_y + $small_height}]] \
    [list $column_x $work1_top $x1 $work0_y] \
    [list $column_x $keepout $x1 $work1_y]] {
  create_blockage -region $region -soft
  puts [format "floorplan: soft blockage over %.1f %.1f %.1f %.1f" {*}$region]
}

# Block the keep-out for cells, and for wires on met1 to met3
set keepout_x [expr {$die_width - $keepout}]
create_blockage -region [list $keepout_x 0 $die_width $keepout]
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [to_dbu $keepout_x] 0 [to_dbu $die_width] [to_dbu $keepout]
}

# Cut the rows at the macros and at the keep-out, then place the taps
cut_rows -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[to_microns [$box yMin]] < $keepout && [to_microns [$box xMax]] > $keepout_x} {
    set sites [expr {int(floor(($keepout_x - [to_microns [$box xMin]]) / $site_width))}]
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
tapcell -distance 14 -tapcell_master $::env(TAP_CELL)

# Pin edges from the data flow
set spectrum1_right [expr {$centre_x + $large_width}]
set history1_right [expr {$centre_x + $large_width}]
set band_bottom [expr {$y0 + $large_height}]
set band_top [expr {$y1 - $large_height}]
set west_pins [get_ports {rx_* tx_*}]
set east_pins [get_ports res_*]
set pilot_pins [get_ports pil_*]
set bus_pins [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}]
set south_pins [get_ports {rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_pins -region left:[format %.1f-%.1f $band_bottom $band_top]
set_io_pin_constraint -pin_names $east_pins -region right:[format %.1f-%.1f $keepout $work1_y]
set_io_pin_constraint -pin_names $pilot_pins -region top:[format %.1f-%.1f [expr {$x0 + $large_width}] $centre_x]
set_io_pin_constraint -pin_names $bus_pins -region top:[format %.1f-%.1f $spectrum1_right [expr {$die_width - $margin}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.1f-%.1f $history1_right $keepout_x]

# Put the core clock just west of the keep-out, where the PLL is
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {$keepout_x - 10.0}] 0] -force_to_die_boundary
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 10

save_stage 2_1_floorplan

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

# Take the die of the RTL freeze, and report the utilization that this
# netlist starts at in its free core, beside the macros and the keep-out's
# share
set margin $::env(CORE_MARGIN)
set keepout $::env(KEEPOUT_SIZE)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set keepout_core [expr {($keepout - $margin) ** 2}]
set free_core [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin) - $macro_area - $keepout_core}]
puts [format "floorplan: die %.2f x %.2f um, starting utilization %.2f%% of %.0f um2 of free core" \
  $die_width $die_height [expr {100.0 * $cell_area / $free_core}] $free_core]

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

# Move a macro edge onto the global route's gcells
# The router counts a gcell that a macro partly covers as short of tracks,
# and the macro's pins lie in that gcell. An edge that carries pins is
# therefore set just inside the gcell line on the far side of its pins, so
# that the gcell holding them stays nearly free. An edge goes up (or right)
# from start in steps of pitch from origin, or down with a step below 0,
# until its place within the gcell is near residue.
set gcell $::env(GCELL_SIZE)
set overlap $::env(MACRO_GCELL_OVERLAP)
proc gcell_step {start origin pitch residue} {
  global gcell
  set up [expr {$pitch > 0}]
  set pitch [expr {abs($pitch)}]
  set steps [expr {($start - $origin) / $pitch}]
  set first [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  for {set step 0} {$step < 4 * $gcell / $pitch} {incr step} {
    set value [expr {$origin + ($up ? $first + $step : $first - $step) * $pitch}]
    set error [expr {fmod($value - $residue + 100.0 * $gcell, $gcell)}]
    if {min($error, $gcell - $error) <= $pitch / 2.0 + 1e-6} {
      return $value
    }
  }
  error "floorplan: no place near $start puts an edge $residue um into a gcell"
}

# Place of the low edge within its gcell where pins lie on both edges, so
# that the two part gcells keep the same free share
proc both_edges {size} {
  global gcell
  return [expr {$gcell - fmod($size, $gcell) / 2.0}]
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

# Sites and met3 tracks set the steps, since the macros' pins sit on tracks
set x_pitch $site_width
set y_pitch [expr {$row_height / 4.0}]

# Place the macro rows
# The south and north rows need not line up: each channel between two
# macros of a row is as wide as its own wires need, and the channel to the
# east column takes what is left. The west macros' address faces look east,
# the others' west; history's data faces look north, spectrum's south.
set west_x [expr {[gcell_step [expr {$x0 + $large_width}] $x0 $x_pitch $overlap] - $large_width}]
set history_y [expr {[gcell_step [expr {$y0 + $large_height}] $y0 $y_pitch $overlap] - $large_height}]
set spectrum_y [gcell_step [expr {$y1 - $large_height}] $y0 -$y_pitch [expr {$gcell - $overlap}]]
set history1_x [gcell_step [expr {$west_x + $large_width + $::env(SOUTH_CHANNEL)}] $x0 $x_pitch [expr {$gcell - $overlap}]]
set spectrum1_x [gcell_step [expr {$west_x + $large_width + $::env(NORTH_CHANNEL)}] $x0 $x_pitch [expr {$gcell - $overlap}]]

# Place the work column, whose banks carry pins on all four faces
set column_x [gcell_step [expr {$x1 - $::env(WORK_EAST_ROWS) - $small_width}] $x0 -$x_pitch [both_edges $small_width]]
set work1_y [gcell_step [expr {$::env(KEEPOUT_SIZE) + $::env(WORK_SOUTH_ROWS)}] $y0 $y_pitch [both_edges $small_height]]
set work0_y [gcell_step [expr {$work1_y + $small_height + $::env(WORK_CHANNEL)}] $y0 $y_pitch [both_edges $small_height]]

# Check that the arrangement fits
set south_top [expr {$history_y + $large_height}]
set north_bottom $spectrum_y
set band [expr {$north_bottom - $south_top}]
set east_south [expr {$column_x - $history1_x - $large_width}]
set east_north [expr {$column_x - $spectrum1_x - $large_width}]
puts [format "floorplan: central band %.1f um high, east channel %.1f um wide beside history 1 and %.1f um beside spectrum 1" \
  $band $east_south $east_north]
if {$east_south < $::env(EAST_CHANNEL_SOUTH) || $east_north < $::env(EAST_CHANNEL_NORTH)} {
  error "floorplan: the core is too narrow for the macro rows and the east column; choose another arrangement"
}
if {$work0_y + $small_height + $::env(WORK_NORTH_ROWS) > $y1 || $band < $::env(BAND_MIN)} {
  error "floorplan: the core is too low for the macro rows and the east column; choose another arrangement"
}

# Place the macros with their used faces towards the logic
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}
put_macro [lindex $history 0] $west_x $history_y R180
put_macro [lindex $history 1] $history1_x $history_y MX
put_macro [lindex $spectrum 0] $west_x $spectrum_y MY
put_macro [lindex $spectrum 1] $spectrum1_x $spectrum_y R0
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
set channel_left [expr {$west_x + $large_width}]
set history1_right [expr {$history1_x + $large_width}]
set spectrum1_right [expr {$spectrum1_x + $large_width}]
foreach region [list \
    [list $channel_left $y0 $history1_x $south_top] \
    [list $channel_left $north_bottom $spectrum1_x $y1] \
    [list $history1_right $y0 $column_x $south_top] \
    [list $column_x $y0 [expr {$x1 + $margin - $keepout}] $keepout] \
    [list $spectrum1_right $north_bottom $column_x $y1] \
    [list $work_right $work1_y $x1 [expr {$work0_y + $small_height}]] \
    [list $column_x $work1_top $x1 $work0_y] \
    [list $column_x $keepout $x1 $work1_y] \
    [list $column_x [expr {$work0_y + $small_height}] $x1 $y1]] {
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
set band_bottom $south_top
set band_top $north_bottom
set west_pins [get_ports {rx_* tx_*}]
set east_pins [get_ports res_*]
set pilot_pins [get_ports pil_*]
set bus_pins [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}]
set south_pins [get_ports {rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_pins -region left:[format %.1f-%.1f $band_bottom $band_top]
set_io_pin_constraint -pin_names $east_pins -region right:[format %.1f-%.1f $keepout $work1_y]
set_io_pin_constraint -pin_names $pilot_pins -region top:[format %.1f-%.1f [expr {$x0 + $large_width}] $spectrum1_x]
set_io_pin_constraint -pin_names $bus_pins -region top:[format %.1f-%.1f $spectrum1_right $column_x]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.1f-%.1f $history1_right $keepout_x]

# Put the core clock just west of the keep-out, where the PLL is
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {$keepout_x - 10.0}] 0] -force_to_die_boundary
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 10 \
  -min_distance 1 -min_distance_in_tracks

save_stage 2_1_floorplan

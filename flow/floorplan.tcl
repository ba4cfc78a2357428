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

# Place the PLL keep-out in its corner of the die
switch $::env(KEEPOUT_CORNER) {
  southeast { set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout] }
  northeast { set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height] }
  default { error "floorplan: the keep-out stands in the southeast or northeast corner, not $::env(KEEPOUT_CORNER)" }
}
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
set history [find_macros $::env(HISTORY_MACROS) [expr {$::env(HISTORY_DEPTH) / 512}]]
set spectrum [find_macros $::env(SPECTRUM_MACROS) 2]
set work [find_macros $::env(WORK_MACROS) 2]
set large [[lindex $history 0] getMaster]
set small [[lindex $work 0] getMaster]
set large_width [to_microns [$large getWidth]]
set large_height [to_microns [$large getHeight]]
set small_width [to_microns [$small getWidth]]
set small_height [to_microns [$small getHeight]]

# Name each macro by its group and index
foreach group {history spectrum work} {
  set index 0
  foreach inst [set $group] {
    set macro($group$index) $inst
    incr index
  }
}

# Sites and met3 tracks set the steps, since the macros' pins sit on tracks
set x_pitch $site_width
set y_pitch [expr {$row_height / 4.0}]

# Face of the master's edge nearest to a pin, in R0
proc pin_face {master mterm} {
  set box [$mterm getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  return [lindex [lsort -integer -stride 2 -index 1 [list \
    west [$box xMin] east [expr {$width - [$box xMax]}] \
    south [$box yMin] north [expr {$height - [$box yMax]}]]] 0]
}

# Face that an R0 face becomes in an orientation
proc turned_face {face orientation} {
  set flip_x [expr {$orientation in {R180 MY}}]
  set flip_y [expr {$orientation in {R180 MX}}]
  switch $face {
    west { return [expr {$flip_x ? "east" : "west"}] }
    east { return [expr {$flip_x ? "west" : "east"}] }
    south { return [expr {$flip_y ? "north" : "south"}] }
    north { return [expr {$flip_y ? "south" : "north"}] }
  }
}

# Orientation that turns each pin group's face to the side that the
# settings give, from the faces that most of the group's pins lie on
proc orientation_for {inst rules} {
  set master [$inst getMaster]
  set wanted {}
  foreach rule [split $rules ,] {
    lassign [split $rule :] pattern side
    set count [dict create]
    foreach mterm [$master getMTerms] {
      if {[string match $pattern [$mterm getName]]} {
        dict incr count [pin_face $master $mterm]
      }
    }
    if {![dict size $count]} {
      error "floorplan: [$master getName] has no pins $pattern"
    }
    set face [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    lappend wanted $face $side
  }
  foreach orientation {R0 R180 MX MY} {
    set fits 1
    foreach {face side} $wanted {
      if {[turned_face $face $orientation] ne $side} {
        set fits 0
      }
    }
    if {$fits} {
      return $orientation
    }
  }
  error "floorplan: no orientation of [$inst getName] meets $rules"
}

# Faces that carry a pin in use, after orientation: an output that drives
# something or an input whose net is not tied
proc used_faces {inst orientation} {
  set master [$inst getMaster]
  set faces {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK} || [is_constant $net]} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set face [turned_face [pin_face $master $mterm] $orientation]
    if {$face ni $faces} {
      lappend faces $face
    }
  }
  return $faces
}

# Find each macro's orientation from its pins
foreach {name rules} $::env(MACRO_FACES) {
  if {![info exists macro($name)]} {
    error "floorplan: no macro $name"
  }
  set orientation($name) [orientation_for $macro($name) $rules]
  set faces($name) [used_faces $macro($name) $orientation($name)]
  puts "floorplan: $name is $orientation($name), used faces $faces($name)"
}
foreach name [array names macro] {
  if {![info exists orientation($name)]} {
    error "floorplan: MACRO_FACES gives no faces for $name"
  }
}

# Place the macros with their used faces towards the logic
proc put_macro {name x y} {
  global macro orientation place
  set inst $macro($name)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation($name) -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set place($name) [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation($name)]
}

if {$::env(MACRO_ARRANGEMENT) eq "column"} {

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
  set work1_y [gcell_step [expr {$keepout + $::env(WORK_SOUTH_ROWS)}] $y0 $y_pitch [both_edges $small_height]]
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

  put_macro history0 $west_x $history_y
  put_macro history1 $history1_x $history_y
  put_macro spectrum0 $west_x $spectrum_y
  put_macro spectrum1 $spectrum1_x $spectrum_y
  put_macro work0 $column_x $work0_y
  put_macro work1 $column_x $work1_y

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
  set soft_regions [list \
    [list $channel_left $y0 $history1_x $south_top] \
    [list $channel_left $north_bottom $spectrum1_x $y1] \
    [list $history1_right $y0 $column_x $south_top] \
    [list $column_x $y0 [expr {$x1 + $margin - $keepout}] $keepout] \
    [list $spectrum1_right $north_bottom $column_x $y1] \
    [list $work_right $work1_y $x1 [expr {$work0_y + $small_height}]] \
    [list $column_x $work1_top $x1 $work0_y] \
    [list $column_x $keepout $x1 $work1_y] \
    [list $column_x [expr {$work0_y + $small_height}] $x1 $y1]]

} elseif {$::env(MACRO_ARRANGEMENT) eq "rows"} {

  # Place a macro of a row at the core edge or, with both faces in use, far
  # enough from it for the capture rows, with each face that carries pins
  # just inside its gcell
  proc row_y {name edge} {
    global macro faces y0 y1 y_pitch gcell overlap
    set height [to_microns [[$macro($name) getMaster] getHeight]]
    set inner [expr {$edge eq "south" ? "north" : "south"}]
    if {$inner ni $faces($name)} {
      error "floorplan: $name shows no used face to the band"
    }
    if {$edge in $faces($name)} {
      set start [expr {$edge eq "south" ? $y0 + $::env(FACE_ROWS) : $y1 - $::env(FACE_ROWS) - $height}]
      return [gcell_step $start $y0 [expr {$edge eq "south" ? $y_pitch : -$y_pitch}] [both_edges $height]]
    }
    if {$edge eq "south"} {
      return [expr {[gcell_step [expr {$y0 + $height}] $y0 $y_pitch $overlap] - $height}]
    }
    return [gcell_step [expr {$y1 - $height}] $y0 -$y_pitch [expr {$gcell - $overlap}]]
  }

  # Place a macro's west edge from a cursor, going east (step 1) from the
  # west end of its row or west (step -1) from the east end
  proc row_x {name cursor step} {
    global macro faces x0 x_pitch gcell overlap
    set width [to_microns [[$macro($name) getMaster] getWidth]]
    set west [expr {"west" in $faces($name)}]
    set east [expr {"east" in $faces($name)}]
    set pitch [expr {$step * $x_pitch}]
    set edge [expr {$step > 0 ? $cursor : $cursor - $width}]
    if {$west && $east} {
      return [gcell_step $edge $x0 $pitch [both_edges $width]]
    }
    if {$east} {
      return [expr {[gcell_step [expr {$edge + $width}] $x0 $pitch $overlap] - $width}]
    }
    return [gcell_step $edge $x0 $pitch [expr {$west ? $gcell - $overlap : $overlap}]]
  }

  # Pack each row from both ends towards its open gap (*), with the
  # channels that the settings give
  set soft_regions {}
  foreach edge {south north} spec [list $::env(SOUTH_ROW) $::env(NORTH_ROW)] {
    set open [lsearch -exact $spec *]
    if {$open < 0 || [lsearch -exact -start [expr {$open + 1}] $spec *] >= 0} {
      error "floorplan: the $edge row needs exactly one open gap (*): $spec"
    }
    set cursor $x0
    foreach item [lrange $spec 0 [expr {$open - 1}]] {
      if {[string is double -strict $item]} {
        set cursor [expr {$cursor + $item}]
      } else {
        put_macro $item [row_x $item $cursor 1] [row_y $item $edge]
        set cursor [lindex $place($item) 2]
      }
    }
    set cursor $x1
    foreach item [lreverse [lrange $spec [expr {$open + 1}] end]] {
      if {[string is double -strict $item]} {
        set cursor [expr {$cursor - $item}]
      } else {
        put_macro $item [row_x $item $cursor -1] [row_y $item $edge]
        set cursor [lindex $place($item) 0]
      }
    }

    # Keep logic out of each channel of the row and out of the rows that
    # the outer faces look onto, which hold their capture registers and
    # drivers and carry their wires; the open gap takes logic, unless its
    # row is named in FREE_GAPS, where the gap carries pins' wires
    for {set index 0} {$index < [llength $spec]} {incr index} {
      set item [lindex $spec $index]
      if {$item eq "*" && $edge in $::env(FREE_GAPS)} {
        set before [lindex $spec [expr {$index - 1}]]
        set after [lindex $spec [expr {$index + 1}]]
        set left [expr {[info exists place($before)] ? [lindex $place($before) 2] : $x0}]
        set right [expr {[info exists place($after)] ? [lindex $place($after) 0] : $x1}]
        set spans [lmap name [list $before $after] {expr {[info exists place($name)] ? $place($name) : [continue]}}]
        set low [expr {$edge eq "south" ? $y0 : [tcl::mathfunc::min {*}[lmap box $spans {lindex $box 1}]]}]
        set high [expr {$edge eq "south" ? [tcl::mathfunc::max {*}[lmap box $spans {lindex $box 3}]] : $y1}]
        lappend soft_regions [list $left $low $right $high]
        continue
      }
      if {![string is double -strict $item]} {
        continue
      }
      set span {}
      set left $x0
      set right $x1
      if {$index > 0} {
        set before [lindex $spec [expr {$index - 1}]]
        set left [lindex $place($before) 2]
        lappend span $place($before)
      }
      if {$index < [llength $spec] - 1} {
        set after [lindex $spec [expr {$index + 1}]]
        set right [lindex $place($after) 0]
        lappend span $place($after)
      }
      set low [tcl::mathfunc::min {*}[lmap box $span {lindex $box 1}]]
      set high [tcl::mathfunc::max {*}[lmap box $span {lindex $box 3}]]
      if {[llength $span] == 2} {
        set low [expr {$edge eq "south" ? $y0 : $low}]
        set high [expr {$edge eq "south" ? $high : $y1}]
      }
      lappend soft_regions [list $left $low $right $high]
    }
    foreach item $spec {
      if {![info exists place($item)]} {
        continue
      }
      lassign $place($item) mx0 my0 mx1 my1
      if {$edge eq "south" && "south" in $faces($item)} {
        lappend soft_regions [list $mx0 $y0 $mx1 $my0]
      }
      if {$edge eq "north" && "north" in $faces($item)} {
        lappend soft_regions [list $mx0 $my1 $mx1 $y1]
      }
    }
  }

  # Keep logic out of the rows between the keep-out and the macro beside
  # it, which carry that macro's wires past the keep-out
  lassign $keepout_box kx0 ky0 kx1 ky1
  foreach name [array names place] {
    lassign $place($name) mx0 my0 mx1 my1
    if {$my1 > $ky0 && $my0 < $ky1 && $mx1 <= $kx0 && $mx1 > $kx0 - 2 * $::env(KEEPOUT_CLEARANCE)} {
      lappend soft_regions [list $mx1 [expr {$ky0 > $y0 ? $my0 : $y0}] $kx0 [expr {$ky0 > $y0 ? $y1 : $my1}]]
    }
  }

  # Check the band, the keep-out's clearance and the rows before every
  # used face
  set south_top [tcl::mathfunc::max {*}[lmap item $::env(SOUTH_ROW) {expr {[info exists place($item)] ? [lindex $place($item) 3] : [continue]}}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap item $::env(NORTH_ROW) {expr {[info exists place($item)] ? [lindex $place($item) 1] : [continue]}}]]
  set band [expr {$north_bottom - $south_top}]
  puts [format "floorplan: central band %.1f um high" $band]
  if {$band < $::env(BAND_MIN)} {
    error "floorplan: the core is too low for the macro rows; choose another arrangement"
  }
  lassign $keepout_box kx0 ky0 kx1 ky1
  set obstacles [list [list keep-out $kx0 $ky0 $kx1 $ky1]]
  foreach name [array names place] {
    lappend obstacles [list $name {*}$place($name)]
  }
  foreach name [lsort [array names place]] {
    lassign $place($name) mx0 my0 mx1 my1
    foreach face $faces($name) {
      switch $face {
        west { set depth [expr {$mx0 - $x0}] }
        east { set depth [expr {$x1 - $mx1}] }
        south { set depth [expr {$my0 - $y0}] }
        north { set depth [expr {$y1 - $my1}] }
      }
      foreach obstacle $obstacles {
        lassign $obstacle other ox0 oy0 ox1 oy1
        if {$other eq $name} {
          continue
        }
        set across_x [expr {$ox0 < $mx1 && $ox1 > $mx0}]
        set across_y [expr {$oy0 < $my1 && $oy1 > $my0}]
        switch $face {
          west { if {$across_y && $ox1 <= $mx0} { set depth [expr {min($depth, $mx0 - $ox1)}] } }
          east { if {$across_y && $ox0 >= $mx1} { set depth [expr {min($depth, $ox0 - $mx1)}] } }
          south { if {$across_x && $oy1 <= $my0} { set depth [expr {min($depth, $my0 - $oy1)}] } }
          north { if {$across_x && $oy0 >= $my1} { set depth [expr {min($depth, $oy0 - $my1)}] } }
        }
      }
      puts [format "floorplan: %s %s face looks onto %.1f um of rows" $name $face $depth]
      if {$depth < $::env(FACE_ROWS) - 0.5} {
        error "floorplan: the $face face of $name has [format %.1f $depth] um of rows, against $::env(FACE_ROWS)"
      }
    }
    set clearance [expr {max($kx0 - $mx1, $mx0 - $kx1, $ky0 - $my1, $my0 - $ky1)}]
    if {$clearance < $::env(KEEPOUT_CLEARANCE)} {
      error "floorplan: $name stands [format %.1f $clearance] um from the keep-out, against $::env(KEEPOUT_CLEARANCE)"
    }
  }

} else {
  error "floorplan: no macro arrangement $::env(MACRO_ARRANGEMENT)"
}

# Keep logic out of the channels and pockets that carry the macros' wires.
# The blockages are soft, so that legalization may still use them
foreach region $soft_regions {
  create_blockage -region $region -soft
  puts [format "floorplan: soft blockage over %.1f %.1f %.1f %.1f" {*}$region]
}

# Block the keep-out for cells, and for wires on met1 to met3
lassign $keepout_box kx0 ky0 kx1 ky1
create_blockage -region $keepout_box
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [to_dbu $kx0] [to_dbu $ky0] [to_dbu $kx1] [to_dbu $ky1]
}

# Cut the rows at the macros and at the keep-out, then place the taps
cut_rows -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[to_microns [$box yMin]] < $ky1 && [to_microns [$box yMax]] > $ky0 && [to_microns [$box xMax]] > $kx0} {
    set sites [expr {int(floor(($kx0 - [to_microns [$box xMin]]) / $site_width))}]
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

# Edge coordinate of an anchor such as history0.north, keepout.west-10 or
# core.west+683.1
proc anchor {text} {
  global place keepout_box x0 y0 x1 y1
  if {![regexp {^([a-z0-9]+)\.(west|east|south|north)([-+][0-9.]+)?$} $text -> name side offset]} {
    error "floorplan: no anchor $text"
  }
  switch $name {
    core { set box [list $x0 $y0 $x1 $y1] }
    keepout { set box $keepout_box }
    default {
      if {![info exists place($name)]} {
        error "floorplan: no macro $name for the anchor $text"
      }
      set box $place($name)
    }
  }
  set value [lindex $box [lsearch -exact {west south east north} $side]]
  if {$offset ne ""} {
    set value [expr {$value + $offset}]
  }
  return $value
}

# Pin edges from the data flow
foreach group $::env(PIN_GROUPS) {
  lassign [split $group @] ports edge from to
  set_io_pin_constraint -pin_names [get_ports [split $ports ,]] -region $edge:[format %.1f-%.1f [anchor $from] [anchor $to]]
}

# Put the core clock beside the PLL
lassign [split $::env(CLOCK_PIN) @] port edge at
switch $edge {
  bottom { set location [list [anchor $at] 0]; set layer $::env(PIN_LAYER_VERTICAL) }
  top { set location [list [anchor $at] $die_height]; set layer $::env(PIN_LAYER_VERTICAL) }
  left { set location [list 0 [anchor $at]]; set layer $::env(PIN_LAYER_HORIZONTAL) }
  right { set location [list $die_width [anchor $at]]; set layer $::env(PIN_LAYER_HORIZONTAL) }
  default { error "floorplan: no edge $edge for $port" }
}
place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 10 \
  -min_distance 1 -min_distance_in_tracks

save_stage 2_1_floorplan

# Deliberate test bug: break the spare-cell field of a placed DEF

set def_file $::env(BREAK_DEF)
set out_file $::env(BREAK_OUT)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]

# Pick spare gates of four groups, the first gate of each by name
set victims {}
set seen {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> group index] || $index eq "00"
      || [regexp {__s?df} [[$inst getMaster] getName]] || $group in $seen} {
    continue
  }
  lappend seen $group
  lappend victims $inst
  if {[llength $victims] == 4} {
    break
  }
}
if {[llength $victims] < 4} {
  error "break_spare_field: fewer than four groups with spare gates in $def_file"
}
lassign $victims moved floating removed stripped

# Move a fixed cell and fix it again, so that only the intended items break
proc move_fixed {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Move the first into the middle of the PLL keep-out
set size [expr {round($::env(KEEPOUT_SIZE) * [$block getDbUnitsPerMicron])}]
switch $::env(KEEPOUT_CORNER) {
  southeast { set middle_y [expr {[$die yMin] + $size / 2}] }
  northeast { set middle_y [expr {[$die yMax] - $size / 2}] }
  default { error "break_spare_field: no keep-out corner $::env(KEEPOUT_CORNER)" }
}
move_fixed $moved [expr {[$die xMax] - $size / 2}] $middle_y [$moved getOrient]
puts "break_spare_field: [$moved getName] moved into the PLL keep-out"

# Cut the first connected input of the second
set cut 0
foreach iterm [$floating getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    puts "break_spare_field: [$floating getName]/[[$iterm getMTerm] getName] cut from [[$iterm getNet] getName]"
    $iterm disconnect
    set cut 1
    break
  }
}
if {!$cut} {
  error "break_spare_field: [$floating getName] has no connected input"
}

# Remove the third from its group
puts "break_spare_field: [$removed getName] removed"
odb::dbInst_destroy $removed

# Put the fourth on a row site a few microns beside a macro
set gap [expr {round(5 * [$block getDbUnitsPerMicron])}]
set placed 0
foreach macro [$block getInsts] {
  if {$placed || ![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach x [list [expr {[$box xMax] + $gap}] [expr {[$box xMin] - $gap - [[$stripped getMaster] getWidth]}]] {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$placed || [$row_box yMin] > $y || [$row_box yMax] <= $y || [$row_box xMin] > $x
          || [$row_box xMax] < $x + [[$stripped getMaster] getWidth]} {
        continue
      }
      set site [$row getSpacing]
      move_fixed $stripped [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}] [$row_box yMin] [$row getOrient]
      puts "break_spare_field: [$stripped getName] moved 5 um beside [$macro getName], on row [$row getName]"
      set placed 1
    }
  }
}
if {!$placed} {
  error "break_spare_field: no row 5 um beside a macro in $def_file"
}

write_def $out_file
puts "break_spare_field: broken field written to $out_file"

# Repair of slew, load and fanout

source flow/common.tcl
load_stage 3_1_global
set block [ord::get_db_block]
estimate_parasitics -placement

# Give every used SRAM address pin a strong driver of its own beside the
# pin, kept from resizing, since the macros' Liberty asks for a slew that
# only a short wire from the strongest cells comes near. The net from the
# driver to the pin is kept too, because hold repair once put a small
# buffer between them and the pin's slew rose fourfold
set drivers 0
mark_taken_sites
set driver_width [[[ord::get_db] findMaster $::env(SRAM_PIN_DRIVER)] getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match addr* [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[is_constant $net]} {
      continue
    }

    # Step 5 um off the macro edge that holds the pin; the place is the
    # driver's lower left corner, so west of a macro it steps its width more
    lassign [$iterm getAvgXY] found x y
    set step [to_dbu 5]
    if {$x <= [$box xMin] + $step} {
      set x [expr {[$box xMin] - $step - $driver_width}]
    } elseif {$x >= [$box xMax] - $step} {
      set x [expr {[$box xMax] + $step}]
    } elseif {$y <= [$box yMin] + $step} {
      set y [expr {[$box yMin] - $step}]
    } else {
      set y [expr {[$box yMax] + $step}]
    }
    set name "sram_driver_[regsub -all {[^A-Za-z0-9]} "[$inst getName]_[[$iterm getMTerm] getName]" _]"
    set buffer [insert_buffer -buffer_cell $::env(SRAM_PIN_DRIVER) \
      -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name $name -net_name $name]
    set driver [$block findInst [get_full_name $buffer]]
    set_dont_touch $buffer
    set_dont_touch [get_nets [[[$driver findITerm X] getNet] getName]]

    # Fix the driver on the free site nearest to that place, since
    # legalization otherwise spreads the drivers of a crowded face along
    # the channel, up to 96 um from their pins
    if {![place_fixed_near $driver $x $y [to_dbu 30]]} {
      error "resize: no free site within 30 um for $name"
    }
    incr drivers
  }
}
puts "resize: $drivers SRAM address drivers"

# Give each tied pin its own tie cell, since one tie across a macro's
# unused pins breaks the slew limit
repair_tie_fanout

# Buffer the ports, then repair the limits of every net and setup under
# ideal clocks
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_limits
repair_timing -setup

# Tie each pin behind a buffered tie to a tie cell of its own beside it
# Setup repair puts buffers behind tie cells that hold many pins. On the
# strip one such tree ran 700 um between two SRAMs' unused pins, and the
# sign-off timed 0.87 ns at its far inputs against the limit of 0.75 ns,
# while the flow's timer takes those pins as constant and sees nothing.
if {$::env(RETIE_BUFFERED_TIES)} {
  set tie_master [[ord::get_db] findMaster $::env(TIE_CELL)]
  set front {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TIE_CELL)} {
      foreach {pin value} {HI 1 LO 0} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          lappend front [list $net $value 0 [$inst getName]]
        }
      }
    }
  }
  set emptied {}
  set roots {}
  set retied 0
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net value depth root
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$load isDoNotTouch]} {
          continue
        }
        if {![$master isBlock] && [is_repeater $master]} {
          lappend emptied [$load getName] $root
          set inverted [string match *inv* [$master getName]]
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ? !$value : $value}] [expr {$depth + 1}] $root]
            }
          }
        } elseif {$depth > 0} {
          set name "retie_[incr retied]"
          set tie [odb::dbInst_create $block $tie_master $name]
          set tie_net [odb::dbNet_create $block "${name}_net"]
          [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $tie_net
          $iterm disconnect
          $iterm connect $tie_net
          lassign [$iterm getAvgXY] found x y
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
        }
      }
    }
    set front $next
  }

  # Remove the repeaters behind ties, deepest first, and then their tie
  # cells, wherever they now drive nothing
  set order {}
  foreach {repeater root} $emptied {
    dict set order $repeater 1
  }
  foreach {repeater root} $emptied {
    dict set roots $root 1
  }
  set removed 0
  foreach name [concat [lreverse [dict keys $order]] [dict keys $roots]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    set loads 0
    foreach net $outputs {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if {$loads} {
      continue
    }
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "resize: $retied pins behind buffered ties tied to cells of their own, $removed cells removed"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

save_stage 3_2_resize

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

save_stage 3_2_resize

# Slew at the SRAM address and mask pins

source flow/common.tcl
load_stage $::env(SLEW_STAGE)

# Take extracted parasitics where the stage has them, else estimates
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
  set source "extracted parasitics from $::env(SLEW_SPEF)"
} else {
  estimate_parasitics -placement
  set source "parasitics estimated from the placement"
}

set report [open $::env(SLEW_REPORT) w]
set worst 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {![regexp {/(addr[01]|wmask[01])\[} $name]} {
    continue
  }
  set iterm [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
  if {[is_constant [$iterm getNet]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  puts $report [format "%s %.4f ns" $name $slew]
  set worst [expr {max($worst, $slew)}]
  incr count
}
close $report
puts [format "sram_pin_slew: %d driven address and mask pins at the slow corner, %s" $count $source]
puts [format "sram_pin_slew: worst %.4f ns against 0.04 ns in the SRAM Liberty and %.2f ns in the SDC" $worst [sta::max_slew_check_limit]]

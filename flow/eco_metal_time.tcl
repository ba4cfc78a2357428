# Timing of a metal-only ECO's routed layout

source flow/common.tcl

# Read the layout with the new routes from its DEF
read_kit {slow fast}
read_def $::env(RESULTS)/7_2_eco_route.def
read_constraints_after_tree constraints/func.sdc
set block [ord::get_db_block]

# Changed nets that the edit stage listed
set list [open $::env(RESULTS)/7_1_eco_edit.nets]
set changed_nets [split [string trim [read $list]] \n]
close $list

# Extract the routes with the kit's maximum RC rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(RESULTS)/7_2_eco_route.spef
read_spef $::env(RESULTS)/7_2_eco_route.spef

# Data pins of flops and clock gates and the output ports on the changed
# nets, where the paths that the ECO changed end
set ends {}
foreach name $changed_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D GATE}} {
      lappend ends [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [get_ports [$bterm getName]]
    }
  }
}
puts "eco_metal_time: [llength $ends] path ends on changed nets"

# Worst slack of a mode at a corner, over the design and over the changed ends
set timing [open $::env(REPORTS)/eco_timing.txt w]
proc worst {mode corner side} {
  global timing ends
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set design [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  set changed [lindex [find_timing_paths -path_delay $side -corner $corner -to $ends -group_path_count 1 \
    -sort_by_slack] 0]
  set line [format "%s %s %s %.3f changed %.3f" $mode $corner $check [get_property $design slack] \
    [get_property $changed slack]]
  puts $timing $line
  puts "eco_metal_time: $line"
  report_checks -path_delay $side -corner $corner
  report_checks -path_delay $side -corner $corner -to $ends -fields {slew cap input_pins} -digits 3
}
worst func slow max
worst func fast max
worst func slow min
worst func fast min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_limits.txt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts $timing "func limits $limits"
puts "eco_metal_time: $limits pins over their slew, load or fanout limits"

# Hold in the shift mode, whose constraints replace the functional ones
set_mode shift
read_constraints_after_tree constraints/shift.sdc
worst shift fast min
worst shift slow min
close $timing

save_stage 7_2_eco_route

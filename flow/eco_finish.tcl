# Fill and final database of the ECO

source flow/common.tcl
load_stage 7_2_eco_route
set block [ord::get_db_block]

# Fill the rows, then join the new cells' supply pins
set cells_before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fillers [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco_finish: $fillers fill cells placed"

# Check that every start cell but the fill stands where it stood
set start_list [open $::env(REPORTS)/eco_start_cells.txt]
set moved 0
set checked 0
while {[gets $start_list line] >= 0} {
  lassign $line name master x y orient
  if {[string match *__fill_* $master]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "eco_finish: start cell $name moved or gone"
    incr moved
  }
  incr checked
}
close $start_list
if {$moved} {
  error "eco_finish: $moved of $checked start cells moved or gone"
}
puts "eco_finish: $checked start cells where they stood"

# Add the fill count to the cell report
set report [open $::env(REPORTS)/eco_cells.txt]
set lines [lsearch -all -inline -not -glob [split [string trimright [read $report]] \n] {fill placed *}]
close $report
set report [open $::env(REPORTS)/eco_cells.txt w]
puts $report [join $lines \n]
puts $report "fill placed $fillers cells"
close $report

detailed_route -check_only -output_drc $::env(REPORTS)/6_final_drc.rpt

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS)/6_final_power.v
puts "stage 6_final written"

# Fill and final database

source flow/common.tcl
load_stage 5_5_hold_fast

# Fill the rows, then join the new cells' supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(REPORTS)/6_final_drc.rpt

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS)/6_final_power.v
puts "stage 6_final written"

# Constraints view of one mode

source flow/common.tcl
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set design $::env(DESIGN_TOP)
set corners {slow typical fast}
read_kit $corners
read_db $::env(RESULTS)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS)/${design}_$corner.spef
}

# Read the mode's constraints with every corner loaded, so that each port
# budget counts from the one register nearest the mean arrival at all three.
# The functional constraints take the grade's period from CORE_PERIOD.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "write_sdc_view: $grade $mode constraints, clk at [format %.3f [get_property [get_clocks clk] period]] ns"

set sdc $::env(VIEWS)/${grade}_$mode.sdc
write_sdc -digits 4 $sdc

# Drop the slow library's name from the port drivers, so that each corner
# takes the driver from its own library
set in [open $sdc]
set text [read $in]
close $in
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set out [open $sdc w]
puts -nonewline $out $text
close $out
puts "write_sdc_view: $grade $mode constraints written"

# Constraints view of one mode

# Read the views as a chip's timer reads them: the netlist view and each
# corner's parasitics view, with the kit's and the SRAMs' libraries. The
# port budgets count from the register nearest the mean clock arrival at all
# three corners, and timers part on which register that is where several lie
# within picoseconds of the mean: resolved by the layout tool, the view timed
# 5 ps apart from the mode's own constraints in the open timer at the
# typical corner. The view is therefore resolved in the timer that reads it
# back.
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set design $::env(DESIGN_TOP)
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(LIB_[string toupper $corner])
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(VIEWS)/$design.v
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS)/${design}_$corner.spef
}

# Read the mode's constraints with the tree built and every corner loaded.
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

# Timing view of one corner

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set grade $::env(VIEW_GRADE)
set design $::env(DESIGN_TOP)
read_kit [list $corner]
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(VIEWS)/${design}_$corner.spef

# Apply the router's own settings for timing models, if the flow has any
if {[info exists ::env(VIEW_TIMING_HOOK)] && $::env(VIEW_TIMING_HOOK) ne ""} {
  source $::env(VIEW_TIMING_HOOK)
}

# Copy the functional constraints without the port drivers, because the
# model would count the clock port's driver into every arc. The copy still
# takes the grade's period from CORE_PERIOD.
set in [open constraints/func.sdc]
set lines [split [read $in] \n]
close $in
file mkdir $::env(VIEWS_WORK)
set sdc $::env(VIEWS_WORK)/${grade}_func_${corner}_model.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $out

# Read the copy with the tree built and the test pins held
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [format %.3f [get_property [get_clocks clk] period]]
puts "write_timing_view: $grade at the $corner corner, clk at $period ns"

# Name the library by grade and corner, and the cell as the netlist's module
write_timing_model -library_name ${grade}_$corner -cell_name $design $::env(VIEWS)/${grade}_$corner.lib
puts "write_timing_view: $grade $corner model written"

# Equivalence job for a layout netlist

lassign $argv folder top libraries

# Take the scan outputs off the netlist copy, as off the reference, since
# the RTL ties them low and the layout drives them from the chains
set in [open $folder/in/netlist.v]
set text [read $in]
close $in
if {![regsub {\n\s*scan_out,\n} $text "\n" text] && ![regsub {,\s*scan_out\);} $text ");" text]} {
  error "equiv_job: no scan_out port in the netlist"
}
if {![regsub {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text]} {
  error "equiv_job: no scan_out declaration in the netlist"
}
set out [open $folder/in/netlist.v w]
puts -nonewline $out $text
close $out

# Compare in the functional mode, with the shift path closed
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 1500"
puts $job "report_json: 'report.json'"
close $job
puts "equiv_job: $folder/job.yaml written"

# Deliberate test bug: drop the first clock gate of the IHP reference netlist

lassign $argv netlist
set in [open $netlist]
set text [read $in]
close $in
if {![regsub {\n\s*sg13g2_slgcp_1 [^;]*;} $text "\n" text]} {
  error "drop_ihp_clock_gate: no clock gate in $netlist"
}
set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "drop_ihp_clock_gate: the first clock gate of $netlist is gone"

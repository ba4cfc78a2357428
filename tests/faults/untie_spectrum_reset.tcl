# Deliberate test bug: tie off the reset of the spectrum clear counter's lowest bit

lassign $argv netlist
set in [open $netlist]
set text [read $in]
close $in
set pattern {(\n\s*sky130_fd_sc_hd__sdfrtp_\d+ +\S+[^;]*?\.Q\(\\u_spectrum\.clear_address\[0\] \)[^;]*?\.RESET_B\()[^()]*\)}
if {![regsub $pattern $text {\11'b1)} text]} {
  error "untie_spectrum_reset: no resettable flop drives u_spectrum.clear_address\[0\] in $netlist"
}
set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "untie_spectrum_reset: the flop of u_spectrum.clear_address\[0\] in $netlist never resets"

# Deliberate test bug: turn the first history SRAM of the placed DEF to R0

lassign $argv def_file
set in [open $def_file]
set text [read $in]
close $in
if {![regsub {(- \S*u_history\S*u_macro sky130_sram_\S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )S } $text {\1N } text]} {
  error "turn_history_macro: no history SRAM at R180 in $def_file"
}
set out [open $def_file w]
puts -nonewline $out $text
close $out
puts "turn_history_macro: the first history SRAM of $def_file now stands at R0"

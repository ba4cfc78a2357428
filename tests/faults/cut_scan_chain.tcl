# Deliberate test bug: cut the scan input of the first plain scan flop of a netlist

lassign $argv netlist
set in [open $netlist]
set text [read $in]
close $in
if {![regexp {\n\s*sky130_fd_sc_hd__sdfxtp_\d+ +(\S+)[^;]*?\.SCD\(([^()]*)\)} $text -> flop net]} {
  error "cut_scan_chain: no scan flop with a scan input in $netlist"
}
regsub {(\n\s*sky130_fd_sc_hd__sdfxtp_\d+ +\S+[^;]*?\.SCD\()[^()]*\)} $text {\11'b0)} text
set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "cut_scan_chain: the scan input of $flop in $netlist is tied low, cut from [string trim $net]"

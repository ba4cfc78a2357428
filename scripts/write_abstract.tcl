# Abstract and netlist views

source flow/common.tcl
read_kit
read_db $::env(RESULTS)/6_final.odb
set design $::env(DESIGN_TOP)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Write the netlist with and without supply pins
write_verilog $::env(VIEWS)/$design.v
write_verilog -include_pwr_gnd $::env(VIEWS)/${design}_power.v

# Write the abstract, pins and supply straps as the database has them
file mkdir $::env(VIEWS_WORK)
set abstract $::env(VIEWS_WORK)/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Name the routing layers of the block
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $low && $level <= $high} {
    lappend layers [$layer getName]
  }
}

# Replace the obstructions with the routing layers over the whole die. The
# layers above stay open for the supply pins, and those below hold no
# routing of the top
set die [$block getDieArea]
set rect [format "RECT %s %s %s %s ;" [to_microns [$die xMin]] [to_microns [$die yMin]] \
  [to_microns [$die xMax]] [to_microns [$die yMax]]]
set in [open $abstract]
set text [read $in]
close $in
set obstructions "  OBS\n"
foreach layer $layers {
  append obstructions "    LAYER $layer ;\n      $rect\n"
}
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
  error "write_abstract: no obstructions in $abstract"
}
set out [open $::env(VIEWS)/$design.lef w]
puts -nonewline $out $text
close $out
puts "write_abstract: obstructions on $layers"

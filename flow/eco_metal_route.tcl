# Routes of a metal-only ECO's changed nets, with every other wire held

# Read the edited layout from its DEF, in a session of its own
source flow/common.tcl
set ::metal_route_options {}
if {[info exists ::env(ROUTE_HOOKS)] && $::env(ROUTE_HOOKS) ne ""} {
  source $::env(ROUTE_HOOKS)
}
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS)/7_1_eco_edit.def
set block [ord::get_db_block]

# Changed nets that the edit stage listed
set list [open $::env(RESULTS)/7_1_eco_edit.nets]
set changed_nets [split [string trim [read $list]] \n]
close $list
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal_route: no net $name"
  }
  set changed($name) 1
}
puts "eco_metal_route: [llength $changed_nets] changed nets"

# Hold every other net's wires as special wires, so that the router sees
# them as fixed shapes and moves none of them
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[info exists changed([$net getName])]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco_metal_route: $held nets held with $held_shapes shapes"

# Route the changed nets on the lowest layers that serve them. The global
# router checks the pins of held nets too, some of which are SRAM pins on
# met4, so it keeps the flow's layers with those above the ECO's closed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
}
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(REPORTS)/7_2_eco_route_drc.rpt -verbose 1 {*}$::metal_route_options
set faults [check_antennas -report_file $::env(REPORTS)/7_2_eco_route_antenna.rpt]
puts "eco_metal_route: $faults antenna faults"

# Write only the changed nets' routes: the held wires go, since the DEF
# writer takes no special wire with an odd width, such as a small patch
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(RESULTS)/7_2_eco_route_changed.def
puts "eco_metal_route: routes of the changed nets written"

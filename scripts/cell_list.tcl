# Instance list of a stage, with the source of each buffer tree

source flow/common.tcl
read_kit
read_db $::env(RESULTS)/$::env(LIST_STAGE).odb
set block [ord::get_db_block]

# Driver of a net: an instance, a port, or nothing
proc net_driver {net} {
  if {[llength [$net getBTerms]]} {
    return "port:[[lindex [$net getBTerms] 0] getName]"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Follow buffers and inverters up to the driver that feeds the tree
proc tree_source {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "none"
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} {
      return "none"
    }
    if {[string match port:* $driver]} {
      return $driver
    }
    if {![is_repeater [$driver getMaster]]} {
      return "[$driver getName]/[[$driver getMaster] getName]"
    }
    set inst $driver
  }
  return "none"
}

set out [open $::env(LIST_FILE) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  set source -
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {tapvpwrvgnd|__fill_|__decap_} [$master getName]]} {
    set kind physical
  } elseif {[is_repeater $master]} {
    set source [string map {" " _} [tree_source $inst]]
  }
  puts $out "[$inst getName] [$master getName] $kind $source"
}
close $out
puts "cell_list: [llength [$block getInsts]] instances of $::env(LIST_STAGE) written"

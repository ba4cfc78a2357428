# Clock tree and utilization report

source flow/common.tcl
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
load_stage $stage [list $corner]
read_constraints_after_tree
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} elseif {[string match {[56]_*} $stage]} {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES) -for_timing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set out [open $::env(REPORT_FILE) w]

proc say {line} {
  global out
  puts $out $line
  puts "clock_report: $line"
}

proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Clock pins of the registers of a clock, without the SRAMs
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

say "stage $stage corner $corner"

# Register sinks of each clock, and the SRAM clock pins on it
set period(clk) [get_property [get_clocks clk] period]
set period(hclk) [get_property [get_clocks hclk] period]
foreach clock {clk hclk} {
  set values {}
  set pins [register_pins $clock]
  foreach pin $pins {
    lappend values [latency $pin]
  }
  if {![llength $values]} {
    error "clock_report: no registers on $clock"
  }
  lassign [stats $values] count low average high
  set mean($clock) $average
  say [format "%s registers %d latency min %.3f mean %.3f max %.3f skew %.3f ns" $clock $count $low $average $high [expr {$high - $low}]]

  # Worst transition at the clock pins, and at the spare flops' own
  foreach group {all spare} {
    set slew_worst($group) -1.0
    set slew_pin($group) none
  }
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set groups [expr {[string match spare_* [get_full_name $pin]] ? {all spare} : {all}}]
    foreach group $groups {
      if {$slew > $slew_worst($group)} {
        set slew_worst($group) $slew
        set slew_pin($group) [get_full_name $pin]
      }
    }
  }
  say [format "%s clock pin slew worst %.1f ps at %s" $clock [expr {1000 * $slew_worst(all)}] $slew_pin(all)]
  if {$slew_worst(spare) >= 0} {
    say [format "%s spare flop clock pin slew worst %.1f ps at %s" $clock [expr {1000 * $slew_worst(spare)}] $slew_pin(spare)]
  }
}

# SRAM clock pins against the mean of their clock's registers, and of the
# registers that launch their data, mask, address and chip select and of
# those that capture their read data. A port that writes is judged against
# the first set, a read-only port against the second.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[is_constant [$iterm getNet]]} {
      say [format "sram %s tied" [get_full_name $pin]]
      continue
    }
    if {[get_property $pin arrival_max_rise] in {"" INF -INF}} {
      say [format "sram %s has no clock" [get_full_name $pin]]
      continue
    }
    set value [latency $pin]
    set name [get_full_name $pin]
    set writes [macro_port_writes $inst [string index [[$iterm getMTerm] getName] end]]
    set parts {}
    foreach set {launch capture} {
      if {[catch {macro_port_registers $name $set} port_registers]} {
        lappend parts "$set none"
        continue
      }
      set port_mean [lindex [stats [lmap register $port_registers {latency $register}]] 2]
      lappend parts [format "%s %+.3f of %d" $set [expr {$value - $port_mean}] [llength $port_registers]]
    }
    say [format "sram %s latency %.3f ns, %+.3f from the clk mean, %s, judged against %s registers; %s" \
      $name $value [expr {$value - $mean(clk)}] [expr {$writes ? "writes" : "read-only"}] \
      [expr {$writes ? "launch" : "capture"}] [join $parts ", "]]
  }
}

# Registers on port paths against the mean of their clock
# (the reset and test pins, which reach nearly every register, left out)
array set on_port {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n hresetn test_mode scan_en}} {
    lappend data_inputs $port
  }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set on_port([get_full_name [get_cells -of_objects $pin]]) 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set on_port([get_full_name [get_cells -of_objects $pin]]) 1
}
foreach clock {clk hclk} {
  set bound [expr {max(0.03 * $period($clock), 0.5)}]
  set worst 0.0
  set worst_pin none
  set count 0
  foreach pin [register_pins $clock] {
    if {![info exists on_port([get_full_name [get_cells -of_objects $pin]])]} {
      continue
    }
    incr count
    set offset [expr {[latency $pin] - $mean($clock)}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  say [format "%s port registers %d, farthest %+.3f ns from the mean at %s (bound %.3f)" $clock $count $worst $worst_pin $bound]
}

# Cells and utilization
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
array set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match *fill* $name] || [string match *decap* $name]} {
    incr kinds(fill)
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *tapvpwrvgnd* $name]} {
    incr kinds(tap)
  } elseif {[string match clkbuf_* [$inst getName]]} {
    incr kinds(clock_tree)
  } else {
    incr kinds(logic)
  }
}
say [format "utilization %.2f%% (%.0f um2 of cells over %.0f um2 of core less macros)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]
foreach kind [lsort [array names kinds]] {
  say "cells $kind $kinds($kind)"
}
close $out

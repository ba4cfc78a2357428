# Static IR drop with the block fed at its edges

source flow/common.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "6_final"}]
set report_file [expr {[info exists ::env(IR_REPORT)] ? $::env(IR_REPORT) : "$::env(REPORTS)/ir_edge_feed_$stage.txt"}]
set work_dir [file dirname $report_file]

# Read the typical corner, at which the power is taken
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$stage.odb

# Time the functional mode with both test pins held low, with clk at the
# period that the layout is closed at unless IR_PERIOD gives another. That is
# the fastest clock that the layout is signed off at, which draws the most
# current (the faster grade's for the block, the only one for the strip).
set period [expr {[info exists ::env(IR_PERIOD)] && $::env(IR_PERIOD) ne "" ? $::env(IR_PERIOD) : $::env(CORE_PERIOD)}]
set ::env(CORE_PERIOD) $period
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  set parasitics "parasitics from $::env(IR_SPEF)"
} elseif {[info exists ::env(IR_RULES)] && $::env(IR_RULES) ne ""} {
  extract_parasitics -ext_model_file $::env(IR_RULES) -for_timing
  set parasitics "parasitics extracted with $::env(IR_RULES)"
} else {
  error "ir_edge_feed: give IR_SPEF, the typical corner's parasitics, or IR_RULES to extract them"
}
puts "ir_edge_feed: $stage, $parasitics"

# Take the cells' power at the default input activity, which the clock
# gates and registers propagate
set_power_activity -input -activity 0.1

# Give each cut layer its resistance per cut, from the typical corner of the
# kit's Magic technology file, since the technology LEF leaves them out
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

# Give each SRAM the power that the specification states for it
array set sram_watts {
  sky130_sram_2kbyte_1rw1r_32x512_8 0.005
  sky130_sram_1kbyte_1rw1r_32x256_8 0.0035
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![info exists sram_watts([$master getName])]} {
    error "ir_edge_feed: no stated power for [$master getName]"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts([$master getName])
}

set out [open $report_file w]
proc say {line} {
  global out
  puts $out $line
  puts "ir_edge_feed: $line"
}
say "$stage in the functional mode with clk at $period ns, $parasitics"

# Worst pin of a voltage file, as the drop from the net's own voltage
proc worst_pin {file volts} {
  set in [open $file]
  gets $in
  set worst -1.0
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set place [list $x $y $inst]
    }
  }
  close $in
  if {$worst < 0} {
    error "ir_edge_feed: $file holds no pin"
  }
  return [list $worst {*}$place]
}

# Solve a net for one feed, and report its worst drop and total power
proc solve {net volts feed args} {
  global work_dir
  set file $work_dir/ir_${net}_$feed.csv
  with_output_to_variable text {
    analyze_power_grid -net $net -voltage_file $file {*}$args
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> watts]} {
    error "ir_edge_feed: no power in the report of $net:\n$text"
  }
  lassign [worst_pin $file $volts] drop x y inst
  say [format "%s fed %s: %.1f mW, worst drop %.2f mV (%.3f%% of 1.8 V) at %.0f, %.0f um (%s)" \
    $net [dict get {edges "at the ends of its met5 pin shapes" full "along all its met5 pin shapes"} $feed] \
    [expr {$watts * 1e3}] [expr {$drop * 1e3}] [expr {100.0 * $drop / 1.8}] $x $y $inst]
}

# Place a source at both ends of every met5 pin shape, where the chip's
# ring or straps would meet them at the block's edges
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  set volts [expr {$net eq $::env(POWER_NET) ? 1.8 : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $work_dir/ir_$net.vsrc
  set file [open $sources w]
  set count 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          continue
        }
        if {[$box getDX] <= [$box getDY]} {
          error "ir_edge_feed: a met5 pin shape of $net does not run along x, so its ends are not at the west and east edges"
        }
        set width [to_microns [$box getDY]]
        set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $file [format "%.3f, %.3f, %.3f, %.2f" [expr {[to_microns [$box xMin]] + $width / 2}] $y $width $volts]
        puts $file [format "%.3f, %.3f, %.3f, %.2f" [expr {[to_microns [$box xMax]] - $width / 2}] $y $width $volts]
        incr count
      }
    }
  }
  close $file
  if {$count == 0} {
    error "ir_edge_feed: $net has no met5 pin shape"
  }
  say "$net has $count met5 pin shapes, so [expr {2 * $count}] sources at their ends"
  solve $net $volts edges -vsrc $sources
  solve $net $volts full -source_type FULL
}
close $out

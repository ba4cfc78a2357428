# SRAM read path timing

source flow/common.tcl
set stage $::env(SRAM_STAGE)
load_stage $stage
read_constraints_after_tree

# Read the slow corner's extracted parasitics, or extract them here
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  read_spef $::env(SRAM_SPEF)
  set source "parasitics from $::env(SRAM_SPEF)"
} else {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES) -for_timing
  set source "parasitics extracted with $::env(EXTRACT_RULES)"
}
puts "sram_timing: $stage at the slow corner, $source"

set sram_cells [get_lib_cells */sky130_sram_*]
set out [open $::env(SRAM_REPORT) w]

proc say {line} {
  global out
  puts $out $line
  puts "sram_timing: $line"
}

# Take every SRAM output, since only the read data pins with a load start a path
set read_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == output"]

# Collect each capture register's worst path with the SRAM arc on it: the
# arc runs from the falling clock edge at the SRAM's clock pin of that port
proc read_paths {} {
  global read_pins
  set paths {}
  foreach path_end [find_timing_paths -from $read_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set start_name [get_full_name $start]
    if {![regexp {^(.*)/dout([01])\[\d+\]$} $start_name -> inst port]} {
      error "sram_timing: a read path starts at $start_name, not at a read data pin"
    }
    set clock_pin [get_pins $inst/clk$port]
    set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
    set arc [expr {$arrival - [get_property $clock_pin arrival_max_fall]}]
    lappend paths [list [get_property $path_end slack] $arc $start_name [get_full_name [get_property $path_end endpoint]]]
  }
  if {![llength $paths]} {
    error "sram_timing: no timed path from an SRAM read data pin"
  }
  return [lsort -real -index 0 $paths]
}

# Time the read paths with the SDC's derate
set with_sdc [read_paths]
lassign [lindex $with_sdc 0] slack arc start end
say [format "read paths %d, worst slack %.3f ns from %s to %s" [llength $with_sdc] $slack $start $end]
say [format "worst path's SRAM arc %.3f ns with the SDC's derate" $arc]

# Take the derate off to find each arc's own delay and the SDC's derate
set_timing_derate -cell_delay -late 1.0 $sram_cells
array set own {}
foreach path [read_paths] {
  lassign $path - own_arc - path_end
  set own($path_end) $own_arc
}
set sdc_derate [expr {$arc / $own($end)}]
say [format "worst path's SRAM arc %.3f ns without derate, so the SDC derates it by %.3f" $own($end) $sdc_derate]

# Solve each path for the derate that takes its slack to zero
set zero_derate Inf
foreach path $with_sdc {
  lassign $path path_slack - path_start path_end
  set derate [expr {$sdc_derate + $path_slack / $own($path_end)}]
  if {$derate < $zero_derate} {
    set zero_derate $derate
    set limit_path [list $path_start $path_end $path_slack $own($path_end)]
  }
}
lassign $limit_path limit_start limit_end limit_slack limit_arc
say [format "slack reaches zero at an SRAM derate of %.3f, on the path from %s to %s (slack %.3f ns, arc %.3f ns)" \
  $zero_derate $limit_start $limit_end $limit_slack $limit_arc]

# List the worst read path of each SRAM port with the SDC's derate
array set seen {}
foreach path $with_sdc {
  lassign $path path_slack path_arc path_start path_end
  set port [regsub {\[\d+\]$} $path_start {}]
  if {[info exists seen($port)]} {
    continue
  }
  set seen($port) 1
  say [format "port %s slack %.3f ns, arc %.3f ns, %.3f ns without derate" $port $path_slack $path_arc $own($path_end)]
}

# Check the solution by timing once more at that derate
set_timing_derate -cell_delay -late $zero_derate $sram_cells
lassign [lindex [read_paths] 0] check_slack - check_start check_end
say [format "at a derate of %.3f the worst read path has %.4f ns of slack, from %s to %s" $zero_derate $check_slack $check_start $check_end]
if {abs($check_slack) > 0.002} {
  close $out
  error "sram_timing: the rerun at the solved derate leaves $check_slack ns, not zero"
}

# Time the read paths at the other derates asked for
if {[info exists ::env(SRAM_DERATES)]} {
  foreach derate $::env(SRAM_DERATES) {
    set_timing_derate -cell_delay -late $derate $sram_cells
    lassign [lindex [read_paths] 0] derate_slack - - derate_end
    say [format "at a derate of %.3f the worst read path has %.3f ns of slack, to %s" $derate $derate_slack $derate_end]
  }
}
close $out

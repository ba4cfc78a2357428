# Timing read-back of the views

set task $::env(CHECK_TASK)
set out [open $::env(CHECK_OUT) w]

proc say {line} {
  puts "check_views_timing: $line"
}

# Read the libraries, the netlist and its parasitics, at one corner or at
# each of CHECK_CORNERS
set corners {}
if {[info exists ::env(CHECK_CORNERS)]} {
  set corners $::env(CHECK_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(CHECK_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF_$corner)
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
say "$task: $::env(CHECK_TOP) linked, [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Commands of an SDC file, with continued lines joined
proc sdc_commands {file} {
  set in [open $file]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

# Ports that reach any pin of a cell
proc connected {port} {
  set net [get_nets -quiet [get_full_name $port]]
  return [expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 0}]
}

# Nets, each with its number of pins and ports, and the drivers that the
# parasitics leave unannotated
if {[info exists ::env(CHECK_NETS_OUT)]} {
  set nets [open $::env(CHECK_NETS_OUT) w]
  foreach net [get_nets *] {
    set pins [llength [get_pins -quiet -of_objects $net]]
    set ports [llength [get_ports -quiet -of_objects $net]]
    puts $nets "net [get_full_name $net] [expr {$pins + $ports}]"
  }
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net in {"" NULL}} {
        puts $nets "unannotated $pin none"
      } else {
        puts $nets "unannotated $pin [get_full_name $net]"
      }
    } elseif {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      puts $nets "count [string map {" " _} $kind] $count"
    }
  }
  close $nets
  say "nets and their annotation written"
}

# Worst slack of each path group at each corner, setup and hold, under a
# whole SDC file read with the tree built and clocks propagated
if {$task eq "constraints"} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    with_output_to_variable report [list report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 4]
    set group ""
    foreach line [split $report \n] {
      if {[regexp {^(max|min)_delay/\S+ group (.+)$} $line -> kind group]} {
        continue
      }
      if {$group ne "" && [regexp {^(\S+) .*\s(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        puts $out "slack $corner $kind $group $endpoint $slack"
        set group ""
      }
    }
  }
  with_output_to_variable report {check_setup -verbose}
  foreach line [split [string trim $report] \n] {
    puts $out "check_setup $line"
  }
  close $out
  say "constraints: worst slacks written"
  exit
}

# Port figures under plain constraints: the mode's clocks, case analysis,
# loads and false paths from ports, with no port drivers, no uncertainty
# and each clock's crossings cut. The netlist takes every derate, the model
# only the global ones, because the model's checks already hold the derates
# and its arcs from the clocks do not.
set allowed {create_clock set_case_analysis set_load set_propagated_clock set_timing_derate set_false_path}
foreach command [sdc_commands $::env(CHECK_SDC)] {
  if {![regexp {^(\S+)} $command -> word] || $word ni $allowed} {
    continue
  }
  if {$word eq "set_timing_derate" && $::env(CHECK_DERATES) eq "global" && [string match {*\[*} $command]} {
    continue
  }
  if {$word eq "set_false_path" && ![regexp {^set_false_path\s+(-setup\s+|-hold\s+)?-from\s+\[get_ports \{[^\}]*\}\]$} $command]} {
    continue
  }
  eval $command
}
set clocks [all_clocks]
set_propagated_clock $clocks
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} {
      set_false_path -from $from -to $to
    }
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Setup and hold at each input against one clock, and the times at each
# output from it, launched or captured at the port at time 0
foreach clock $clocks {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    if {![connected $port]} {
      continue
    }
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {$setup ne "INF" && $setup ne ""} {
        puts $out [format "setup %s %s %s %.4f" $name [get_full_name $port] $edge [expr {$period - $setup}]]
      }
      if {$hold ne "INF" && $hold ne ""} {
        puts $out [format "hold %s %s %s %.4f" $name [get_full_name $port] $edge [expr {-$hold}]]
      }
    }
  }
  unset_input_delay -clock $clock $inputs

  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    if {![connected $port]} {
      continue
    }
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {$late ne "INF" && $late ne ""} {
        puts $out [format "output_max %s %s %s %.4f" $name [get_full_name $port] $edge [expr {$period - $late}]]
      }
      if {$early ne "INF" && $early ne ""} {
        puts $out [format "output_min %s %s %s %.4f" $name [get_full_name $port] $edge $early]
      }
    }
  }
  unset_output_delay -clock $clock $outputs
  say "figures: ports timed against $name"
}
close $out

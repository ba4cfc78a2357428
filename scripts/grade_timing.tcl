# Speed grade timing

source flow/common.tcl

proc fail {message} {
  puts "grade_timing: FAIL $message"
  exit 1
}

proc say {line} {
  puts "grade_timing: $line"
}

# Check the stage, the period and the input files
set stage $::env(GRADE_STAGE)
set period $::env(GRADE_PERIOD)
switch -- $stage {
  placed {set database $::env(RESULTS)/3_3_detail.odb}
  routed {set database $::env(RESULTS)/6_final.odb}
  default {fail "GRADE_STAGE is '$stage', not placed or routed"}
}
if {![string is double -strict $period] || $period <= 0} {
  fail "GRADE_PERIOD is '$period', not a period in ns"
}
if {![file readable $database]} {
  fail "no database $database"
}
set spef ""
if {[info exists ::env(GRADE_SPEF)] && $::env(GRADE_SPEF) ne ""} {
  set spef $::env(GRADE_SPEF)
  if {![file readable $spef]} {
    fail "no parasitics file $spef"
  }
}
file mkdir $::env(REPORTS)

# Read the functional constraints at the grade's period
# The constraints take the core period from CORE_PERIOD, which is their
# only difference between the grades.
set grade_sdc $::env(SDC_FILE)
if {![file readable $grade_sdc]} {
  fail "no constraints file $grade_sdc"
}
set ::env(CORE_PERIOD) $period
say "constraints $grade_sdc with CORE_PERIOD $period"

# Load the design at the slow corner
read_kit
read_db $database
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the placed design with ideal clocks and placement parasitics
if {$stage eq "placed"} {
  read_constraints $grade_sdc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Time the routed design with propagated clocks and the routes' parasitics
# The parasitics are read ahead of the constraints, so that the port budgets
# count from the mean arrival of the tree as the routes load it.
if {$stage eq "routed"} {
  if {$spef eq ""} {
    set spef $::env(REPORTS)/grade_timing_routed.spef
    say "extracting the routes with [file tail $::env(EXTRACT_RULES)]"
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
    write_spef $spef
    set parasitics "extracted with [file tail $::env(EXTRACT_RULES)]"
  } else {
    set parasitics "read from $spef"
  }
  read_spef $spef
  read_constraints_after_tree $grade_sdc
  with_output_to_variable annotation {report_parasitic_annotation}
  say "parasitics $parasitics"
  puts [string trim $annotation]
}

# Check the period that the timer has
set timed_period [get_property [get_clocks clk] period]
if {abs($timed_period - $period) > 1e-6} {
  fail "clk is timed at $timed_period ns, not $period ns"
}
say "$stage database $database, clk at $timed_period ns, [get_property [get_clocks hclk] period] ns hclk"

# Read the totals of the design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set failing [sta::endpoint_violation_count max]
say [format "setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints, hold WNS %.3f ns" \
  $setup_wns $setup_tns $failing $hold_wns]

# Find the worst path to every failing endpoint
set start_time [clock seconds]
set limit [expr {$failing + 1}]
set path_ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
say "[llength $path_ends] paths at or under zero slack in [expr {[clock seconds] - $start_time}] s"

# Name the cell of a pin, or port
proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Count the cells that drive the data path, less the launching register and
# the clock network
proc logic_depth {path_end start} {
  set launch ""
  if {![get_property $start is_port]} {
    set launch [get_full_name [$start instance]]
  }
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[get_property $pin is_clock]} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {$cell ne $launch} {
      dict set cells $cell 1
    }
  }
  return [dict size $cells]
}

# Collect the failing endpoints
set rows {}
set total 0.0
set seen {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack >= 0} {
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set end_name [get_full_name $end]
  if {[dict exists $seen $end_name]} {
    fail "endpoint $end_name found twice"
  }
  dict set seen $end_name 1
  set total [expr {$total + $slack}]
  lappend rows [list [format %.3f $slack] [format %.3f [get_property $path_end arrival]] \
    [format %.3f [get_property $path_end required]] [get_full_name $start] [cell_of $start] $end_name [cell_of $end] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    [logic_depth $path_end $start]]
}
say "[llength $rows] failing endpoints listed in [expr {[clock seconds] - $start_time}] s"

# Check the list against the timer's own count and total
if {[llength $rows] != $failing} {
  fail "listed [llength $rows] failing endpoints, the timer counts $failing"
}
if {abs($total - $setup_tns) > 0.001 * [llength $rows] + 0.001} {
  fail [format "the listed slacks add up to %.3f ns, the timer's TNS is %.3f ns" $total $setup_tns]
}

# Write the failing endpoints under the totals
set table $::env(REPORTS)/grade_timing_$stage.tsv
set channel [open $table w]
puts $channel "# stage $stage"
puts $channel "# database $database"
puts $channel "# parasitics $parasitics"
puts $channel "# constraints $grade_sdc"
puts $channel "# clk_period $timed_period"
puts $channel [format "# setup_wns %.3f" $setup_wns]
puts $channel [format "# setup_tns %.3f" $setup_tns]
puts $channel "# failing_endpoints [llength $rows]"
puts $channel [format "# hold_wns %.3f" $hold_wns]
puts $channel [join {slack arrival required startpoint start_cell endpoint end_cell start_clock end_clock depth} "\t"]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
say "wrote $table"

# Write every endpoint within GRADE_NEAR of zero slack, failing or not, so
# that a class that passes still shows its worst slack
set near $::env(GRADE_NEAR)
if {![string is double -strict $near] || $near <= 0} {
  fail "GRADE_NEAR is '$near', not a slack in ns"
}
set near_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $near -sort_by_slack]
set near_table $::env(REPORTS)/grade_timing_${stage}_near.tsv
set channel [open $near_table w]
puts $channel "# stage $stage"
puts $channel "# clk_period $timed_period"
puts $channel "# near_ns $near"
puts $channel "# near_endpoints [llength $near_ends]"
puts $channel [join {slack arrival required startpoint start_cell endpoint end_cell start_clock end_clock depth} "\t"]
foreach path_end $near_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $channel [join [list [format %.3f [get_property $path_end slack]] [format %.3f [get_property $path_end arrival]] \
    [format %.3f [get_property $path_end required]] [get_full_name $start] [cell_of $start] [get_full_name $end] \
    [cell_of $end] [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]] [logic_depth $path_end $start]] "\t"]
}
close $channel
say "wrote $near_table, [llength $near_ends] endpoints within $near ns"

# Write the worst path from every input port and to every output port
# A port with no timed path is listed with slack none.
set ports_table $::env(REPORTS)/grade_timing_${stage}_ports.tsv
set channel [open $ports_table w]
puts $channel [join {port direction slack other_end depth} "\t"]
set clock_ports [get_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set found [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set found [find_timing_paths -to $port -path_delay max -group_path_count 1 -sort_by_slack]
  }
  set row [list [get_full_name $port] $direction none - -]
  foreach path_end $found {
    set slack [get_property $path_end slack]
    if {[lindex $row 2] eq "none" || $slack < [lindex $row 2]} {
      set other [expr {$direction eq "input" ? [get_property $path_end endpoint] : [get_property $path_end startpoint]}]
      set row [list [get_full_name $port] $direction [format %.3f $slack] [get_full_name $other] \
        [logic_depth $path_end [get_property $path_end startpoint]]]
    }
  }
  puts $channel [join $row "\t"]
}
close $channel
say "wrote $ports_table"

# Report the worst endpoints of every path group, and the worst failing
# paths in full
set paths_file $::env(REPORTS)/grade_timing_${stage}_paths.txt
with_output_to_variable worst {report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end}
with_output_to_variable full {report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack -fields {fanout cap slew} -digits 3}
set channel [open $paths_file w]
puts $channel $worst
puts $channel $full
close $channel
say "wrote $paths_file"

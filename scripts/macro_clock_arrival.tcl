# SRAM clock pin arrival after routing

source flow/common.tcl

proc fail {message} {
  global report
  puts "macro_clock_arrival: FAIL $message"
  if {[info exists report]} {
    puts $report "FAIL $message"
    close $report
  }
  exit 1
}

proc say {line} {
  global report
  puts $report $line
  puts "macro_clock_arrival: $line"
}

# Check the settings and the input files
# The slow and typical corners take their bounds as given. The fast corner
# takes them from the layout's own SRAM input hold: ARRIVAL_HOLD_REPORTS
# are make sram-timing's fast-corner reports with the same parasitics, and
# ARRIVAL_HOLD_GOAL the hold that the macro inputs must keep.
foreach name {ARRIVAL_STAGE ARRIVAL_CORNER ARRIVAL_SPEF ARRIVAL_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage $::env(ARRIVAL_STAGE)
set corner $::env(ARRIVAL_CORNER)
set spef $::env(ARRIVAL_SPEF)
if {$corner ni {slow typical fast}} {
  fail "ARRIVAL_CORNER is '$corner', not slow, typical or fast"
}
set names [expr {$corner eq "fast" ? {ARRIVAL_HOLD_REPORTS ARRIVAL_HOLD_GOAL} : {ARRIVAL_BOUND_WRITE ARRIVAL_BOUND_READ}}]
foreach name $names {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {$corner eq "fast"} {
  set goal $::env(ARRIVAL_HOLD_GOAL)
  if {![string is double -strict $goal]} {
    fail "ARRIVAL_HOLD_GOAL is '$goal', not a hold in ns"
  }
} else {
  foreach kind {write read} {
    set bound($kind) $::env(ARRIVAL_BOUND_[string toupper $kind])
    if {![string is double -strict $bound($kind)]} {
      fail "ARRIVAL_BOUND_[string toupper $kind] is '$bound($kind)', not a bound in ns"
    }
  }
}
if {![file readable $::env(RESULTS)/$stage.odb]} {
  fail "no database $::env(RESULTS)/$stage.odb"
}
if {![file readable $spef]} {
  fail "no parasitics file $spef"
}
file mkdir [file dirname $::env(ARRIVAL_REPORT)]
set report [open $::env(ARRIVAL_REPORT) w]

# Worst input hold of each SRAM port from the hold reports, the worst of
# all their periods. Each report must have been timed with the same
# parasitics, and each of its port lines must read.
if {$corner eq "fast"} {
  set hold_reports [lsort [string trim $::env(ARRIVAL_HOLD_REPORTS)]]
  foreach path $hold_reports {
    if {![file readable $path]} {
      fail "no hold report $path"
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    if {![regexp {hold checks, parasitics from (\S+)$} [lindex $lines 0] -> used]
        || [file normalize $used] ne [file normalize $spef]} {
      fail "$path is not a hold report with the parasitics of $spef: [lindex $lines 0]"
    }
    set found 0
    foreach line $lines {
      if {![string match "* port * input: *" $line]} {
        continue
      }
      if {![regexp {^(\S+) port ([0-9]) input: ([+-][0-9.]+) ns, (\S+), } $line -> macro port slack pin]} {
        fail "$path has a port line that does not read: $line"
      }
      incr found
      if {![info exists hold($macro/clk$port)] || $slack < [lindex $hold($macro/clk$port) 0]} {
        set hold($macro/clk$port) [list $slack $pin [file tail $path]]
      }
    }
    if {!$found} {
      fail "$path has no input hold of any SRAM port"
    }
  }
}

# Load the stage at the one corner, with the corner's parasitics
# The parasitics are read ahead of the constraints, so that the port
# budgets count from the tree's mean arrival as these routes give it.
load_stage $stage [list $corner]
read_spef $spef
read_constraints_after_tree
say "stage $stage at the $corner corner, parasitics from $spef"
if {$corner eq "fast"} {
  say "bound on a pin's lateness: the worst input hold of the layout's ports of its kind, with that pin's lateness added back, less the goal of $goal ns, from [join [lmap path $hold_reports {file tail $path}] {, }]"
} else {
  say "bound on a pin's lateness: $bound(write) ns on a port that writes, $bound(read) ns on a read-only port"
}

# Stop unless every net with a load has its parasitics
# The timer also lists the drivers of nets without loads, such as the
# spare cells and the unused read ports, so only loaded nets count here.
set block [ord::get_db_block]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $annotation] \n]
set partial [lsearch -regexp $lines {^Found \d+ partially unannotated drivers?\.$}]
if {![regexp {^Found (\d+) unannotated drivers?\.$} [lindex $lines 0] -> count] || $partial != $count + 1} {
  fail "the annotation report does not read as a count and its drivers: [lindex $lines 0]"
}
regexp {(\d+)} [lindex $lines $partial] -> partial_count
if {$partial_count > 0} {
  fail "$partial_count drivers are partly without parasitics in $spef, such as [string trim [lindex $lines $partial+1]]"
}
set lines [lrange $lines 0 $count]
set loaded {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    set driver [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
  } else {
    set driver [$block findBTerm $name]
  }
  if {$driver eq "NULL"} {
    fail "unannotated driver $name is not in the design"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  if {$loads} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded nets have no parasitics in $spef, such as the one driven by [lindex $loaded 0]"
}
say "every loaded net has parasitics ($count drivers without loads left out)"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value in {"" INF -INF}} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Lateness of each used SRAM clock pin against the mean of the registers
# that it is judged against: for a port that writes, those that launch its
# data, mask, address and chip select; for a read-only port, those that
# capture its read data. Both sets are reported. Only a late pin is
# bounded, since an early one costs only the inputs' setup and the reads'
# hold, which have nanoseconds to spare.
proc mean_of {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [arrival $register]}]
  }
  return [expr {$sum / [llength $registers]}]
}
set pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set term [[$iterm getMTerm] getName]
    if {![regexp {^clk([0-9])$} $term -> port] || $net eq "NULL"} {
      continue
    }
    set name "[$inst getName]/$term"
    if {[is_constant $net]} {
      say "$name tied"
      continue
    }
    set kind [expr {[macro_port_writes $inst $port] ? "write" : "read"}]
    set pin_arrival [arrival [get_pins $name]]
    set registers [macro_port_registers $name]
    set mean [mean_of $registers]
    set sets {}
    foreach set {launch capture} {
      if {[catch {macro_port_registers $name $set} found]} {
        lappend sets "$set none"
      } else {
        lappend sets [format "%s %+.3f of %d" $set [expr {$pin_arrival - [mean_of $found]}] [llength $found]]
      }
    }
    set lateness($name) [expr {$pin_arrival - $mean}]
    lappend pins [list $name $kind $pin_arrival $mean [llength $registers] [join $sets ", "]]
  }
}
if {![llength $pins]} {
  fail "no used SRAM clock pin in $stage"
}

# At the fast corner, each kind's bound from its port with the worst input
# hold, with that port's lateness added back
if {$corner eq "fast"} {
  foreach kind {write read} {
    set worst_hold ""
    foreach entry $pins {
      lassign $entry name pin_kind
      if {$pin_kind ne $kind} {
        continue
      }
      if {![info exists hold($name)]} {
        fail "the hold reports have no input hold for $name"
      }
      if {$worst_hold eq "" || [lindex $hold($name) 0] < [lindex $worst_hold 0]} {
        set worst_hold [list {*}$hold($name) $name]
      }
    }
    if {$worst_hold eq ""} {
      continue
    }
    lassign $worst_hold slack hold_pin hold_report hold_name
    set bound($kind) [expr {$slack + $lateness($hold_name) - $goal}]
    say [format "bound on a pin that %s: %.3f ns, from %s (input hold %+.3f ns at %s in %s, lateness %+.3f ns) less %.3f ns" \
      [expr {$kind eq "write" ? "writes" : "only reads"}] $bound($kind) $hold_name $slack $hold_pin $hold_report \
      $lateness($hold_name) $goal]
  }
}

# Compare each pin with its bound
set checked 0
set failed 0
set worst ""
say "pin, its port, its arrival, the mean arrival of its judged registers, the difference (ns); both register sets"
foreach entry $pins {
  lassign $entry name kind pin_arrival mean count sets
  set difference $lateness($name)
  set verdict [expr {$difference > $bound($kind) ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set margin [expr {$bound($kind) - $difference}]
  if {$worst eq "" || $margin < [lindex $worst 0]} {
    set worst [list $margin $name $difference $bound($kind)]
  }
  incr checked
  say [format "%s %s: %s, %.3f, %.3f of %d %s registers, %+.3f; %s" $verdict $name \
    [expr {$kind eq "write" ? "writes" : "read-only"}] $pin_arrival $mean $count \
    [expr {$kind eq "write" ? "launch" : "capture"}] $difference $sets]
}

# Give the corner's verdict
lassign $worst margin worst_pin worst_difference worst_bound
set summary [format "%d pins at the %s corner, the latest against its bound %s at %+.3f ns (bound %.3f ns)" \
  $checked $corner $worst_pin $worst_difference $worst_bound]
if {$failed} {
  say "FAIL $failed of $summary"
  close $report
  exit 1
}
say "PASS $summary"
close $report

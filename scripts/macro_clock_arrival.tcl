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
foreach name {ARRIVAL_STAGE ARRIVAL_CORNER ARRIVAL_SPEF ARRIVAL_BOUND_WRITE ARRIVAL_BOUND_READ ARRIVAL_REPORT} {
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
foreach kind {write read} {
  set bound($kind) $::env(ARRIVAL_BOUND_[string toupper $kind])
  if {![string is double -strict $bound($kind)] || $bound($kind) <= 0} {
    fail "ARRIVAL_BOUND_[string toupper $kind] is '$bound($kind)', not a bound in ns"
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

# Load the stage at the one corner, with the corner's parasitics
# The parasitics are read ahead of the constraints, so that the port
# budgets count from the tree's mean arrival as these routes give it.
load_stage $stage [list $corner]
read_spef $spef
read_constraints_after_tree
say "stage $stage at the $corner corner, parasitics from $spef"
say "bound on a pin's lateness: $bound(write) ns on a port that writes, $bound(read) ns on a read-only port"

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

# Tell whether a port writes, by a data input pin on a net that is not
# constant
proc port_writes {inst port} {
  foreach iterm [$inst getITerms] {
    if {[string match "din$port\\\[*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
        && ![is_constant [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# Compare each used SRAM clock pin with its port's registers
# Only a late pin is bounded, since an early one costs only the inputs'
# setup and the reads' hold, which have nanoseconds to spare.
set checked 0
set failed 0
set worst ""
say "pin, its port, its arrival, the mean arrival of its port's registers, the difference (ns)"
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
    set kind [expr {[port_writes $inst $port] ? "write" : "read"}]
    set pin_arrival [arrival [get_pins $name]]
    set registers [macro_port_registers $name]
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [arrival $register]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set difference [expr {$pin_arrival - $mean}]
    set verdict [expr {$difference > $bound($kind) ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    set margin [expr {$bound($kind) - $difference}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $name $difference $bound($kind)]
    }
    incr checked
    say [format "%s %s: %s, %.3f, %.3f of %d registers, %+.3f" $verdict $name \
      [expr {$kind eq "write" ? "writes" : "read-only"}] $pin_arrival $mean [llength $registers] $difference]
  }
}
if {$checked == 0} {
  fail "no used SRAM clock pin in $stage"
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

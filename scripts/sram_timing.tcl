# SRAM path timing

# Times the paths out of every SRAM read port and into every SRAM input pin
# of a stage, at one corner: setup at the slow corner with the late SRAM
# factors, hold at the fast corner with the early ones. The constraints set
# one factor on the SRAMs' delay arcs and one on their setup or hold checks,
# both equal in each direction, so one factor is solved for here: the value
# that, put on both, takes a port's worst path to zero slack.

source flow/common.tcl
set stage $::env(SRAM_STAGE)
set corner $::env(SRAM_CORNER)
switch -- $corner {
  slow {
    set delay max
    set side late
    set rules $::env(EXTRACT_RULES)
  }
  fast {
    set delay min
    set side early
    set rules $::env(EXTRACT_RULES_MIN)
  }
  default {
    error "sram_timing: SRAM_CORNER is '$corner', not slow or fast"
  }
}
load_stage $stage $corner
read_constraints_after_tree

# Read the corner's extracted parasitics, or extract them here
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  read_spef $::env(SRAM_SPEF)
  set source "parasitics from $::env(SRAM_SPEF)"
} else {
  extract_parasitics -ext_model_file $rules -for_timing
  set source "parasitics extracted with $rules"
}

set sram_cells [get_lib_cells */sky130_sram_*]
set out [open $::env(SRAM_REPORT) w]
proc say {line} {
  global out
  puts $out $line
  puts "sram_timing: $line"
}
say [format "%s at the %s corner with clk at %s ns, %s checks, %s" $stage $corner \
  [format %.3f [get_property [get_clocks clk] period]] [expr {$delay eq "max" ? "setup" : "hold"}] $source]

# The factor of the constraints, read back from the timer by probing: put
# a factor on both derates, and the constraints' own is the one that gives
# the same slacks as the constraints
set factor [expr {$side eq "late" ? $::env(SRAM_LATE_FACTOR) : $::env(SRAM_EARLY_FACTOR)}]
proc set_factor {value} {
  global side sram_cells
  set_timing_derate -cell_delay -$side $value $sram_cells
  set_timing_derate -cell_check -$side $value $sram_cells
}

# Pins of the macros: read data outputs, and the inputs other than clocks
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {![llength $macros]} {
  error "sram_timing: no SRAM in $stage"
}
set read_pins {}
set input_pins {}
foreach pin [get_pins -of_objects $macros] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    lappend read_pins $name
  } elseif {$direction eq "input" && ![regexp {/clk[01]$} $name]} {
    lappend input_pins $name
  }
}

# The port of a pin: the macro and the digit that ends the pin's name
proc port_of {pin} {
  if {![regexp {^(.*)/([a-z]+)([01])(\[\d+\])?$} $pin -> inst base port]} {
    error "sram_timing: pin $pin has no port digit"
  }
  return "$inst port $port"
}

# Worst path of each endpoint out of the read pins, and of each input pin;
# each entry is kind, port, slack, SRAM pin, other end
proc paths {} {
  global read_pins input_pins delay
  set found {}
  foreach path_end [find_timing_paths -from [get_pins $read_pins] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    if {[lsearch -exact $read_pins $start] < 0} {
      error "sram_timing: a read path starts at $start, not at a read data pin"
    }
    set end [get_full_name [get_property $path_end endpoint]]
    lappend found [list read [port_of $start] [get_property $path_end slack] $start $end]
  }
  foreach path_end [find_timing_paths -to [get_pins $input_pins] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[lsearch -exact $input_pins $end] < 0} {
      error "sram_timing: a path into the SRAMs ends at $end, not at an input pin"
    }
    set start [get_full_name [get_property $path_end startpoint]]
    lappend found [list input [port_of $end] [get_property $path_end slack] $end $start]
  }
  if {![llength $found]} {
    error "sram_timing: no timed path out of or into an SRAM"
  }
  return $found
}

# Slacks with the constraints' factor, checked against the probe at the
# same factor, and at a second factor for each path's sensitivity
set with_sdc [paths]
set_factor $factor
array set probed {}
foreach path [paths] {
  set probed([lindex $path 0],[lindex $path 3]) [lindex $path 2]
}
foreach path $with_sdc {
  set key [lindex $path 0],[lindex $path 3]
  if {![info exists probed($key)] || abs($probed($key) - [lindex $path 2]) > 0.0005} {
    error "sram_timing: the constraints' SRAM factor is not $factor, as the $key path shows"
  }
}
# Check that the factors help no path: with each path's slack at a factor
# of 1 no worse than with the constraints' factor. The SRAMs' hold times are
# negative, so their early factor under 1 makes the hold check harder.
set_factor 1.0
array set plain {}
foreach path [paths] {
  set plain([lindex $path 0],[lindex $path 3]) [lindex $path 2]
}
set helped {}
foreach path $with_sdc {
  set key [lindex $path 0],[lindex $path 3]
  if {![info exists plain($key)]} {
    error "sram_timing: the $key path is missing at a factor of 1"
  }
  if {[lindex $path 2] > $plain($key) + 0.0005} {
    lappend helped [format "%s %+.3f ns against %+.3f ns at 1" $key [lindex $path 2] $plain($key)]
  }
}
if {[llength $helped]} {
  say "FAIL the constraints' factor $factor helps [llength $helped] paths, such as [lindex $helped 0]"
  close $out
  error "sram_timing: the SRAM factor $factor helps [llength $helped] paths"
}
say [format "the constraints' factor %.2f helps none of the %d paths against a factor of 1" $factor [llength $with_sdc]]

set step [expr {$side eq "late" ? 1.0 : -0.25}]
set_factor [expr {$factor + $step}]
array set moved {}
foreach path [paths] {
  set moved([lindex $path 0],[lindex $path 3]) [lindex $path 2]
}
say [format "%d read paths and %d input pins timed with the constraints' factor %.2f" \
  [llength [lsearch -all -index 0 $with_sdc read]] [llength [lsearch -all -index 0 $with_sdc input]] $factor]

# Solve each path for the factor that takes it to zero: slack falls as the
# late factor rises, and as the early factor falls. A path whose slack does
# not move with the factor has no such factor.
set rows {}
foreach path $with_sdc {
  lassign $path kind port slack pin other
  set key $kind,$pin
  if {![info exists moved($key)]} {
    error "sram_timing: $kind path at $pin is missing at the second factor"
  }
  set slope [expr {($moved($key) - $slack) / $step}]
  if {($side eq "late" && $slope < -1e-6) || ($side eq "early" && $slope > 1e-6)} {
    set zero [expr {$factor - $slack / $slope}]
  } else {
    set zero ""
  }
  lappend rows [list $kind $port $slack $zero $pin $other]
}

# The worst path of each port and kind, and the port's limiting factor
array set worst {}
array set limit {}
foreach row $rows {
  lassign $row kind port slack zero
  set key "$port $kind"
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 2]} {
    set worst($key) $row
  }
  if {$zero ne ""} {
    if {![info exists limit($key)] || ($side eq "late" ? $zero < $limit($key) : $zero > $limit($key))} {
      set limit($key) $zero
    }
  }
}
say "port, paths, worst slack (ns), its SRAM pin and other end, factor at zero slack"
foreach key [lsort [array names worst]] {
  lassign $worst($key) kind port slack zero pin other
  if {![info exists limit($key)]} {
    set zero_text "none, the slack does not move with the factor"
  } elseif {$side eq "early" && $limit($key) <= 0.0} {
    set zero_text [format "none from 0 up (%.2f)" $limit($key)]
  } else {
    set zero_text [format "%.2f" $limit($key)]
  }
  say [format "%s %s: %+.3f ns, %s, %s; zero at %s" $port $kind $slack [regsub {^.*/} $pin {}] $other $zero_text]
}

# The overall limit, checked by timing once more at it
set overall ""
foreach key [array names limit] {
  if {$overall eq "" || ($side eq "late" ? $limit($key) < $limit($overall) : $limit($key) > $limit($overall))} {
    set overall $key
  }
}
if {$overall eq ""} {
  say "no path's slack moves with the factor"
} elseif {$side eq "early" && $limit($overall) <= 0.0} {
  set_factor 0.0
  set least [tcl::mathfunc::min {*}[lmap path [paths] {lindex $path 2}]]
  say [format "every path holds down to a factor of 0: its worst slack there is %+.3f ns" $least]
} else {
  set_factor $limit($overall)
  set least [tcl::mathfunc::min {*}[lmap path [paths] {lindex $path 2}]]
  say [format "slack reaches zero at a factor of %.3f, on %s; timed again there, the worst path has %+.4f ns" \
    $limit($overall) $overall $least]
  if {abs($least) > 0.002} {
    close $out
    error "sram_timing: the rerun at the solved factor leaves $least ns, not zero"
  }
}

# Time the worst path at the other factors asked for
if {[info exists ::env(SRAM_FACTORS)]} {
  foreach value $::env(SRAM_FACTORS) {
    set_factor $value
    set least [tcl::mathfunc::min {*}[lmap path [paths] {lindex $path 2}]]
    say [format "at a factor of %.2f the worst path has %+.3f ns of slack" $value $least]
  }
}
close $out

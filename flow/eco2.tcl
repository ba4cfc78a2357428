# ECO 2: transmit-schedule check on spare cells

source flow/common.tcl
read_kit {slow fast}
read_db $::env(ECO_START)
read_constraints_after_tree constraints/func.sdc
set block [ord::get_db_block]

# Record the start cells and where they stand
set start_list [open $::env(REPORTS)/eco_start_cells.txt w]
set start_count 0
foreach inst [$block getInsts] {
  puts $start_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  incr start_count
}
close $start_list
puts "eco2: $start_count start cells recorded"

# Index the registers by name, less the suffix that synthesis adds
foreach inst [$block getInsts] {
  if {[regexp {__s?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    regexp {^[^$]*} [string map {\\[ [ \\] ]} [$inst getName]] name
    set register($name) $inst
  }
}
proc register_net {name {pin Q}} {
  global register
  if {![info exists register($name)]} {
    error "eco2: no register $name"
  }
  return [[$register($name) findITerm $pin] getNet]
}

# Spares that the serve step chose, one for each ECO cell
set served_file $::env(SPARE_SERVE_REPORT)
set served [open $served_file]
set header [gets $served]
if {[lindex [split $header \t] 2] ne "spare"} {
  error "eco2: $served_file does not start with the serve table"
}
while {[gets $served line] > 0} {
  lassign [split $line \t] name cell spare x y distance within
  if {$spare eq "none" || $within ne "yes"} {
    error "eco2: $name ($cell) has no spare within reach"
  }
  set spare_of($name) [list $spare $cell $distance]
}
close $served
puts "eco2: [array size spare_of] ECO cells served from $served_file"

# Edits, each noted for the report and the routing stage
set used {}
set edits {}
proc changed {net} {
  global changed
  set changed([$net getName]) 1
}

# The spare that serves an ECO cell, checked against the cell's type
proc spare {name} {
  global block spare_of used
  if {![info exists spare_of($name)]} {
    error "eco2: $name was not served"
  }
  lassign $spare_of($name) spare cell distance
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "eco2: no spare $spare"
  }
  set type [regsub {_[0-9]+$} $cell {}]
  if {![string match "*__${type}_*" [[$inst getMaster] getName]]} {
    error "eco2: $spare is no $type for $name"
  }
  $inst setDoNotTouch 0
  lappend used [list $name $inst $distance]
  return $inst
}

# Move a spare's input from its tie to a net
proc take {inst pin net} {
  global edits
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![regexp {^spare_[0-9]+_(lo|hi)_net$} [$old getName]]} {
    error "eco2: [$inst getName]/$pin is not on a tie"
  }
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  changed $old
  changed $net
  lappend edits "tie cut [$inst getName]/$pin [$old getName] [$net getName]"
}

# Give a spare's free output a new net
proc drive {inst pin name} {
  global block edits
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco2: [$inst getName]/$pin already drives [[$iterm getNet] getName]"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco2: net $name exists"
  }
  $iterm connect $net
  changed $net
  lappend edits "output [$inst getName]/$pin $name"
  return $net
}

# Move an input of a start cell from one net to another
proc rewire {inst pin net} {
  global edits
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  changed $old
  changed $net
  lappend edits "rewired [$inst getName]/$pin [$old getName] [$net getName]"
}

# Gate on a spare: inputs as pin and net pairs, output on a new net
proc gate {name inputs output net_name} {
  set inst [spare $name]
  foreach {pin net} $inputs {
    take $inst $pin $net
  }
  return [drive $inst $output $net_name]
}

# Driver of a net, and the cell type of an instance
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: no cell drives [$net getName]"
}
proc type_of {inst} {
  return [regsub {^sky130_fd_sc_hd__(.*)_[0-9]+$} [[$inst getMaster] getName] {\1}]
}

# Nets of a reset buffer tree, from the net that leaves its first cell
# that is not a buffer
proc reset_root {net} {
  while {1} {
    set source [[driver $net] getInst]
    if {![regexp {^(clk)?buf$} [type_of $source]]} {
      return $net
    }
    set net [[$source findITerm A] getNet]
  }
}
proc reset_tree {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(clk)?buf$} [type_of $inst]]} {
        set next [[$inst findITerm X] getNet]
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

# Whether a start net's wires keep to the ECO's layers, so that routing it
# again changes no layer above them
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
proc low_wires {net} {
  global top_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      return 0
    }
  }
  return 1
}
proc must_be_low {net what} {
  if {![low_wires $net]} {
    error "eco2: $what, [$net getName], has wires above $::env(ECO_TOP_LAYER)"
  }
}

# The reset net of a start register's tree with a load nearest a spare,
# among those with low wires
proc nearest_reset {name inst} {
  set root [reset_root [register_net $name RESET_B]]
  lassign [$inst getLocation] x y
  set best ""
  foreach net [reset_tree $root] {
    if {![low_wires $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "RESET_B"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco2: no reset net of $name's tree has low wires"
  }
  puts [format "eco2: [$inst getName] takes reset net [$best getName], a load %.1f um away" [to_microns $best_distance]]
  return $best
}

# Copies of a net through inverters and buffers, each as net and polarity
proc copies {net} {
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue]} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(clk)?(inv|buf)$} [type_of $inst]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set copy [list [$output getNet] [expr {[string match *inv [type_of $inst]] ? !$polarity : $polarity}]]
          lappend found $copy
          lappend queue $copy
        }
      }
    }
  }
  return $found
}

# The copy of a net at a polarity with low wires whose driver is nearest
# a spare
proc nearest_copy {net polarity inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach copy [copies $net] {
    lassign $copy copy_net copy_polarity
    if {$copy_polarity != $polarity || ![low_wires $copy_net]} {
      continue
    }
    lassign [[[driver $copy_net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no copy of [$net getName] at polarity $polarity has low wires"
  }
  puts [format "eco2: [$net getName] at polarity $polarity taken from [$best getName], driven %.1f um from [$inst getName]" \
    [to_microns $best_distance]]
  return $best
}

# tx_gap, the clocks since the previous accepted tx strobe, in two groups:
# bits 0 and 1 with the count's decode in one, bits 2 and 3 in the other.
# The spare flops keep their clock and scan links; their data and reset
# leave the ties.
for {set bit 0} {$bit < 4} {incr bit} {
  set flop($bit) [spare "u_sample_in.tx_gap\[$bit\]"]
  set gap($bit) [[$flop($bit) findITerm Q] getNet]
  if {$gap($bit) eq "NULL"} {
    error "eco2: [$flop($bit) getName] has no output net"
  }
  must_be_low $gap($bit) "the scan link of [$flop($bit) getName]"
  take $flop($bit) RESET_B [nearest_reset u_sample_in.tx_strobe $flop($bit)]
}

# Take tx_strobe from an inverted copy with low wires, repeat it, and
# invert it for both groups
set strobe_buffer [spare eco2_strobe_n]
set strobe_n [nearest_copy [register_net u_sample_in.tx_strobe] 1 $strobe_buffer]
take $strobe_buffer A $strobe_n
set strobe_n [drive $strobe_buffer X eco2_strobe_n_x]
set strobe [gate eco2_strobe [list A $strobe_n] Y eco2_strobe_y]

# Repeat the upper bits to the other group, since a spare flop's output
# with the wire between the groups breaks the slew limit. The AND-OR's AND
# inputs stay on the tie, low.
set gap2 [gate eco2_gap2 [list A $gap(2)] X eco2_gap2_x]
set gap3 [gate eco2_gap3 [list B1 $gap(3)] X eco2_gap3_x]

# Count enable, low at 0 and from 10 on. The zero test is an OR and an
# inverter, since a 4-input NOR's rising output breaks the slew limit.
set any [gate eco2_gap_any [list A $gap(0) B $gap(1) C $gap2 D $gap3] X eco2_gap_any_x]
set zero [gate eco2_gap_zero [list A $any] Y eco2_gap_zero_y]
set count [gate eco2_gap_count [list A1 $gap3 A2 $gap(1) B1 $zero] Y eco2_gap_count_y]

# Next state: 1 at a strobe, else the count stepped when enabled. The
# carry into bit 1 is an AND-OR with its OR input left on the tie.
set sum0 [gate eco2_gap_sum0 [list A $gap(0) B $count] X eco2_gap_sum0_x]
set next0 [gate eco2_gap_next0 [list A $strobe B $sum0] X eco2_gap_next0_x]
set carry1 [gate eco2_gap_carry1 [list A1 $gap(0) A2 $count] X eco2_gap_carry1_x]
set carry2_n [gate eco2_gap_carry2_n [list A $gap(1) B $carry1] Y eco2_gap_carry2_n_y]
set sum1_n [gate eco2_gap_sum1_n [list A1 $gap(1) A2 $carry1 B1 $carry2_n] Y eco2_gap_sum1_n_y]
set next1 [gate eco2_gap_next1 [list A $strobe B $sum1_n] Y eco2_gap_next1_y]
set sum2_n [gate eco2_gap_sum2_n [list A $gap(2) B $carry2_n] X eco2_gap_sum2_n_x]
set next2 [gate eco2_gap_next2 [list A $strobe B $sum2_n] Y eco2_gap_next2_y]
set carry3 [gate eco2_gap_carry3 [list A $carry2_n B_N $gap(2)] Y eco2_gap_carry3_y]
set carry4_n [gate eco2_gap_carry4_n [list A $gap(3) B $carry3] Y eco2_gap_carry4_n_y]
set sum3_n [gate eco2_gap_sum3_n [list A1 $gap(3) A2 $carry3 B1 $carry4_n] Y eco2_gap_sum3_n_y]
set next3 [gate eco2_gap_next3 [list A $strobe B $sum3_n] Y eco2_gap_next3_y]
foreach bit {0 1 2 3} {
  take $flop($bit) D [set next$bit]
}

# Off-schedule strobe: not the first after rst_n and not 9 clocks after the last
set low [gate eco2_gap_low [list A $gap2 B $gap(1)] Y eco2_gap_low_y]
set off [gate eco2_gap_off [list A1 $gap3 A2 $gap(0) A3 $low B1 $zero] Y eco2_gap_off_y]
set tx_rephase_n [gate eco2_tx_rephase_n [list A $strobe B $off] Y eco2_tx_rephase_n_y]

# Join it to the inverted rephase that sets schedule_error and opens the
# status clock gate. The net is the one input that the gate before the
# register's data and the gate before the clock gate's enable share.
set data_gate [[driver [register_net u_regs_sync.schedule_error D]] getInst]
set status_gate [$block findInst u_regs_sync.u_status_gate.u_cell]
if {$status_gate eq "NULL"} {
  error "eco2: no status clock gate"
}
set enable_gate [[driver [[$status_gate findITerm GATE] getNet]] getInst]
set shared {}
foreach data_pin [$data_gate getITerms] {
  foreach enable_pin [$enable_gate getITerms] {
    if {[$data_pin isInputSignal] && [$enable_pin isInputSignal] && [$data_pin getNet] eq [$enable_pin getNet]} {
      lappend shared [list $data_pin $enable_pin]
    }
  }
}
if {[llength $shared] != 1} {
  error "eco2: [$data_gate getName] and [$enable_gate getName] share [llength $shared] inputs, 1 expected"
}
lassign [lindex $shared 0] data_pin enable_pin
set rephase_n [$data_pin getNet]
must_be_low $rephase_n "the inverted rephase"
puts "eco2: inverted rephase is [$rephase_n getName], into [$data_gate getName] and [$enable_gate getName]"
set event_n [gate eco2_schedule_event_n [list A $rephase_n B $tx_rephase_n] X eco2_schedule_event_n_x]
rewire $data_gate [[$data_pin getMTerm] getName] $event_n
rewire $enable_gate [[$enable_pin getMTerm] getName] $event_n

# INFO read, from the slave's own decode, which the match step found as
# nets of the start netlist
set matches [open $::env(ECO_MATCH_TABLE)]
gets $matches
set info_read_n ""
while {[gets $matches line] > 0} {
  lassign [split $line \t] name net_name polarity
  set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  if {$net eq "NULL"} {
    set net [$block findNet $net_name]
  }
  if {$name eq "info_read" && $polarity == 1 && $net ne "NULL" && [low_wires $net]} {
    set info_read_n $net
  }
}
close $matches
if {$info_read_n eq ""} {
  error "eco2: no inverted INFO read with low wires in $::env(ECO_MATCH_TABLE)"
}
puts "eco2: inverted INFO read is [$info_read_n getName]"

# Set hrdata[16] in an INFO read where its path leaves the read
# multiplexer: the path then runs inverter, buffer, inverter and the
# output buffer. A multiplexer passes the path, or a 1 from the group's
# high tie in an INFO read.
set path [[$block findBTerm {hrdata[16]}] getNet]
set kinds {}
for {set step 0} {$step < 4} {incr step} {
  set cell [[driver $path] getInst]
  lappend kinds [type_of $cell]
  set path [[$cell findITerm A] getNet]
}
if {$kinds ne {buf inv buf inv}} {
  error "eco2: hrdata\[16\] comes through [lreverse $kinds], inv buf inv buf expected"
}
must_be_low $path "the read multiplexer's hrdata\[16\]"
set multiplexer [spare eco2_info_bit16]
set high [$block findNet [regsub {_[0-9]+_[a-z0-9]+_[0-9]+$} [$multiplexer getName] {_hi_net}]]
if {$high eq "NULL"} {
  error "eco2: no high tie for [$multiplexer getName]"
}
take $multiplexer A0 $high
take $multiplexer A1 $path
take $multiplexer S $info_read_n
set bit16 [drive $multiplexer X eco2_info_bit16_x]
rewire $cell A $bit16

# Put the unused spares' gates back under dont_touch
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]] && [lsearch -index 1 $used $inst] < 0} {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Report the spares used and the edits
set report [open $::env(REPORTS)/eco_cells.txt w]
foreach item $used {
  lassign $item name inst distance
  lassign [$inst getLocation] x y
  puts $report [format "spare %s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $name \
    [to_microns $x] [to_microns $y] $distance]
}
foreach line $edits {
  puts $report $line
}
close $report
puts "eco2: [llength $used] spares used, [llength $edits] edits, [array size changed] nets changed"

# Hand the changed nets to the routing stage
set list [open $::env(RESULTS)/7_1_eco_edit.nets w]
puts $list [join [lsort [array names changed]] \n]
close $list

save_stage 7_1_eco_edit 1

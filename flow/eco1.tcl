# ECO 1: clipped-residual count

source flow/common.tcl
read_kit {slow fast}
read_db $::env(ECO_START)
read_constraints_after_tree constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Names in the database escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Record the start cells and where they stand
set start_list [open $::env(REPORTS)/eco1_start_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start_place($name) [list {*}[$inst getLocation] [$inst getOrient]]
  set start_status($name) [$inst getPlacementStatus]
  set start_master($name) [[$inst getMaster] getName]
  puts $start_list [list $name $start_master($name) {*}$start_place($name) $start_status($name)]
}
close $start_list
puts "eco1: [array size start_place] start cells recorded"

# Index the registers by name, less the suffix that synthesis adds
proc is_flop {master} {
  return [regexp {__s?df[a-z]*_[0-9]+$} [$master getName]]
}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    regexp {^[^$]*} [plain_name [$inst getName]] register_name
    set register($register_name) $inst
  }
}
proc register_pin {name pin} {
  global register
  if {![info exists register($name)]} {
    error "eco1: no register $name"
  }
  return [[$register($name) findITerm $pin] getNet]
}

# Edits, each noted for the report and the routing stage
set added {}
set edits {}
proc add_cell {name master why} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: could not add $name ($master)"
  }
  lappend added [list $inst $why]
  return $inst
}
proc new_net {name} {
  global block changed
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists"
  }
  set changed($name) 1
  return $net
}
proc join_pin {inst pin net} {
  global changed
  [$inst findITerm $pin] connect $net
  set changed([$net getName]) 1
}
proc rewire {inst pin net} {
  global changed edits
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set changed([$old getName]) 1
  set changed([$net getName]) 1
  lappend edits "rewired [$inst getName]/$pin [$old getName] [$net getName]"
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "eco1: [$inst getName] has no output"
}

# Cell with its inputs on some nets and its output on a new net
# The net takes a name of its own, since a net named like an instance has
# its parasitics' inside nodes read as that instance's pins.
proc gate {name master inputs why} {
  set inst [add_cell $name $master $why]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  set output [new_net ${name}_out]
  join_pin $inst [output_pin $inst] $output
  return $output
}

# OR of nets, each true or inverted, in one cell
proc or_gate {name literals why} {
  set true {}
  set inverted {}
  foreach literal $literals {
    lassign $literal net polarity
    if {$polarity} {
      lappend true $net
    } else {
      lappend inverted $net
    }
  }
  set forms {
    2,0 {or2 {A B} {}}       0,2 {nand2 {} {A B}}     1,1 {or2b {A} {B_N}}
    3,0 {or3 {A B C} {}}     0,3 {nand3 {} {A B C}}   2,1 {or3b {A B} {C_N}}   1,2 {nand3b {A_N} {B C}}
    4,0 {or4 {A B C D} {}}   0,4 {nand4 {} {A B C D}} 3,1 {or4b {A B C} {D_N}} 2,2 {or4bb {A B} {C_N D_N}}
    1,3 {nand4b {A_N} {B C D}}
  }
  set key [llength $true],[llength $inverted]
  if {![dict exists $forms $key]} {
    error "eco1: no single cell takes the OR of $key true and inverted nets"
  }
  lassign [dict get $forms $key] cell true_pins inverted_pins
  set inputs {}
  foreach pin $true_pins net $true {
    lappend inputs $pin $net
  }
  foreach pin $inverted_pins net $inverted {
    lappend inputs $pin $net
  }
  return [gate $name sky130_fd_sc_hd__${cell}_1 $inputs $why]
}

# New scan flop with its register's name, output net and clock
proc add_flop {name suffix master clock why} {
  global register
  set flop [add_cell [db_name $name]$suffix $master $why]
  join_pin $flop Q [new_net [db_name $name]]
  join_pin $flop CLK $clock
  set register($name) $flop
  return $flop
}

# Copy the cells of a cone that eco1_cone.py lists, with their inside nets
# new and their inputs on the registers and ports of the same names
proc build_cone {group cells} {
  global block
  set count 0
  foreach cell $cells {
    lassign $cell source master pins
    set inst [add_cell eco1_${group}_[incr count] $master "$group logic, $source of the synthesized netlist"]
    foreach {pin reference} $pins {
      join_pin $inst $pin [cone_net $group $reference]
    }
  }
  puts "eco1: $group logic copied, $count cells"
}
proc cone_net {group reference} {
  global block cone_nets
  lassign $reference kind name
  switch $kind {
    register {
      return [register_pin $name Q]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    cell {
      if {![info exists cone_nets($group,$name)]} {
        set cone_nets($group,$name) [new_net eco1_${group}_net_[expr {[array size cone_nets] + 1}]]
      }
      return $cone_nets($group,$name)
    }
  }
}

# Add the flops of the ECO, scan flops as the flow makes them
set error_clock [register_pin {u_residual.error_i[0]} CLK]
set crossing_clock [register_pin {u_residual.crossing_i[0]} CLK]
set status_clock [register_pin {u_regs_sync.miss_count[0]} CLK]
set status_reset [register_pin {u_regs_sync.miss_count[0]} RESET_B]
set error_clip [add_flop u_residual.error_clip {$_DFF_P_} sky130_fd_sc_hd__sdfxtp_1 $error_clock \
  "error_clip register"]
set crossing_clip [add_flop u_residual.crossing_clip {$_DFF_P_} sky130_fd_sc_hd__sdfxtp_1 $crossing_clock \
  "crossing_clip register"]
set new_flops [list $error_clip $crossing_clip]
for {set bit 0} {$bit < 7} {incr bit} {
  set flop [add_flop "u_regs_sync.clip_count\[$bit\]" {$_DFFE_PP0P_} sky130_fd_sc_hd__sdfrtp_1 $status_clock \
    "clip_count register"]
  join_pin $flop RESET_B $status_reset
  lappend new_flops $flop
}

# Find the clamp flags in the start netlist
# The netlist is written from the start database, so that the nets found
# are exactly those that this script edits.
set start_netlist $::env(RESULTS)/7_1_eco_start.v
write_verilog $start_netlist
set clamp_file $::env(RESULTS)/7_1_clamp_nets.tcl
file delete $clamp_file
if {[catch {exec python3 scripts/eco1_match.py $start_netlist $::env(LIB_SLOW) $clamp_file >@ stdout 2>@ stderr}]} {
  puts "eco1: no clamp flags in the start netlist, copying error_clip's logic"
  exec python3 scripts/eco1_cone.py $::env(NETLIST) $::env(LIB_SLOW) $::env(RESULTS)/7_1_clip_cone.tcl clip \
    u_residual.error_clip >@ stdout 2>@ stderr
  source $::env(RESULTS)/7_1_clip_cone.tcl
  build_cone clip $cone_clip(cells)
  join_pin $error_clip D [cone_net clip [lindex $cone_clip(roots) 0 1]]
} else {
  source $clamp_file
  set literals {}
  foreach lane {i q} {
    foreach literal $clamp_nets($lane) {
      lassign $literal name polarity
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "eco1: no net $name"
      }
      lappend literals [list $net $polarity]
    }
  }
  join_pin $error_clip D [or_gate eco1_clamp $literals "error_clip data, OR of the clamp flags of I and Q"]
}

# Load crossing_clip with the clamp of a cancelled residual
set crossing_data [gate eco1_crossing_clip sky130_fd_sc_hd__and3b_1 [list \
  A_N [register_pin u_residual.error_bypass Q] \
  B [register_pin u_residual.error_clip Q] \
  C [register_pin u_regs_sync.active_cancel_en Q]] \
  "crossing_clip data, error_clip and not error_bypass and cancel_en"]
join_pin $crossing_clip D $crossing_data

# Make clip and open the status clock gate with it
set clip [gate eco1_clip sky130_fd_sc_hd__and2_1 [list \
  A [register_pin u_residual.crossing_valid Q] B [register_pin u_residual.crossing_clip Q]] \
  "clip, crossing_valid and crossing_clip"]
set status_gate [$block findInst u_regs_sync.u_status_gate.u_cell]
set enable [gate eco1_status_enable sky130_fd_sc_hd__or2_1 [list \
  A [[$status_gate findITerm GATE] getNet] B $clip] "status clock gate enable, or clip"]
rewire $status_gate GATE $enable

# Copy the count logic from the synthesized netlist
set count_registers [lmap bit {0 1 2 3 4 5 6} {format "u_regs_sync.clip_count\[%d\]" $bit}]
exec python3 scripts/eco1_cone.py $::env(NETLIST) $::env(LIB_SLOW) $::env(RESULTS)/7_1_count_cone.tcl count \
  {*}$count_registers >@ stdout 2>@ stderr
source $::env(RESULTS)/7_1_count_cone.tcl
build_cone count $cone_count(cells)
foreach root $cone_count(roots) {
  lassign $root name reference
  join_pin $register($name) D [cone_net count $reference]
}

# Return clip_count in STATUS bits 7:1
# The old data of these bits is 0 whenever read_target[6] is set, so an OR
# of the count bit under read_target[6] leaves the other reads as they were.
set status_read [register_pin {u_regs_sync.read_target[6]} Q]
for {set bit 1} {$bit <= 7} {incr bit} {
  set result $register(u_regs_sync.read_result\[$bit\])
  set data [gate eco1_status_bit_$bit sky130_fd_sc_hd__a21o_1 [list \
    A1 $status_read A2 [register_pin "u_regs_sync.clip_count\[[expr {$bit - 1}]\]" Q] \
    B1 [[$result findITerm D] getNet]] "STATUS bit $bit, clip_count\[[expr {$bit - 1}]\]"]
  rewire $result D $data
}

# Decode an INFO read in the AHB slave: state IDLE, local_read, word 0
set info_word [gate eco1_info_word sky130_fd_sc_hd__nor4_1 [list \
  A [register_pin {u_ahb_slave.word[0]} Q] B [register_pin {u_ahb_slave.word[1]} Q] \
  C [register_pin {u_ahb_slave.word[2]} Q] D [register_pin {u_ahb_slave.word[3]} Q]] "INFO read, word 0"]
set info_state [gate eco1_info_state sky130_fd_sc_hd__nor3b_1 [list \
  A [register_pin {u_ahb_slave.state[0]} Q] B [register_pin {u_ahb_slave.state[1]} Q] \
  C_N [register_pin u_ahb_slave.local_read Q]] "INFO read, IDLE and local_read"]
set info_read [gate eco1_info_read sky130_fd_sc_hd__and3b_1 [list \
  A_N [register_pin {u_ahb_slave.state[2]} Q] B $info_word C $info_state] "INFO read"]

# Turn INFO bits 31:16 from 0xEC01 to 0xEC02 at the output buffers
# hrdata[16] is 1 and hrdata[17] is 0 whenever INFO is read, so an AND and
# an OR with the decode flip them there and nowhere else.
proc port_buffer {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco1: no buffer drives $port"
}
set buffer [port_buffer {hrdata[16]}]
rewire $buffer A [gate eco1_info_bit_16 sky130_fd_sc_hd__and2b_1 [list \
  A_N $info_read B [[$buffer findITerm A] getNet]] "INFO bit 16 cleared"]
set buffer [port_buffer {hrdata[17]}]
rewire $buffer A [gate eco1_info_bit_17 sky130_fd_sc_hd__or2_1 [list \
  A [[$buffer findITerm A] getNet] B $info_read] "INFO bit 17 set"]

# Free the sites of the fill and lock every start cell
# The placer keeps off sites under the routes, which put some cells of an
# earlier trial 150 to 300 um from their loads, so the new cells take free
# sites directly and the router makes way.
foreach item $added {
  set new([lindex $item 0]) 1
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
puts "eco1: $fillers fill cells removed"
foreach inst [$block getInsts] {
  if {![info exists new($inst)]} {
    $inst setPlacementStatus LOCKED
  }
}

# Middle of the nets that a cell connects to, each net at the middle of
# its placed pins, or "" if none is placed. A flop counts its clock net
# twice, so that it stands near the flops of its clock branch.
proc centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0
  set complete 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin in {SCE SCD RESET_B} || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    set count 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr count
      }
    }
    if {$count} {
      set share [expr {$pin eq "CLK" ? 2 : 1}]
      set sum_x [expr {$sum_x + $share * $net_x / $count}]
      set sum_y [expr {$sum_y + $share * $net_y / $count}]
      incr weight $share
    } else {
      set complete 0
    }
  }
  if {$weight == 0} {
    return ""
  }
  return [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $complete]
}

# Place a new cell at the free site nearest to a point
proc place_near {inst x y} {
  set left [expr {round($x - [[$inst getMaster] getWidth] / 2)}]
  set y [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
  if {![place_fixed_near $inst $left $y [to_dbu 100]] && ![place_fixed_near $inst $left $y [to_dbu 400]]} {
    error "eco1: no free site near [$inst getName]"
  }
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] placed_x placed_y
  puts [format "eco1: %s placed %.1f um from its target" [$inst getName] \
    [to_microns [expr {abs($placed_x - $left) + abs($placed_y - $y)}]]]
}

# Place the new cells in passes, flops first, each cell once every net
# that it connects to has a placed pin, or once any has if no cell is ready
mark_taken_sites
set waiting [lmap item $added {lindex $item 0}]
set partial 0
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set place [centre $inst]
    if {$place eq "" || (![lindex $place 2] && !$partial)} {
      lappend later $inst
    } else {
      place_near $inst {*}[lrange $place 0 1]
    }
  }
  if {[llength $later] == [llength $waiting]} {
    if {$partial} {
      error "eco1: [llength $waiting] new cells connect to no placed cell"
    }
    set partial 1
  } else {
    set partial 0
  }
  set waiting $later
}

# Port whose clock reaches a clock pin, through buffers and clock gates
proc clock_domain {iterm} {
  global domain_of
  set net [$iterm getNet]
  set start [$net getName]
  if {[info exists domain_of($start)]} {
    return $domain_of($start)
  }
  set found ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set found [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater [$driver getMaster]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set domain_of($start) $found
  return $found
}

# Scan data pin that a net reaches through buffers, inverters and delay
# cells, and through lockup latches where asked, or "" at the end of a chain
proc scan_load {net {through_latches 0}} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$pin eq "SCD"} {
          return $iterm
        }
        if {$pin eq "A" && [is_repeater $master]} {
          lappend next [[$inst findITerm [output_pin $inst]] getNet]
        } elseif {$through_latches && $pin eq "D" && [string match *dlx* [$master getName]]} {
          lappend next [[$inst findITerm Q] getNet]
        }
      }
    }
    set front [lmap net $next {expr {$net eq "NULL" ? [continue] : $net}}]
  }
  return ""
}

# Flops of each chain, in order from its scan input
proc chain_members {chain} {
  global block
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set load [scan_load $net 1]] ne ""} {
    set flop [$load getInst]
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $members
}
set chain_report [open $::env(REPORTS)/eco1_chains.txt w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set members [chain_members $chain]
  set length_before($chain) [llength $members]
  foreach flop $members {
    set chain_of($flop) $chain
  }
}

# Put each new flop into the chain of the nearest clk flop whose link to
# the next flop has no lockup latch and is no synchronizer's first stage,
# with the scan enable of that flop
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set candidates {}
  foreach inst [array names chain_of] {
    lassign [$inst getLocation] flop_x flop_y
    lappend candidates [list $inst [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    set previous [lindex $candidate 0]
    if {[info exists used($previous)] || [clock_domain [$previous findITerm CLK]] ne "clk"} {
      continue
    }
    set link [scan_load [[$previous findITerm Q] getNet]]
    if {$link eq ""} {
      continue
    }
    set following [$link getInst]
    if {[info exists new($following)] || [clock_domain [$following findITerm CLK]] ne "clk"
        || [[$following findITerm D] getNet] eq [[$previous findITerm Q] getNet]} {
      continue
    }
    set chosen $previous
    break
  }
  if {$chosen eq ""} {
    error "eco1: no chain link for [$flop getName]"
  }
  set used($chosen) 1
  join_pin $flop SCD [$link getNet]
  join_pin $flop SCE [[$chosen findITerm SCE] getNet]
  rewire $following SCD [[$flop findITerm Q] getNet]
  set chain $chain_of($chosen)
  incr inserted($chain)
  puts $chain_report "chain $chain: [$flop getName] between [$chosen getName] and [$following getName]"
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set length [llength [chain_members $chain]]
  if {![info exists inserted($chain)]} {
    set inserted($chain) 0
  }
  if {$length != $length_before($chain) + $inserted($chain)} {
    error "eco1: chain $chain has $length flops, expected [expr {$length_before($chain) + $inserted($chain)}]"
  }
  lappend lengths $length
  puts $chain_report "chain $chain: $length_before($chain) flops before, $length after"
}
set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
puts $chain_report [format "longest chain %.3f times the shortest" $spread]
close $chain_report
if {$spread > 1.1} {
  error "eco1: chains differ by more than 10% in length"
}
puts "eco1: chains of [join $lengths {, }] flops"

# Nets of the start cells' pins on changed nets, and the pins among them
# that a repair moved to another net
proc start_pin_nets {} {
  global block changed new
  set nets {}
  foreach name [array names changed] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![info exists new([$iterm getInst])]} {
        dict set nets $iterm $name
      }
    }
  }
  return $nets
}
proc note_rewired {before} {
  global edits changed
  dict for {iterm name} $before {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was left unconnected"
    }
    if {[$net getName] ne $name} {
      lappend edits "rewired [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name [$net getName]"
      set changed([$net getName]) 1
    }
  }
}

# Buffer and size the new nets that break a slew, load or fanout limit
# Every start cell and every net that the ECO left alone is held, so that
# the repair changes only new cells and the nets that the ECO touched.
foreach inst [$block getInsts] {
  if {![info exists new($inst)]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![info exists changed([$net getName])]} {
    $net setDoNotTouch 1
  }
}
set before [start_pin_nets]
estimate_parasitics -placement
repair_limits
note_rewired $before
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![info exists start_place([$inst getName])] && ![info exists new($inst)]} {
    set new($inst) 1
    lappend added [list $inst "buffer of the ECO's nets"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set changed([[$iterm getNet] getName]) 1
      }
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Place the new cells again, since the repair sized some and placed its
# buffers on no site
foreach item $added {
  [lindex $item 0] setPlacementStatus NONE
}
mark_taken_sites
foreach item $added {
  set inst [lindex $item 0]
  lassign [$inst getLocation] x y
  place_near $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Set the start cells back and check that none moved
set moved 0
set vanished 0
foreach name [array names start_place] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match *__fill_* $start_master($name)]} {
      puts "eco1: start cell $name is gone"
      incr vanished
    }
    continue
  }
  $inst setPlacementStatus $start_status($name)
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $start_place($name)} {
    puts "eco1: start cell $name moved"
    incr moved
  }
}
if {$moved || $vanished} {
  error "eco1: $moved start cells moved and $vanished are gone"
}
puts "eco1: no start cell moved"

# Report the added cells, the rewired pins and the removed cells
set lines {}
foreach item $added {
  lassign $item inst why
  lassign [$inst getLocation] x y
  lappend lines [format "added %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [to_microns $x] [to_microns $y] $why]
}
lappend lines {*}$edits "fill removed $fillers cells"
set report [open $::env(REPORTS)/eco_cells.txt w]
puts $report [join $lines \n]
close $report
puts "eco1: [llength $added] cells added, [llength $edits] pins rewired, no start cell removed"

# Keep the changed nets, the added cells and the report for the routing
# stage, which adds its own cells to the report
set changed_nets [lsort [array names changed]]
odb::dbStringProperty_create $block eco_changed_nets [join $changed_nets \n]
odb::dbStringProperty_create $block eco_added_cells [join [lmap item $added {[lindex $item 0] getName}] \n]
odb::dbStringProperty_create $block eco_report [join $lines \n]
puts "eco1: [llength $changed_nets] nets to route"

save_stage 7_1_eco_edit

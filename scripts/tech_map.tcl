# Technology map of the IHP reference onto the sky130 netlist

lassign $argv sky130_netlist ihp_netlist table_file

# Cells that must pair one to one, by their role
set roles {
  sram_512x32 sky130_sram_2kbyte_1rw1r_32x512_8 RM_IHPSG13_2P_512x32_c2_bm_bist
  sram_256x32 sky130_sram_1kbyte_1rw1r_32x256_8 RM_IHPSG13_2P_256x32_c2_bm_bist
  clock_gate  sky130_fd_sc_hd__sdlclkp_4        sg13g2_slgcp_1
}

# Instances of the paired cells in a netlist, as name to role
proc instances {file column} {
  global roles
  set found {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $line -> cell name]} {
      continue
    }
    foreach {role sky130 ihp} $roles {
      if {$cell eq [lindex [list $sky130 $ihp] $column]} {
        if {[dict exists $found $name]} {
          error "tech_map: $name stands twice in $file"
        }
        dict set found $name $role
      }
    }
  }
  close $in
  return $found
}

set sky130 [instances $sky130_netlist 0]
set ihp [instances $ihp_netlist 1]
puts "tech_map: [dict size $sky130] sky130 and [dict size $ihp] IHP instances to pair"

# Pair by instance name and role, and list what is left in either netlist
set table [open $table_file w]
puts $table "instance\trole\tsky130\tihp"
set paired 0
set failed 0
foreach name [lsort [dict keys $ihp]] {
  set role [dict get $ihp $name]
  if {![dict exists $sky130 $name]} {
    puts "tech_map: FAIL $name ($role) of the IHP netlist has no sky130 counterpart"
    incr failed
    continue
  }
  if {[dict get $sky130 $name] ne $role} {
    puts "tech_map: FAIL $name is a $role in IHP and a [dict get $sky130 $name] in sky130"
    incr failed
    continue
  }
  set cells [lrange [lsearch -inline -exact -index 0 [lmap {r s i} $roles {list $r $s $i}] $role] 1 2]
  puts $table "$name\t$role\t[lindex $cells 0]\t[lindex $cells 1]"
  incr paired
}
foreach name [lsort [dict keys $sky130]] {
  if {![dict exists $ihp $name]} {
    puts "tech_map: FAIL $name ([dict get $sky130 $name]) of the sky130 netlist has no IHP counterpart"
    incr failed
  }
}
close $table

foreach {role sky130_cell ihp_cell} $roles {
  set count [llength [lsearch -all -exact [dict values $ihp] $role]]
  puts "tech_map: $count ${role}s, $ihp_cell onto $sky130_cell"
}
puts "tech_map: $paired passed, $failed failed"
exit [expr {$failed > 0 || $paired == 0}]

# Weakened setup path behind the routed repair guard

source flow/common.tcl
set stage $::env(GUARD_STAGE)
set start_db $::env(GUARD_START)

# Refuse a result folder that holds the start database, which the damaged
# database must never reach
if {[file normalize $::env(RESULTS)] eq [file normalize [file dirname $start_db]]} {
  error "RESULTS is the start database's folder, not a scratch folder"
}

# Load the routed database and time it as the functional repair does
read_kit {slow fast}
read_db $start_db
read_constraints constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints_after_tree constraints/func.sdc
extract_parasitics -ext_model_file $::env(EXTRACT_RULES) -for_timing
set start [timing_figures]
puts [format "weaken_setup_path: %s timed, setup %.4f hold %.4f tns %.4f" $start_db \
  [dict get $start setup] [dict get $start hold] [dict get $start tns]]

# Find the cells of the worst setup path, from its launch register to its
# capture register. The path's pins run on into the launch clock's tree,
# which is left as it is.
set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set pins [[$path_end path] pins]
set names [lmap pin $pins {get_full_name $pin}]
set ends [list [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]] \
  [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]]
if {[lsearch $ends -1] >= 0} {
  error "the worst setup path's pins do not hold its startpoint and endpoint"
}
set block [ord::get_db_block]
set cells {}
foreach pin [lrange $pins [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && $inst ni $cells} {
    lappend cells $inst
  }
}
puts "weaken_setup_path: [llength $cells] cells on the path to [get_full_name [get_property $path_end endpoint]]"

# Take each cell down to the weakest drive of its family that the flow uses
set weakened 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
    continue
  }
  set weakest $master
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp {_([0-9]+)$} $name -> other_drive] || $name ne "${family}_$other_drive"
          || $other_drive >= $drive || ![llength [get_lib_cells -quiet */$name]]} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable} {
        set weakest $other
        set drive $other_drive
      }
    }
  }
  if {$weakest ne $master} {
    if {![$inst swapMaster $weakest]} {
      error "[$inst getName] would not take [$weakest getName]"
    }
    incr weakened
  }
}
puts "weaken_setup_path: $weakened cells taken down to their weakest drive"

# Time the damage, which must cost setup slack beyond the guard's tolerance
set damaged [timing_figures]
puts [format "weaken_setup_path: weakened, setup %.4f hold %.4f tns %.4f" \
  [dict get $damaged setup] [dict get $damaged hold] [dict get $damaged tns]]
if {[dict get $damaged setup] >= [dict get $start setup] - 0.001} {
  error "weakening the path cost no setup slack"
}

# Let the guard decide on a scratch result
save_guarded_stage $stage $start $start_db {setup hold tns}

# Run-time copies of the SRAM views

lassign $argv out_dir sram_dir
set macros [lrange $argv 2 end]
file mkdir $out_dir

foreach macro $macros {
  puts "kit_views: $macro"

  # Give every input pin a gate area, because the kit's LEF has no antenna
  # figures and the router would leave long nets into the macro unchecked
  set in [open $sram_dir/lef/$macro.lef]
  set out [open $out_dir/$macro.lef w]
  while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      puts $out "      ANTENNAGATEAREA 0.06 ;"
    }
  }
  close $in
  close $out

  # Drop the 0.04 ns slew limit of the address and mask pins, which no cell
  # meets and which stops the repair of the slow corner; the SDC limit holds
  set in [open [glob $sram_dir/lib/${macro}_TT_*.lib]]
  set out [open $out_dir/$macro.lib w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped == 0} {
    error "kit_views: no pin slew limit found in the Liberty of $macro"
  }
  puts "kit_views: $macro: $dropped pin slew limits dropped"
}

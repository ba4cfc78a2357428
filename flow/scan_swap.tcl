# Scan flops

source flow/common.tcl
load_stage 2_2_pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin, keeping its name and nets, and tie its
# scan enable to the port; the scan data pins are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    continue
  }
  set twin [$db findMaster [regsub {__(df[a-z]+_[0-9]+)$} [$master getName] {__s\1}]]
  if {$twin eq "NULL"} {
    error "scan_swap: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"
global_connect

save_stage 2_3_scan

# Power grid

source flow/common.tcl
load_stage 2_1_floorplan
set power $::env(POWER_NET)
set ground $::env(GROUND_NET)

# Join every supply pin to its net
add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $power -pin_pattern "^${power}\$"
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern "^${ground}\$"
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# Rails on met1, stripes on met4 and straps on met5, fed at the block's met5 pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRIPE_WIDTH) \
  -pitch $::env(STRIPE_PITCH) -offset [expr {$::env(STRIPE_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps over each SRAM to its met4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $::env(MACROS) -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power
check_power_grid -net $ground

save_stage 2_2_pdn

# Synthesis of the block

# Read the slow corner first, since it sets the units, then the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Keep to cells that have a scan twin and a layout the flow can use
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# Keep every register under its own name and polarity, because the
# sign-off check of the netlist against the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the defines of a derivative such as its history
# depth
set defines [concat {*}[lmap define $::env(RTL_DEFINES) {list -define $define}]]
read_rtl -top $::env(DESIGN_TOP) {*}$defines $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and write
synthesize -stages $::env(STAGES_DIR)
report_results
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_design_area > $::env(REPORTS)/synth_area.txt
report_checks -path_count 10 > $::env(REPORTS)/synth_paths.txt
write_netlist $::env(NETLIST)

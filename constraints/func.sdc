# Functional mode constraints

# Core clock, nine clocks per sample. The one layout is signed off at two
# speed grades, so the period is the constraints' only input: CORE_PERIOD,
# 12.152 ns for 8 MHz channels (82.29 MHz) and 9.722 ns for 10 MHz channels
# (102.857 MHz), each the sample rate's elementary period times nine. The
# constraints stop where it is missing or is neither of the two.
if {![info exists ::env(CORE_PERIOD)]} {
  error "func.sdc: CORE_PERIOD is not set; give 12.152 or 9.722"
}
set core_period $::env(CORE_PERIOD)
if {$core_period ne "12.152" && $core_period ne "9.722"} {
  error "func.sdc: CORE_PERIOD is '$core_period', not 12.152 or 9.722"
}
# The reset and crossing bounds follow the faster grade's period at both
# grades, so that one layout meets them at either clock
set bound_period 9.722
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test pins
# Hold test_mode and scan_en low, since the functional mode never shifts.
# The scan paths are timed and repaired in the shift mode's constraints.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Kit cells, those of IHP SG13G2 for the reference synthesis. The IHP SRAMs
# have slow views of their own, so only the sky130 SRAMs take a derate.
if {[info exists ::env(REFERENCE_KIT)]} {
  set port_driver sg13g2_buf_4
  set sram_cells {}
} else {
  set port_driver sky130_fd_sc_hd__buf_4
  set sram_cells [get_lib_cells */sky130_sram_*]
}

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their arcs and checks are derated
# to the corners, as derived in the specification, section Timing (SRAM
# derate).
if {[llength $sram_cells]} {
  # Clock-to-read-data arcs, late: the slow corner. The cells are 1.82 times
  # slower at ss_100C_1v60 than at tt_025C_1v80, and IHP's SRAMs slow down 1.17
  # to 1.20 times more than IHP's cells, which puts these macros at about 2.2.
  set_timing_derate -cell_delay -late 2.2 $sram_cells
  # Clock-to-read-data arcs, early: the fast corner, for hold on the read
  # paths. The cells take 0.64 of their typical delay at ff_n40C_1v95, and
  # IHP's SRAMs speed up a further 0.87 to 0.89 times, which gives 0.56.
  set_timing_derate -cell_delay -early 0.55 $sram_cells
  # Setup times, late: the slow corner. The cells' setup times grow 2.10 times
  # at ss_100C_1v60 and the IHP SRAMs' positive ones 1.25 to 1.57 times, so the
  # delay arcs' 2.2 bounds them both.
  set_timing_derate -cell_check -late 2.2 $sram_cells
  # Hold times, early: the fast corner. These macros' hold times are negative
  # (-0.056 ns), so a smaller factor is the harder check; the cells' hold times
  # shrink to 0.57 (lowest tenth) to 0.65 (median) at ff_n40C_1v95, IHP's SRAMs'
  # to 0.59 to 0.77, and 0.55 lies below both.
  set_timing_derate -cell_check -early 0.55 $sram_cells
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Received and transmitted samples
set_input_delay {*}$core_edge -min 0.0 [get_ports {rx_i* rx_q* rx_valid}]
set_input_delay {*}$core_edge -max 4.3 [get_ports {rx_i* rx_q* rx_valid}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {tx_i* tx_q* tx_valid}]
set_input_delay {*}$core_edge -max 5.5 [get_ports {tx_i* tx_q* tx_valid}]

# Residual
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_i* res_q* res_valid}]
set_output_delay {*}$core_edge -max 4.9 [get_ports {res_i* res_q* res_valid}]

# Pilot link
set pilot_inputs [get_ports {pil_valid pil_i* pil_q* pil_carrier* pil_p2 pil_ref pil_last pil_symbol_start}]
set_input_delay {*}$core_edge -min 0.0 $pilot_inputs
set_input_delay {*}$core_edge -max 6.6 $pilot_inputs
set_output_delay {*}$core_edge -min 0.0 [get_ports pil_ready]
set_output_delay {*}$core_edge -max 6.6 [get_ports pil_ready]

# AHB-Lite slave, with hresetn released on an hclk edge
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_edge -min 0.0 $bus_inputs
set_input_delay {*}$fabric_edge -max 10.0 $bus_inputs
set_output_delay {*}$fabric_edge -min 0.0 $bus_outputs
set_output_delay {*}$fabric_edge -max 10.0 $bus_outputs

# Scan ports, with the share of the period that the shift mode gives them.
# The stitch puts the hclk flops at the head of chain 0 and every clk flop
# after them, so scan_in[0] reaches an hclk flop first and is timed against
# hclk; against clk it would be a crossing under the bound below, which
# counts the port's budget from the core clock's mean arrival.
set scan_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_input_delay {*}$core_edge -max 4.9 $scan_inputs
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_edge -max 4.9 [get_ports {scan_in[0]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -max 4.9 [get_ports scan_out*]

# Core reset
# rst_n is asynchronous and reaches only reset synchronizers here, so it gets
# a bound of one core period of the faster grade in place of a clocked budget
set_max_delay $bound_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check applies to an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# hresetn reaches clk flops only through the reset synchronizer of the
# handshake, so its bound into clk is one hclk period from the port's own
# budget, not a core period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Crossings between clk and hclk
# Every crossing goes through a synchronizer or is held by a handshake, so
# each direction is bounded to one core period of the faster grade to keep
# the held data ahead of the synchronized request
set_max_delay $bound_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $bound_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks have no phase relation, so no hold check applies across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

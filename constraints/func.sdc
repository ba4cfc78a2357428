# Functional mode constraints

# Core clock, nine clocks per sample
create_clock -name clk -period 12.152 [get_ports clk]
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

# Kit cells, those of IHP SG13G2 for the reference synthesis
set port_driver sky130_fd_sc_hd__buf_4
set sram_cells */sky130_sram_*
if {[info exists ::env(REFERENCE_KIT)]} {
  set port_driver sg13g2_buf_4
  set sram_cells */RM_IHPSG13_*
}

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10%, because their timing exists at the typical corner only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells $sram_cells]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells $sram_cells]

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

# Scan ports, with the share of the period that the shift mode gives them
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_input_delay {*}$core_edge -max 4.9 $scan_inputs
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -max 4.9 [get_ports scan_out*]

# Core reset
# rst_n is asynchronous and reaches only reset synchronizers here, so it gets
# a bound of one core period in place of a clocked budget
set_max_delay 12.152 -ignore_clock_latency -from [get_ports rst_n]
# No hold check applies to an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# hresetn reaches clk flops only through the reset synchronizer of the
# handshake, so its bound into clk is one hclk period from the port's own
# budget, not a core period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Crossings between clk and hclk
# Every crossing goes through a synchronizer or is held by a handshake, so
# each direction is bounded to one core period to keep the held data ahead
# of the synchronized request
set_max_delay 12.152 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 12.152 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks have no phase relation, so no hold check applies across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

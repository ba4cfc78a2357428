# Scan shift mode constraints

# Both clock ports are driven in phase by the tester
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test pins and resets
# Shift with every clock gate open and both resets held inactive
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_ports {rst_n hresetn}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10%, because their timing exists at the typical corner only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Every port on the clock of its domain
set core_inputs [get_ports {rx_* tx_* rst_n test_mode scan_en pil_valid pil_i* pil_q* pil_carrier* pil_p2 pil_ref pil_last pil_symbol_start scan_in*}]
set core_outputs [get_ports {res_* pil_ready scan_out*}]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_input_delay {*}$fabric_edge -min 0.0 $bus_inputs
set_input_delay {*}$fabric_edge -max 20.0 $bus_inputs
set_output_delay {*}$fabric_edge -min 0.0 $bus_outputs
set_output_delay {*}$fabric_edge -max 20.0 $bus_outputs

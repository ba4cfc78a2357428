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
# The SRAMs have a typical view only, so their arcs and checks are derated
# to the corners, as derived in the specification, section Timing (SRAM
# derate).
# Clock-to-read-data arcs, late: the slow corner. The cells are 1.82 times
# slower at ss_100C_1v60 than at tt_025C_1v80, and IHP's SRAMs slow down 1.17
# to 1.20 times more than IHP's cells, which puts these macros at about 2.2.
set_timing_derate -cell_delay -late 2.2 [get_lib_cells */sky130_sram_*]
# Clock-to-read-data arcs, early: the fast corner, for hold on the read
# paths. The cells take 0.64 of their typical delay at ff_n40C_1v95, and
# IHP's SRAMs speed up a further 0.87 to 0.89 times, which gives 0.56.
set_timing_derate -cell_delay -early 0.55 [get_lib_cells */sky130_sram_*]
# Setup times, late: the slow corner. The cells' setup times grow 2.10 times
# at ss_100C_1v60 and the IHP SRAMs' positive ones 1.25 to 1.57 times, so the
# delay arcs' 2.2 bounds them both.
set_timing_derate -cell_check -late 2.2 [get_lib_cells */sky130_sram_*]
# Hold times, early: the fast corner. These macros' hold times are negative
# (-0.056 ns), so a smaller factor is the harder check; the cells' hold times
# shrink to 0.57 (lowest tenth) to 0.65 (median) at ff_n40C_1v95, IHP's SRAMs'
# to 0.59 to 0.77, and 0.55 lies below both.
set_timing_derate -cell_check -early 0.55 [get_lib_cells */sky130_sram_*]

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

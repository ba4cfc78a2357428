# Short-history derivative floorplan targets

# Outline
set target_die {1913.55 1275.70}
set die_tolerance 0.005
set target_aspect 1.5
set aspect_tolerance 0.001
set target_margin 20.0

# PLL keep-out
set keepout_size 300.0
set keepout_corner southeast
set keepout_layers {met1 met2 met3}

# Starting utilization of the RTL freeze
set target_utilization 45.0
set utilization_tolerance 1.0

# Macros
set macro_orientations {
  history  {R180}
  spectrum {R0 MX}
  work     {MY MY}
}
set macro_channel 25.0
set east_rows 25.0
set pin_row_distance 50.0
set address_driver_distance 50.0
set capture_distance 100.0

# Ports
set port_edges {
  {rx_* tx_*} west
  res_* east
  pil_* north
  {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp} north
  {clk rst_n test_mode scan_en scan_in* scan_out*} south
}
set clock_edge south
set clock_keepout_distance 50.0

# Routing layers
set routing_layers {met1 met4}

# Scan chains
set chain_count 8
set chain_balance 0.10

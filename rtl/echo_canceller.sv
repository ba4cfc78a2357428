// Echo canceller top level

module echo_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Received samples
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,

  // Transmitted samples
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic        tx_valid,

  // Residual
  output logic [11:0] res_i,
  output logic [11:0] res_q,
  output logic        res_valid,

  // Pilot link
  input  logic        pil_valid,
  output logic        pil_ready,
  input  logic [11:0] pil_i,
  input  logic [11:0] pil_q,
  input  logic [14:0] pil_carrier,
  input  logic        pil_p2,
  input  logic        pil_ref,
  input  logic        pil_last,
  input  logic        pil_symbol_start,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule

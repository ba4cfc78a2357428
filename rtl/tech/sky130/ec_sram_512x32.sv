// 512x32 two-port SRAM, sky130

module ec_sram_512x32 #(
  parameter bit USE_READ_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read/write port
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  // Read-only port
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;
  logic        a_capture_clk;
  logic        b_capture_clk;
  logic        a_clk;
  logic        b_clk;
  logic        b_csb;
  logic [8:0]  b_macro_addr;

  // Clock each used macro port through a gate of its own, enabled by the
  // port's own enable, so that the macro sees a clock edge only in the
  // clocks in which the port is selected. Its inputs are sampled at that
  // edge as before, and the capture registers load in the clock after a
  // read, so they take the same word. Every gate opens in shift.
  ec_clock_gate u_clk0_gate (
    .clk     (clk),
    .enable  (a_en),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  // Tie off the read-only port when unused
  if (USE_READ_PORT) begin : g_read_port
    ec_clock_gate u_clk1_gate (
      .clk     (clk),
      .enable  (b_en),
      .scan_en (scan_en),
      .gclk    (b_clk)
    );
    assign b_csb = ~b_en;
    assign b_macro_addr = b_addr;
  end else begin : g_no_read_port
    assign b_clk = 1'b0;
    assign b_csb = 1'b1;
    assign b_macro_addr = '0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (a_clk),
    .csb0   (~a_en),
    .web0   (~a_we),
    .wmask0 (4'hf),
    .addr0  (a_addr),
    .din0   (a_wdata),
    .dout0  (a_dout),
    .clk1   (b_clk),
    .csb1   (b_csb),
    .addr1  (b_macro_addr),
    .dout1  (b_dout)
  );

  // Track reads for the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      a_read_q <= a_en & ~a_we;
      b_read_q <= b_en & USE_READ_PORT;
    end
  end

  // Capture read data in the clock after a read only, since the macro
  // drives its outputs unknown between reads
  // The gates also open while rst_n is asserted, so that no register
  // behind them is left unclocked in reset.
  ec_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (a_read_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (a_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_rdata <= a_dout;
  end

  if (USE_READ_PORT) begin : g_b_capture
    ec_clock_gate u_b_gate (
      .clk     (clk),
      .enable  (b_read_q | ~rst_n),
      .scan_en (scan_en),
      .gclk    (b_capture_clk)
    );

    always_ff @(posedge b_capture_clk) begin
      b_rdata <= b_dout;
    end
  end else begin : g_b_tied
    assign b_capture_clk = 1'b0;
    assign b_rdata = '0;
  end

endmodule

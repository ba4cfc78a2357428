// 256x32 two-port SRAM, IHP SG13G2

module ec_sram_256x32 #(
  parameter bit USE_READ_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read/write port
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  // Read-only port
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;
  logic        a_capture_clk;
  logic        b_capture_clk;
  logic        b_clk;
  logic        b_men;
  logic [7:0]  b_macro_addr;

  // Tie off the read-only port when unused
  if (USE_READ_PORT) begin : g_read_port
    assign b_clk = clk;
    assign b_men = b_en;
    assign b_macro_addr = b_addr;
  end else begin : g_no_read_port
    assign b_clk = 1'b0;
    assign b_men = 1'b0;
    assign b_macro_addr = '0;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_men),
    .B_ADDR      (b_macro_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'h0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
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

  // Capture read data in the clock after a read only, as in the sky130 build
  ec_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (a_read_q),
    .scan_en (scan_en),
    .gclk    (a_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_rdata <= a_dout;
  end

  if (USE_READ_PORT) begin : g_b_capture
    ec_clock_gate u_b_gate (
      .clk     (clk),
      .enable  (b_read_q),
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

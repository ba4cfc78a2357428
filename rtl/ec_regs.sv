// Register file

module ec_regs
  import ec_pkg::*;
#(
  parameter int HISTORY_DEPTH = 1024
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // Slave side
  input  logic        bus_write,
  input  logic [3:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        commit_busy,

  // Transfer to the clk domain
  input  logic        sync_busy,
  input  logic        clk_reset,
  output logic        commit,
  output ec_config_t  committed
);

  localparam logic [3:0] ADDR_INFO = 4'd0;
  localparam logic [3:0] ADDR_CTRL = 4'd1;
  localparam logic [3:0] ADDR_LOOP_DELAY = 4'd2;
  localparam logic [3:0] ADDR_TX_DELAY = 4'd3;
  localparam logic [3:0] ADDR_WINDOW = 4'd4;
  localparam logic [3:0] ADDR_STEP = 4'd5;
  localparam logic [3:0] ADDR_OFDM = 4'd6;
  localparam logic [3:0] ADDR_GAIN = 4'd7;
  localparam logic [3:0] ADDR_COMMIT = 4'd8;

  localparam ec_config_t RESET_CONFIG = '{window: 7'(TAPS), default: '0};

  // History depth as read from INFO, 1,024 samples shifted right by this
  localparam logic [3:0] HISTORY_CODE = 4'($clog2(1024) - $clog2(HISTORY_DEPTH));

  logic [2:0]  ctrl;
  logic [9:0]  loop_delay;
  logic [10:0] tx_delay;
  logic [6:0]  window;
  logic [7:0]  step;
  logic [19:0] ofdm;
  logic [31:0] gain;
  ec_config_t  written;

  // Gate each register on its own write
  logic [7:1] write_enable;
  logic [7:1] write_clock;

  for (genvar index = 1; index <= 7; index++) begin : g_write
    assign write_enable[index] = bus_write && (bus_addr == 4'(index));

    ec_clock_gate u_gate (
      .clk     (hclk),
      .enable  (write_enable[index] | ~hresetn),
      .scan_en (scan_en),
      .gclk    (write_clock[index])
    );
  end

  always_ff @(posedge write_clock[ADDR_CTRL] or negedge hresetn) begin
    if (!hresetn) begin
      ctrl <= '0;
    end else begin
      ctrl <= bus_wdata[2:0];
    end
  end

  always_ff @(posedge write_clock[ADDR_LOOP_DELAY] or negedge hresetn) begin
    if (!hresetn) begin
      loop_delay <= '0;
    end else begin
      loop_delay <= bus_wdata[9:0];
    end
  end

  always_ff @(posedge write_clock[ADDR_TX_DELAY] or negedge hresetn) begin
    if (!hresetn) begin
      tx_delay <= '0;
    end else begin
      tx_delay <= bus_wdata[10:0];
    end
  end

  always_ff @(posedge write_clock[ADDR_WINDOW] or negedge hresetn) begin
    if (!hresetn) begin
      window <= 7'(TAPS);
    end else begin
      window <= bus_wdata[6:0];
    end
  end

  always_ff @(posedge write_clock[ADDR_STEP] or negedge hresetn) begin
    if (!hresetn) begin
      step <= '0;
    end else begin
      step <= {bus_wdata[11:8], bus_wdata[3:0]};
    end
  end

  always_ff @(posedge write_clock[ADDR_OFDM] or negedge hresetn) begin
    if (!hresetn) begin
      ofdm <= '0;
    end else begin
      ofdm <= {bus_wdata[30:16], bus_wdata[5:4], bus_wdata[2:0]};
    end
  end

  always_ff @(posedge write_clock[ADDR_GAIN] or negedge hresetn) begin
    if (!hresetn) begin
      gain <= '0;
    end else begin
      gain <= bus_wdata;
    end
  end

  // Assemble the written set
  always_comb begin
    written = RESET_CONFIG;
    written.cancel_en = ctrl[0];
    written.update_en = ctrl[1];
    written.miso = ctrl[2];
    written.loop_delay = loop_delay;
    written.tx_delay = tx_delay;
    written.window = window;
    written.step = step[3:0];
    written.average = step[7:4];
    written.fft_log = ofdm[2:0];
    written.dx_shift = ofdm[4:3];
    written.center = ofdm[19:5];
    written.gain_scattered = gain[15:0];
    written.gain_p2 = gain[31:16];
  end

  // Take the snapshot on a commit
  logic commit_clock;

  assign commit = bus_write && bus_addr == ADDR_COMMIT && bus_wdata[0];
  assign commit_busy = sync_busy || commit;

  ec_clock_gate u_commit_gate (
    .clk     (hclk),
    .enable  (commit | ~hresetn),
    .scan_en (scan_en),
    .gclk    (commit_clock)
  );

  always_ff @(posedge commit_clock or negedge hresetn) begin
    if (!hresetn) begin
      committed <= RESET_CONFIG;
    end else begin
      committed <= written;
    end
  end

  // Read back
  always_comb begin
    bus_rdata = '0;
    case (bus_addr)
      ADDR_INFO:       bus_rdata = {8'hEC, HISTORY_CODE, 4'h4, 8'(LANES), 8'(TAPS)};
      ADDR_CTRL:       bus_rdata[2:0] = ctrl;
      ADDR_LOOP_DELAY: bus_rdata[9:0] = loop_delay;
      ADDR_TX_DELAY:   bus_rdata[10:0] = tx_delay;
      ADDR_WINDOW:     bus_rdata[6:0] = window;
      ADDR_STEP:       bus_rdata = {20'd0, step[7:4], 4'd0, step[3:0]};
      ADDR_OFDM:       bus_rdata = {1'b0, ofdm[19:5], 10'd0, ofdm[4:3], 1'b0, ofdm[2:0]};
      ADDR_GAIN:       bus_rdata = gain;
      ADDR_COMMIT:     bus_rdata[1:0] = {clk_reset, sync_busy};
      default:         bus_rdata = '0;
    endcase
  end

endmodule

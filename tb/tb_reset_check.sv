// Reset check testbench

`timescale 1ns/1ps

`ifndef EC_HISTORY_DEPTH
`define EC_HISTORY_DEPTH 1024
`endif

module tb_reset_check;

  localparam real CLK_HALF = 6.076;
  localparam real HCLK_HALF = 10.0;
  localparam real HCLK_OFFSET = 3.3;
  localparam real DRIVE_DELAY = 2.0;
  localparam int RESET_NS = 40;
  localparam int SAMPLE_SPACING = 9;
  localparam int BUS_TIMEOUT = 200;
  localparam int SHOWN = 5;

  // INFO's upper half, with the history depth as a shift of 1,024 in bits 23:20
  localparam int HISTORY_DEPTH = `EC_HISTORY_DEPTH;
  localparam logic [15:0] INFO_UPPER = {8'hEC, 4'($clog2(1024 / HISTORY_DEPTH)), 4'h4};

  localparam logic [11:0] ADDR_INFO = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LOOP_DELAY = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_TAP = 12'h200;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_valid = 1'b0;
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire  [11:0] res_i;
  wire  [11:0] res_q;
  wire         res_valid;
  wire         pil_ready;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;

  // The only slave on its bus, so it sees its own ready
  assign hready = hreadyout;

  // Functional mode with the pilot link idle
  echo_canceller dut (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .rx_i             (rx_i),
    .rx_q             (rx_q),
    .rx_valid         (rx_valid),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .tx_valid         (tx_valid),
    .res_i            (res_i),
    .res_q            (res_q),
    .res_valid        (res_valid),
    .pil_valid        (1'b0),
    .pil_ready        (pil_ready),
    .pil_i            (12'd0),
    .pil_q            (12'd0),
    .pil_carrier      (15'd0),
    .pil_p2           (1'b0),
    .pil_ref          (1'b0),
    .pil_last         (1'b0),
    .pil_symbol_start (1'b0),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (3'd2),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp)
  );

  // Clocks at their functional periods, with no phase relation
  initial forever #(CLK_HALF) clk = ~clk;
  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Checked outputs and their counts. The control outputs are sampled
  // without a qualifier, so they must be known on every clock. The residual
  // counts only with res_valid and hrdata only in the last cycle of an OKAY
  // read. scan_out is left out, because in functional mode it shows the
  // last flop of a chain, and that flop need not be reset.
  typedef enum int {RES_VALID, PIL_READY, HREADYOUT, HRESP, RES_DATA, HRDATA, SIGNALS} signal_t;
  string names [SIGNALS] = '{"res_valid", "pil_ready", "hreadyout", "hresp", "res_i/res_q", "hrdata"};
  int checks [SIGNALS];
  int unknown [SIGNALS];
  int held [SIGNALS];
  int errors = 0;
  bit in_reset = 1;
  int clock_count = 0;
  int hclk_count = 0;

  function automatic void check(signal_t signal, logic [31:0] value, bit known);
    if (in_reset) begin
      if (!known)
        held[signal]++;
      return;
    end
    checks[signal]++;
    if (!known) begin
      unknown[signal]++;
      errors++;
      if (unknown[signal] <= SHOWN)
        $display("reset-4state: %s is %0b at %0t, clk %0d and hclk %0d after release",
                 names[signal], value, $realtime, clock_count, hclk_count);
    end
  endfunction

  // Sample in the middle of each cycle, where the outputs have settled
  int ready_clock = -1;
  always @(negedge clk) begin
    if (!in_reset)
      clock_count++;
    if (!in_reset && ready_clock < 0 && pil_ready === 1'b1)
      ready_clock = clock_count;
    check(RES_VALID, res_valid, !$isunknown(res_valid));
    check(PIL_READY, pil_ready, !$isunknown(pil_ready));
    if (res_valid === 1'b1)
      check(RES_DATA, {res_i, res_q}, !$isunknown({res_i, res_q}));
  end
  always @(negedge hclk) begin
    if (!in_reset)
      hclk_count++;
    check(HREADYOUT, hreadyout, !$isunknown(hreadyout));
    check(HRESP, hresp, !$isunknown(hresp));
  end

  // Sample strobes on both ports, one clock in nine, with known samples
  bit samples_on = 0;
  int sample_count = 0;
  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      rx_valid = samples_on && sample_count % SAMPLE_SPACING == 0;
      tx_valid = samples_on && sample_count % SAMPLE_SPACING == 4;
      if (rx_valid) begin
        rx_i = 12'(sample_count * 37);
        rx_q = 12'(-sample_count * 11);
      end
      if (tx_valid) begin
        tx_i = 12'(sample_count * 5);
        tx_q = 12'(sample_count * 13);
      end
      sample_count++;
    end
  end

  // One AHB-Lite transfer, with its data phase ended by hreadyout
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                          output logic [31:0] data_out, output logic error);
    int waited = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(negedge hclk); while (hready !== 1'b1 && ++waited < BUS_TIMEOUT);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data_in : '0;
    do @(negedge hclk); while (hready !== 1'b1 && ++waited < BUS_TIMEOUT);
    data_out = hrdata;
    error = hresp;
    if (waited >= BUS_TIMEOUT) begin
      errors++;
      $display("reset-4state: transfer at 0x%03h stuck for %0d hclk cycles", address, waited);
    end
    if (!write && error === 1'b0)
      check(HRDATA, data_out, !$isunknown(data_out));
    $display("reset-4state: %s 0x%03h %s 0x%08h at %0t", write ? "write" : "read", address,
             error === 1'b0 ? "OKAY" : error === 1'b1 ? "ERROR" : "unknown response", write ? data_in : data_out,
             $realtime);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = '0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(0, address, '0, data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    transfer(1, address, data, ignored, error);
  endtask

  task automatic run();
    int clocks = 1000;
    logic [31:0] data;
    logic error;
    realtime bus_release;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("clocks=%d", clocks));
    $display("reset-4state: resets asserted from time 0, checks for %0d clk cycles after release", clocks);

    // Release hresetn just after an hclk edge and rst_n just after a clk
    // edge, each after at least the shortest reset
    #(RESET_NS);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    bus_release = $realtime;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    in_reset = 0;
    samples_on = 1;
    $display("reset-4state: hresetn released at %0t, rst_n at %0t", bus_release, $realtime);

    // Bus reads from both domains, and a committed set
    fork
      begin
        read(ADDR_INFO, data, error);
        if (error !== 1'b0 || data[31:16] !== INFO_UPPER) begin
          errors++;
          $display("reset-4state: INFO reads 0x%08h, not 0x%04h in its upper half", data, INFO_UPPER);
        end
        read(ADDR_CTRL, data, error);
        read(ADDR_COMMIT, data, error);
        repeat (8) @(posedge hclk);
        read(ADDR_STATUS, data, error);
        read(ADDR_TAP, data, error);
        write(ADDR_LOOP_DELAY, 32'd16, error);
        write(ADDR_COMMIT, 32'd1, error);
        repeat (20) begin
          read(ADDR_COMMIT, data, error);
          if (data[0] === 1'b0)
            break;
        end
        read(ADDR_STATUS, data, error);
      end
      repeat (clocks) @(posedge clk);
    join

    // Summary
    if (ready_clock < 0)
      $display("reset-4state: pil_ready stayed low");
    else
      $display("reset-4state: pil_ready first high %0d clk cycles after release", ready_clock);
    for (int signal = 0; signal < SIGNALS; signal++)
      $display("reset-4state: %s: %0d checks, %0d unknown, %0d unknown samples during reset",
               names[signal], checks[signal], unknown[signal], held[signal]);
    if (checks[RES_VALID] < clocks || checks[HREADYOUT] == 0 || checks[HRDATA] == 0) begin
      errors++;
      $display("reset-4state: too few checks");
    end
    if (errors == 0) begin
      $display("reset-4state: PASS");
    end else begin
      $display("reset-4state: FAIL, %0d errors", errors);
      $error("unknown outputs after reset");
    end
    $finish;
  endtask

  initial run();

endmodule

// Register set and readback transfer

module ec_regs_sync
  import ec_pkg::*;
(
  // hclk side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        commit,
  input  ec_config_t  committed,
  output logic        sync_busy,
  output logic        clk_reset,
  input  logic        read_start,
  input  logic        read_status,
  input  logic [5:0]  read_index,
  output logic        read_done,
  output logic [31:0] read_data,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rx_strobe,
  input  logic        boundary,
  input  logic        swap_point,
  input  logic        rephase,
  input  logic        tx_rephase,
  input  logic        miss,
  input  logic        update_done,
  input  logic        clip,
  output logic [5:0]  readback_index,
  input  logic [31:0] readback_tap,
  output ec_config_t  active,
  output logic        config_clear
);

  localparam ec_config_t RESET_CONFIG = '{window: 7'(TAPS), default: '0};

  // Handshake signals of the clk half
  logic        set_ack;
  logic        read_ack;
  logic [31:0] read_result;
  logic [31:0] status_word;

  // Bring each reset into the other domain
  logic rst_n_hclk;
  logic hresetn_clk;
  logic handshake_clk_rst_n;

  ec_reset_sync u_rst_n_hclk (
    .clk        (hclk),
    .rst_n      (rst_n_async),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_hclk)
  );

  ec_reset_sync u_hresetn_clk (
    .clk        (clk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (hresetn_clk)
  );

  // Follow the clk reset in hclk
  // rst_n reaches the hclk half only through this second synchronizer, and
  // clears it synchronously, so that nothing that the AHB slave reads ever
  // changes at the asynchronous assertion. hclk_cleared is 1 from the first
  // clearing edge and under hresetn.
  logic clk_running;
  logic clk_running_last;
  logic resend;
  logic hclk_cleared;

  ec_sync #(.RESET_VALUE(1'b1)) u_clk_running (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rst_n_hclk),
    .q     (clk_running)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clk_running_last <= 1'b1;
      hclk_cleared <= 1'b1;
    end else begin
      clk_running_last <= clk_running;
      hclk_cleared <= !clk_running;
    end
  end

  assign resend = clk_running && !clk_running_last;
  assign clk_reset = !clk_running;

  // Send the committed set
  logic send;
  logic set_request;
  logic set_ack_hclk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      send <= 1'b0;
      set_request <= 1'b0;
    end else if (!clk_running) begin
      send <= 1'b0;
      set_request <= 1'b0;
    end else begin
      send <= commit || resend;
      if (send) begin
        set_request <= !set_request;
      end
    end
  end

  // The clk half's reset also clears its acknowledge. With three stages here
  // against the two of clk_running, that change never reaches the hclk half
  // before clk_running has fallen, so it never reads as an acknowledge.
  ec_sync #(.STAGES(3)) u_set_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (set_ack),
    .q     (set_ack_hclk)
  );

  assign sync_busy = resend || send || (set_request != set_ack_hclk) || !clk_running;

  // Request a read
  logic       read_request;
  logic       read_waiting;
  logic       read_ack_hclk;
  logic       read_arrived;
  logic [6:0] read_select;
  logic       select_clock;
  logic       data_clock;

  assign read_arrived = read_waiting && clk_running && (read_ack_hclk == read_request);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_request <= 1'b0;
      read_waiting <= 1'b0;
      read_done <= 1'b0;
    end else if (!clk_running) begin
      read_request <= 1'b0;
      read_waiting <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= read_arrived;
      if (read_start) begin
        read_request <= !read_request;
        read_waiting <= 1'b1;
      end else if (read_arrived) begin
        read_waiting <= 1'b0;
      end
    end
  end

  ec_clock_gate u_select_gate (
    .clk     (hclk),
    .enable  (read_start | ~hresetn),
    .scan_en (scan_en),
    .gclk    (select_clock)
  );

  always_ff @(posedge select_clock or negedge hresetn) begin
    if (!hresetn) begin
      read_select <= '0;
    end else begin
      read_select <= {read_status, read_index};
    end
  end

  ec_sync #(.STAGES(3)) u_read_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (read_ack),
    .q     (read_ack_hclk)
  );

  // Take the read result
  ec_clock_gate u_data_gate (
    .clk     (hclk),
    .enable  (read_arrived | ~hresetn),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock or negedge hresetn) begin
    if (!hresetn) begin
      read_data <= '0;
    end else begin
      read_data <= read_result;
    end
  end

  // Receive the set in clk
  // The set is taken in one clock and made valid in the next, so that a
  // transfer that hresetn cuts while its data changes is never used. A tag
  // that toggles with every load of the pending set marks which load was
  // made valid, because a reset at the loading edge can stop the handshake
  // logic but not the clock gate that has already opened.
  logic       set_request_clk;
  logic       arriving;
  logic       capture;
  logic       swap_window;
  logic       pending_arrived;
  logic       pending_valid;
  logic       load_tag;
  logic       valid_tag;
  logic       cancel_due;
  ec_config_t pending;
  logic       pending_clock;

  // Hold the clk half of the handshakes after rst_n until the hclk half is
  // clear, because a short rst_n can end before the hclk half sees it, and a
  // toggle left from before the reset would then read as a request
  logic hclk_cleared_clk;
  logic rejoined;

  ec_sync u_hclk_cleared_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_cleared),
    .q     (hclk_cleared_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejoined <= 1'b0;
    end else if (hclk_cleared_clk) begin
      rejoined <= 1'b1;
    end
  end

  assign handshake_clk_rst_n = rst_n && hresetn_clk && (rejoined || test_mode);

  ec_sync u_set_request_sync (
    .clk   (clk),
    .rst_n (handshake_clk_rst_n),
    .d     (set_request),
    .q     (set_request_clk)
  );

  assign capture = (set_request_clk != set_ack) && !arriving && !swap_window && !boundary;

  always_ff @(posedge clk or negedge handshake_clk_rst_n) begin
    if (!handshake_clk_rst_n) begin
      set_ack <= 1'b0;
      arriving <= 1'b0;
    end else begin
      arriving <= capture;
      if (arriving) begin
        set_ack <= set_request_clk;
      end
    end
  end

  ec_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (capture | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= RESET_CONFIG;
      load_tag <= 1'b0;
    end else begin
      pending <= committed;
      load_tag <= !load_tag;
    end
  end

  assign pending_valid = pending_arrived && (valid_tag == load_tag);

  // Switch sets at the swap point
  logic swap;
  logic cancel_apply;
  logic active_enable;
  logic active_clock;
  logic cancel_clock;
  ec_config_t active_rest;
  logic active_cancel_en;

  assign swap = swap_point && pending_valid;
  assign cancel_apply = rx_strobe && cancel_due && (valid_tag == load_tag);
  assign active_enable = swap || cancel_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_window <= 1'b0;
      pending_arrived <= 1'b0;
      valid_tag <= 1'b0;
      cancel_due <= 1'b0;
    end else begin
      if (boundary) begin
        swap_window <= 1'b1;
      end else if (swap_point) begin
        swap_window <= 1'b0;
      end

      if (arriving) begin
        pending_arrived <= 1'b1;
        valid_tag <= load_tag;
      end else if (swap) begin
        pending_arrived <= 1'b0;
      end

      if (arriving) begin
        cancel_due <= 1'b1;
      end else if (rx_strobe) begin
        cancel_due <= 1'b0;
      end
    end
  end

  // Load the set at a swap and the enable at a swap or its own strobe. Each
  // gated register only loads, so that no decode runs on the gated clock.
  ec_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (swap | ~rst_n),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_rest <= RESET_CONFIG;
    end else begin
      active_rest <= pending;
    end
  end

  ec_clock_gate u_cancel_gate (
    .clk     (clk),
    .enable  (active_enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (cancel_clock)
  );

  always_ff @(posedge cancel_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_cancel_en <= RESET_CONFIG.cancel_en;
    end else begin
      active_cancel_en <= pending.cancel_en;
    end
  end

  always_comb begin
    active = active_rest;
    active.cancel_en = active_cancel_en;
  end

  assign config_clear = swap && (pending.loop_delay != active.loop_delay
                                 || pending.tx_delay != active.tx_delay
                                 || pending.window != active.window);

  // Serve a read in clk
  logic        read_request_clk;
  logic [1:0]  read_step;
  logic        read_detect;
  logic [6:0]  read_target;
  logic        target_clock;
  logic        result_clock;

  ec_sync u_read_request_sync (
    .clk   (clk),
    .rst_n (handshake_clk_rst_n),
    .d     (read_request),
    .q     (read_request_clk)
  );

  assign read_detect = (read_request_clk != read_ack) && (read_step == 2'd0);

  always_ff @(posedge clk or negedge handshake_clk_rst_n) begin
    if (!handshake_clk_rst_n) begin
      read_ack <= 1'b0;
      read_step <= '0;
    end else begin
      read_step <= {read_step[0], read_detect};
      if (read_step[1]) begin
        read_ack <= read_request_clk;
      end
    end
  end

  ec_clock_gate u_target_gate (
    .clk     (clk),
    .enable  (read_detect | ~rst_n),
    .scan_en (scan_en),
    .gclk    (target_clock)
  );

  always_ff @(posedge target_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_target <= '0;
    end else begin
      read_target <= read_select;
    end
  end

  assign readback_index = read_target[5:0];

  // Keep the result through rst_n, because the hclk half may be taking it
  // when rst_n asserts
  ec_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (read_step[1] | ~hresetn_clk),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock or negedge hresetn_clk) begin
    if (!hresetn_clk) begin
      read_result <= '0;
    end else if (read_target[6]) begin
      read_result <= status_word;
    end else begin
      read_result <= readback_tap;
    end
  end

  // Count status events
  logic        schedule_error;
  logic [7:0]  miss_count;
  logic [6:0]  clip_count;
  logic [15:0] update_count;
  logic        status_clear;
  logic        status_enable;
  logic        status_clock;

  assign status_clear = read_step[1] && read_target[6];
  assign status_enable = rephase || tx_rephase || miss || update_done || clip || status_clear;
  assign status_word = {update_count, miss_count, clip_count, schedule_error};

  ec_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      schedule_error <= 1'b0;
      miss_count <= '0;
      clip_count <= '0;
      update_count <= '0;
    end else begin
      // Off-schedule strobes of either stream
      if (rephase || tx_rephase) begin
        schedule_error <= 1'b1;
      end else if (status_clear) begin
        schedule_error <= 1'b0;
      end

      if (status_clear) begin
        miss_count <= {7'd0, miss};
      end else if (miss && miss_count != 8'hFF) begin
        miss_count <= miss_count + 8'd1;
      end

      // ECO 1: clamped residuals, counted after a clear in the same clock
      if (status_clear) begin
        clip_count <= {6'd0, clip};
      end else if (clip && clip_count != 7'h7F) begin
        clip_count <= clip_count + 7'd1;
      end

      if (update_done) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

endmodule

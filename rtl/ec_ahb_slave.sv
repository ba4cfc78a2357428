// AHB-Lite slave

module ec_ahb_slave
  import ec_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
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

  // Register file
  output logic        bus_write,
  output logic [3:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        commit_busy,

  // Reads from the clk domain
  input  logic        clk_reset,
  output logic        read_start,
  output logic        read_status,
  output logic [5:0]  read_index,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  localparam logic [3:0] ADDR_INFO = 4'd0;
  localparam logic [3:0] ADDR_COMMIT = 4'd8;
  localparam logic [9:0] ADDR_STATUS = 10'd9;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REMOTE_DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t     state;
  logic       local_write;
  logic       local_read;
  logic [5:0] word;

  // Decode the address phase
  logic       request;
  logic [9:0] address_word;
  logic       is_local;
  logic       is_status;
  logic       is_tap;
  logic       remote;
  logic       failure;

  // Decode in one block, so that every term follows the address at once
  always_comb begin
    request = hsel && hready && htrans[1];
    address_word = haddr[11:2];
    is_local = (address_word[9:4] == 6'd0) && (address_word[3:0] <= ADDR_COMMIT);
    is_status = address_word == ADDR_STATUS;
    is_tap = (address_word[9:7] == 3'b001) && (address_word[6:0] < 7'(TAPS));
    remote = is_status || is_tap;
    failure = 1'b0;
    if (hsize != 3'd2 || haddr[1:0] != 2'd0) begin
      failure = 1'b1;
    end else if (!is_local && !remote) begin
      failure = 1'b1;
    end else if (hwrite && (remote || address_word[3:0] == ADDR_INFO)) begin
      failure = 1'b1;
    end else if (hwrite && address_word[3:0] == ADDR_COMMIT && commit_busy) begin
      failure = 1'b1;
    end else if (!hwrite && remote && clk_reset) begin
      failure = 1'b1;
    end
  end

  // Sequence the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      local_write <= 1'b0;
      local_read <= 1'b0;
      read_start <= 1'b0;
      read_status <= 1'b0;
      word <= '0;
    end else begin
      read_start <= 1'b0;
      case (state)
        WAIT: begin
          if (read_done) begin
            state <= REMOTE_DONE;
          end else if (clk_reset) begin
            state <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
          local_write <= 1'b0;
          local_read <= 1'b0;
          if (request) begin
            word <= address_word[5:0];
            read_status <= is_status;
            if (failure) begin
              state <= ERROR_FIRST;
            end else if (remote) begin
              state <= WAIT;
              read_start <= 1'b1;
            end else begin
              local_write <= hwrite;
              local_read <= !hwrite;
            end
          end
        end
      endcase
    end
  end

  // Drive the response
  assign hreadyout = (state != WAIT) && (state != ERROR_FIRST);
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

  always_comb begin
    hrdata = '0;
    if (state == REMOTE_DONE) begin
      hrdata = read_data;
    end else if (state == IDLE && local_read) begin
      hrdata = bus_rdata;
    end
  end

  assign bus_write = (state == IDLE) && local_write;
  assign bus_addr = word[3:0];
  assign bus_wdata = hwdata;
  assign read_index = word[5:0];

endmodule

// Synchronizer

module ec_sync #(
  parameter bit RESET_VALUE = 1'b0,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  // Three stages where the output must trail another two-stage copy
  if (STAGES == 3) begin : g_three
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
        q <= stage2;
      end
    end
  end else begin : g_two
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        stage1 <= d;
        q <= stage1;
      end
    end
  end

endmodule

// Two-flop synchronizer for one level or toggle signal.
module l2p_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear_n,                                // asynchronous clear
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

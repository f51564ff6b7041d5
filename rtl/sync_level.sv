// Two-flop synchronizer for a level from the other domain, both edges synchronous
module sync_level #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,
  output logic level_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= level_in;
      stage2 <= stage1;
    end
  end

  assign level_out = stage2;

endmodule

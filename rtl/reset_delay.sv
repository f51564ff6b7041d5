// Delayed reset: the reset input passes through STAGES plain flops on clk, so it asserts and
// releases synchronously, at the STAGES-th edge after it changes (one edge later when the first
// flop resolves late). The first two flops synchronize the asynchronous input; the rest only
// delay it. The flops hold the reset active high, so flops that start at 0 leave the output
// released until the input's fall arrives, and that fall is an edge for the asynchronous clears
// behind it. Bypassed in scan shift, where test_mode passes the input straight through.
module reset_delay #(
  parameter int STAGES = 10
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic              sync1;
  logic              sync2;
  logic [STAGES-3:0] delay;

  always_ff @(posedge clk) begin
    sync1 <= !rst_in_n;
    sync2 <= sync1;
    delay <= {delay[STAGES-4:0], sync2};
  end

  assign rst_out_n = test_mode ? rst_in_n : !delay[STAGES-3];

endmodule

// Two-flop synchronizer for a toggle, with a synchronous clear at its input.
module ulva_sync2_clear (
  input  logic clk,
  input  logic clear,     // destination-domain reset, high for two clock edges at least
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The clear gates the input of the first stage, so the second stage takes
  // only the first stage's output. Two edges in the clear empty the chain,
  // so that a value taken before the reset ends never reaches the output
  // after it.
  always_ff @(posedge clk) begin
    stage1 <= d & ~clear;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

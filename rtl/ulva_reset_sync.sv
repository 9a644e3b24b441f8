// Reset synchronizer with asynchronous assertion and synchronous release.
module ulva_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Yosys maps these two to DFFASRHQNx1 with the set input tied off. They are
  // the only flops with an asynchronous reset, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode hands the pin to the logic so that the tester owns reset.
  assign rst_n_out = test_mode ? rst_n : stage2;

endmodule

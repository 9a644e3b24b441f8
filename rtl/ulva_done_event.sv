// Core side of the block-done crossing, with its toggle and the last block's result bits.
module ulva_done_event (
  input  logic clk,
  input  logic rst,
  input  logic apb_rst,           // APB reset, synchronized to clk
  input  logic status_taken,
  input  logic status_converged,
  input  logic status_at_cap,
  input  logic status_error,
  input  logic acknowledge,       // pclk domain, the toggle value it has counted
  output logic done_toggle,
  output logic done_converged,
  output logic done_at_cap,
  output logic done_error,
  output logic core_reset_level,
  output logic status_free
);

  logic acknowledge_sync;

  ulva_sync2 #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // The result bits hold until the APB side has seen the toggle, and the
  // packer keeps the next status beat back until then. These registers are
  // reset with the APB side and never by a core reset, because a core reset
  // shorter than a pclk period would clear the toggle unseen and read as a
  // finished block.
  always_ff @(posedge clk) begin
    if (apb_rst) begin
      done_toggle <= 1'b0;
      done_converged <= 1'b0;
      done_at_cap <= 1'b0;
      done_error <= 1'b0;
    end else if (status_taken) begin
      done_toggle <= ~done_toggle;
      done_converged <= status_converged;
      done_at_cap <= status_at_cap;
      done_error <= status_error;
    end
  end

  assign status_free = acknowledge_sync == done_toggle;

  // CORE RESET LEVEL
  always_ff @(posedge clk) begin
    if (rst)
      core_reset_level <= 1'b1;
    else
      core_reset_level <= 1'b0;
  end

endmodule

// Core-side copy of the configuration, loaded when the synchronized toggle moves.
module ulva_config_copy (
  input  logic       clk,
  input  logic       rst,
  input  logic       apb_rst,             // APB reset, synchronized to clk
  input  logic       toggle,              // pclk domain
  input  logic       job_enable,          // pclk domain, held with the toggle
  input  logic       early_stop,
  input  logic [5:0] iteration_limit,
  output logic       cfg_job_enable,
  output logic       cfg_early_stop,
  output logic [5:0] cfg_iteration_limit,
  output logic       cfg_loaded
);

  logic toggle_sync;
  logic reference;

  ulva_sync2 #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(clk),
    .d  (toggle),
    .q  (toggle_sync)
  );

  // The copy is loaded only when the synchronized toggle moves. It is reset
  // with the APB side to the CONFIG reset values, and a core reset leaves it
  // alone, so it never has to be loaded without a toggle. In the APB reset
  // the reference follows the toggle, so a toggle cleared late in the reset
  // loads the copy again.
  always_ff @(posedge clk) begin
    if (apb_rst) begin
      reference <= toggle_sync;
      cfg_job_enable <= 1'b1;
      cfg_early_stop <= 1'b1;
      cfg_iteration_limit <= 6'd63;
    end else if (toggle_sync != reference) begin
      reference <= toggle_sync;
      cfg_job_enable <= job_enable;
      cfg_early_stop <= early_stop;
      cfg_iteration_limit <= iteration_limit;
    end
  end

  // Low in the first cycle after a core reset, so that job_ready rises after
  // the fourth clk edge after rst_n rises.
  always_ff @(posedge clk) begin
    if (rst)
      cfg_loaded <= 1'b0;
    else
      cfg_loaded <= 1'b1;
  end

endmodule

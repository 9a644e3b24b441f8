// Core-side copy of the configuration, loaded when the synchronized toggle moves.
module ulva_config_copy (
  input  logic       clk,
  input  logic       rst,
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
  logic load;

  ulva_sync2 #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(clk),
    .d  (toggle),
    .q  (toggle_sync)
  );

  // The first cycle after a core reset always loads, whatever the write count.
  // A reference set to the inverse of the toggle in reset would miss the load
  // when the toggle moves in the last cycle of reset.
  assign load = ~cfg_loaded | (toggle_sync != reference);

  always_ff @(posedge clk) begin
    if (rst) begin
      reference <= toggle_sync;
      cfg_loaded <= 1'b0;
      cfg_job_enable <= 1'b0;
      cfg_early_stop <= 1'b1;
      cfg_iteration_limit <= 6'd63;
    end else if (load) begin
      reference <= toggle_sync;
      cfg_loaded <= 1'b1;
      cfg_job_enable <= job_enable;
      cfg_early_stop <= early_stop;
      cfg_iteration_limit <= iteration_limit;
    end
  end

endmodule

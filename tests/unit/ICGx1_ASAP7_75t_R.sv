// Behavioural model of the kit's integrated clock gate, for the unit benches.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_low;

  always_latch begin
    if (!CLK) begin
      enable_low = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_low;

endmodule

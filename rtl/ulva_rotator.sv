// Cyclic lane rotator modulo a run-time length, in two pipeline stages.
module ulva_rotator #(
  parameter int LANES = 32,
  parameter int WIDTH = 8,
  localparam int AW = $clog2(LANES + 1)
) (
  input  logic                   clk,
  input  logic [LANES*WIDTH-1:0] in_data,
  input  logic [AW-1:0]          amount,   // 0 to length-1
  input  logic [AW-1:0]          length,   // 1 to LANES
  output logic [LANES*WIDTH-1:0] out_data  // out lane l = in lane (l + amount) mod length
);

  localparam int SW = $clog2(LANES);
  localparam int LOW_BITS = (SW > 2) ? 2 : SW;

  // Rotation by a constant step, modulo LANES
  function automatic logic [LANES*WIDTH-1:0] rotate_step(input logic [LANES*WIDTH-1:0] data,
                                                          input int step);
    logic [LANES*WIDTH-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane*WIDTH +: WIDTH] = data[((lane + step) % LANES)*WIDTH +: WIDTH];
    end
    return result;
  endfunction

  // STAGE 1: HIGH BITS OF BOTH ROTATIONS
  // The lanes below length-amount take the plain rotation, the others the
  // rotation that skips the LANES-length unused lanes.
  logic [SW-1:0] direct_amount;
  logic [SW-1:0] wrap_amount;
  logic [AW-1:0] split_lane;

  always_comb begin
    direct_amount = SW'(amount);
    wrap_amount = SW'((32'(amount) + LANES - 32'(length)) % LANES);
    split_lane = length - amount;
  end

  logic [LANES*WIDTH-1:0] direct_high;
  logic [LANES*WIDTH-1:0] wrap_high;

  always_comb begin
    direct_high = in_data;
    wrap_high = in_data;
    for (int bit_index = LOW_BITS; bit_index < SW; bit_index++) begin
      if (direct_amount[bit_index]) begin
        direct_high = rotate_step(direct_high, 1 << bit_index);
      end
      if (wrap_amount[bit_index]) begin
        wrap_high = rotate_step(wrap_high, 1 << bit_index);
      end
    end
  end

  logic [LANES*WIDTH-1:0] direct_stage;
  logic [LANES*WIDTH-1:0] wrap_stage;
  logic [LOW_BITS-1:0]    direct_low;
  logic [LOW_BITS-1:0]    wrap_low;
  logic [LANES-1:0]       use_direct;

  always_ff @(posedge clk) begin
    direct_stage <= direct_high;
    wrap_stage <= wrap_high;
    direct_low <= direct_amount[LOW_BITS-1:0];
    wrap_low <= wrap_amount[LOW_BITS-1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      use_direct[lane] <= AW'(lane) < split_lane;
    end
  end

  // STAGE 2: LOW BITS AND LANE SELECT
  logic [LANES*WIDTH-1:0] direct_full;
  logic [LANES*WIDTH-1:0] wrap_full;

  always_comb begin
    direct_full = direct_stage;
    wrap_full = wrap_stage;
    for (int bit_index = 0; bit_index < LOW_BITS; bit_index++) begin
      if (direct_low[bit_index]) begin
        direct_full = rotate_step(direct_full, 1 << bit_index);
      end
      if (wrap_low[bit_index]) begin
        wrap_full = rotate_step(wrap_full, 1 << bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_data[lane*WIDTH +: WIDTH] <= use_direct[lane] ? direct_full[lane*WIDTH +: WIDTH]
                                                        : wrap_full[lane*WIDTH +: WIDTH];
    end
  end

endmodule

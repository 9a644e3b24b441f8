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

  // Rotation by a constant step, modulo LANES
  function automatic logic [LANES*WIDTH-1:0] rotate_step(input logic [LANES*WIDTH-1:0] data,
                                                          input int step);
    logic [LANES*WIDTH-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane*WIDTH +: WIDTH] = data[((lane + step) % LANES)*WIDTH +: WIDTH];
    end
    return result;
  endfunction

  // STAGE 1: INPUT REGISTER AND ROTATION CONTROL
  // The lanes compute the input in the cycle before, so it is registered as
  // it comes and both rotations take the whole second cycle. The lanes below
  // length-amount take the plain rotation, the others the rotation that
  // skips the LANES-length unused lanes.
  logic [SW-1:0] direct_amount;
  logic [SW-1:0] wrap_amount;
  logic [AW-1:0] split_lane;

  always_comb begin
    direct_amount = SW'(amount);
    wrap_amount = SW'((32'(amount) + LANES - 32'(length)) % LANES);
    split_lane = length - amount;
  end

  logic [LANES*WIDTH-1:0] input_stage;
  logic [SW-1:0]          direct_shift;
  logic [SW-1:0]          wrap_shift;
  logic [LANES-1:0]       use_direct;

  always_ff @(posedge clk) begin
    input_stage <= in_data;
    direct_shift <= direct_amount;
    wrap_shift <= wrap_amount;
    for (int lane = 0; lane < LANES; lane++) begin
      use_direct[lane] <= AW'(lane) < split_lane;
    end
  end

  // STAGE 2: BOTH ROTATIONS AND LANE SELECT
  // The narrowest step goes first, so that each input register feeds only
  // its own and the next lane and is placed beside its lane. The long steps
  // come last, in this cycle, which has the time for their wires.
  logic [LANES*WIDTH-1:0] direct_full;
  logic [LANES*WIDTH-1:0] wrap_full;

  always_comb begin
    direct_full = input_stage;
    wrap_full = input_stage;
    for (int bit_index = 0; bit_index < SW; bit_index++) begin
      if (direct_shift[bit_index]) begin
        direct_full = rotate_step(direct_full, 1 << bit_index);
      end
      if (wrap_shift[bit_index]) begin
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

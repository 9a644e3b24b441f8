// One lane of check, variable and butterfly arithmetic.
module ulva_lane (
  input  logic        clk,             // lane group clock

  // CYCLE 2: CAPTURED WORDS AND EDGE CONTROL
  input  logic [23:0] state_in,        // state macros 2, 1, 0, one byte each
  input  logic [7:0]  total_in,
  input  logic [5:0]  channel_in,
  input  logic        frozen_in,
  input  logic [3:0]  position,        // edge place in its row
  input  logic        c2v_zero,        // init pass, phase 1 of the first iteration
  input  logic        polar,
  input  logic [2:0]  left_select,
  input  logic [2:0]  right_select,
  input  logic        right_stage,     // polar R stage: the own value is R
  output logic [7:0]  forward_in,
  output logic [5:0]  reverse_in,

  // CYCLE 3: CHANNEL VALUE
  input  logic [5:0]  channel_word,
  input  logic        channel_load,

  // CYCLE 4: NETWORK OUTPUTS
  input  logic [7:0]  forward_out,
  input  logic [5:0]  reverse_out,
  input  logic        v2c_enable,
  input  logic        sum_enable,
  input  logic        sum_first,
  input  logic        pair_lanes,      // polar stage 0 to 4
  input  logic        upper_lane,      // this lane holds the upper node
  input  logic        pair_upper,      // stage 5 and up: this is the upper word

  // CYCLE 5: CHECK UPDATE AND POLAR RESULT
  input  logic        check_enable,
  input  logic        check_first,
  input  logic [3:0]  check_position,
  output logic [23:0] check_state,
  output logic        syndrome,
  output logic [7:0]  total_out,
  output logic [5:0]  polar_out,
  output logic        decision
);

  // ARITHMETIC FUNCTIONS
  function automatic logic [5:0] clamp_sum(input logic [6:0] sum);
    if (!sum[6] && sum[5]) begin
      return 6'sd31;
    end
    if (sum[6] && !sum[5]) begin
      return -6'sd31;
    end
    if (sum == 7'b1100000) begin
      return -6'sd31;
    end
    return sum[5:0];
  endfunction

  // The result is either input, negated when the other one is negative. Both
  // negations run beside the compare to keep them off its path.
  function automatic logic [5:0] min_sum(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] negated_a;
    logic [5:0] negated_b;
    logic [4:0] size_a;
    logic [4:0] size_b;
    negated_a = -a;
    negated_b = -b;
    size_a = a[5] ? negated_a[4:0] : a[4:0];
    size_b = b[5] ? negated_b[4:0] : b[4:0];
    if (size_a < size_b) begin
      return b[5] ? negated_a : a;
    end
    return a[5] ? negated_b : b;
  endfunction

  // c2v in sign and magnitude from a row state
  function automatic logic [5:0] rebuild(input logic [23:0] state, input logic [3:0] edge_place);
    logic [4:0] chosen;
    logic [6:0] scaled;
    logic       sign;
    chosen = (state[13:10] == edge_place) ? state[9:5] : state[4:0];
    scaled = {2'b00, chosen} + {1'b0, chosen, 1'b0};
    sign = ^state[23:14] ^ state[14 + 32'(edge_place)];
    return {sign, 5'(scaled >> 2)};
  endfunction

  // CYCLE 2: C2V AND BUTTERFLY INPUTS
  // Sources 0 to 2 are the state macros, 3 the totals, 4 the channel, 5 the
  // frozen mask; 6 and 7 are zero.
  logic [7:0][5:0] source_value;
  logic [5:0]      c2v_now;
  logic [5:0]      c2v_signed;
  logic [5:0]      left_value;
  logic [5:0]      right_value;
  logic [5:0]      sum_value;
  logic [5:0]      min_value;

  always_comb begin
    source_value = '0;
    source_value[0] = state_in[5:0];
    source_value[1] = state_in[13:8];
    source_value[2] = state_in[21:16];
    source_value[3] = total_in[5:0];
    source_value[4] = channel_in;
    source_value[5] = frozen_in ? 6'sd31 : 6'sd0;
  end

  always_comb begin
    c2v_now = rebuild(state_in, position);
    c2v_signed = c2v_now[5] ? 6'd0 - {1'b0, c2v_now[4:0]} : {1'b0, c2v_now[4:0]};
    left_value = source_value[left_select];
    right_value = source_value[right_select];
    sum_value = clamp_sum({left_value[5], left_value} + {right_value[5], right_value});
    min_value = min_sum(left_value, right_value);
    forward_in = polar ? {2'b00, sum_value} : total_in;
    if (polar) begin
      reverse_in = min_value;
    end else if (c2v_zero) begin
      reverse_in = 6'd0;
    end else begin
      reverse_in = c2v_signed;
    end
  end

  logic [5:0] carried_3;          // old c2v in phase 1 or own polar message, two's complement
  logic [5:0] carried_4;
  logic [5:0] sum_3;              // own a, for the upper word ahead at stages 5 and up
  logic       frozen_3;
  logic       frozen_4;
  logic       frozen_5;

  always_ff @(posedge clk) begin
    if (polar) begin
      carried_3 <= right_stage ? right_value : left_value;
    end else begin
      carried_3 <= c2v_zero ? 6'd0 : c2v_signed;
    end
    carried_4 <= carried_3;
    sum_3 <= sum_value;
    frozen_3 <= frozen_in;
    frozen_4 <= frozen_3;
    frozen_5 <= frozen_4;
  end

  // CYCLE 3: CHANNEL VALUE FOR THE COLUMN SUM
  logic [5:0] channel_4;

  always_ff @(posedge clk) begin
    if (channel_load) begin
      channel_4 <= channel_word;
    end
  end

  // CYCLE 4: V2C
  // The difference and its negation are formed side by side, so the
  // magnitude needs no second carry chain after the sum.
  logic [8:0] total_wide;
  logic [8:0] c2v_wide;
  logic [8:0] difference;
  logic [8:0] negated_difference;
  logic [8:0] size;
  logic       v2c_sign_5;
  logic       v2c_large_5;        // magnitude above 31
  logic [4:0] v2c_low_5;
  logic       hard_5;

  always_comb begin
    total_wide = {forward_out[7], forward_out};
    c2v_wide = {{3{carried_4[5]}}, carried_4};
    difference = total_wide - c2v_wide;
    negated_difference = c2v_wide - total_wide;
    size = difference[8] ? negated_difference : difference;
  end

  always_ff @(posedge clk) begin
    if (v2c_enable) begin
      v2c_sign_5 <= difference[8];
      v2c_large_5 <= size[8:5] != 4'd0;
      v2c_low_5 <= size[4:0];
      hard_5 <= forward_out[7];
    end
  end

  // CYCLE 4: COLUMN SUM
  // The reverse network carries c2v in two's complement, and 0 in the init
  // pass, so the late operand goes straight into the adder.
  logic [10:0] sum_5;
  logic [10:0] sum_base;

  always_comb begin
    sum_base = sum_first ? {{5{channel_4[5]}}, channel_4} : sum_5;
  end

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum_5 <= sum_base + {{5{reverse_out[5]}}, reverse_out};
    end
  end

  always_comb begin
    if (!sum_5[10] && sum_5[9:0] > 10'd127) begin
      total_out = 8'sd127;
    end else if (sum_5[10] && sum_5 < 11'h781) begin
      total_out = -8'sd127;
    end else begin
      total_out = sum_5[7:0];
    end
  end

  // CYCLE 4: BUTTERFLY COMBINE
  // Stages 5 and up pair consecutive words of one lane. The upper word takes
  // the lower word's a from this lane's own cycle 3 register instead of the
  // forward network, which carries the same value at rotation 0 two cycles
  // later, so its result is registered like every other. The lower word
  // takes the upper word's b from the held register.
  logic [5:0] pair_result;
  logic [5:0] word_result;
  logic [5:0] held_min;
  logic [5:0] result_5;

  always_comb begin
    pair_result = upper_lane ? min_sum(carried_4, forward_out[5:0])
                             : clamp_sum({reverse_out[5], reverse_out} + {carried_4[5], carried_4});
    word_result = pair_upper ? min_sum(carried_4, sum_3)
                             : clamp_sum({held_min[5], held_min} + {carried_4[5], carried_4});
  end

  always_ff @(posedge clk) begin
    held_min <= reverse_out;
    result_5 <= pair_lanes ? pair_result : word_result;
  end

  always_comb begin
    polar_out = result_5;
    decision = !frozen_5 && polar_out[5];
  end

  // CYCLE 5: RUNNING MIN-SUM AND ROW PARITY
  // The clamp to 31 is applied here, beside the compares, to keep it off
  // the cycle 4 path from the forward network.
  logic [4:0] v2c_magnitude;
  logic [4:0] min1;
  logic [4:0] min2;
  logic [3:0] min_index;
  logic [9:0] signs;
  logic       parity;

  assign v2c_magnitude = v2c_large_5 ? 5'd31 : v2c_low_5;

  always_ff @(posedge clk) begin
    if (check_enable) begin
      if (check_first) begin
        min1 <= v2c_magnitude;
        min2 <= 5'd31;
        min_index <= check_position;
        signs <= 10'(v2c_sign_5) << check_position;
        parity <= hard_5;
      end else begin
        if (v2c_magnitude < min1) begin
          min1 <= v2c_magnitude;
          min2 <= min1;
          min_index <= check_position;
        end else if (v2c_magnitude < min2) begin
          min2 <= v2c_magnitude;
        end
        signs <= signs | (10'(v2c_sign_5) << check_position);
        parity <= parity ^ hard_5;
      end
    end
  end

  assign check_state = {signs, min_index, min2, min1};
  assign syndrome = parity;

endmodule

// Lane unit bench for the check, variable and butterfly arithmetic.
`timescale 1ns/1ps
module lane_tb;

  logic        clk = 1'b0;
  logic [23:0] state_in;
  logic [7:0]  total_in;
  logic [5:0]  channel_in;
  logic        frozen_in;
  logic [3:0]  position;
  logic        c2v_zero;
  logic        polar;
  logic [2:0]  left_select;
  logic [2:0]  right_select;
  logic        right_stage;
  logic [7:0]  forward_in;
  logic [5:0]  reverse_in;
  logic [5:0]  channel_word;
  logic        channel_load;
  logic [7:0]  forward_out;
  logic [5:0]  reverse_out;
  logic        v2c_enable;
  logic        sum_enable;
  logic        sum_first;
  logic        pair_lanes;
  logic        upper_lane;
  logic        check_enable;
  logic        check_first;
  logic [3:0]  check_position;
  logic        pair_upper;
  logic [23:0] check_state;
  logic        syndrome;
  logic [7:0]  total_out;
  logic [5:0]  polar_out;
  logic        decision;

  always #0.5 clk = !clk;

  ulva_lane dut (.*);

  int failures = 0;
  int checks = 0;

  // REFERENCE FORMULAS
  function automatic int clamp(input int value, input int limit);
    return (value > limit) ? limit : (value < -limit) ? -limit : value;
  endfunction

  function automatic int signed6(input logic [5:0] value);
    return value[5] ? int'(value) - 64 : int'(value);
  endfunction

  function automatic int f(input int a, input int b);
    int size;
    size = (a < 0 ? -a : a) < (b < 0 ? -b : b) ? (a < 0 ? -a : a) : (b < 0 ? -b : b);
    return ((a < 0) != (b < 0)) ? -size : size;
  endfunction

  function automatic int c2v(input logic [23:0] state, input int place);
    int size;
    int sign;
    size = (3 * ((int'(state[13:10]) == place) ? int'(state[9:5]) : int'(state[4:0]))) >> 2;
    sign = ($countones(state[23:14]) - int'(state[14 + place])) & 1;
    return sign ? -size : size;
  endfunction

  task automatic expect_equal(input string what, input int got, input int want);
    checks++;
    if (got != want) begin
      failures++;
      if (failures < 20) begin
        $display("MISMATCH %s: got %0d, expected %0d", what, got, want);
      end
    end
  endtask

  function automatic int random_message();
    return $urandom_range(0, 62) - 31;
  endfunction

  task automatic idle();
    v2c_enable = 1'b0;
    sum_enable = 1'b0;
    check_enable = 1'b0;
    channel_load = 1'b0;
    pair_upper = 1'b0;
  endtask

  // CHECK UNIT: one row word through v2c and the running min-sum
  task automatic check_row(input int degree, input logic first_iteration);
    logic [23:0] old_state;
    int          total;
    int          v2c;
    int          min1;
    int          min2;
    int          index;
    int          signs;
    int          parity;
    old_state = {10'($urandom), 4'($urandom_range(0, 9)), 5'($urandom), 5'($urandom)};
    for (int place = 0; place < degree; place++) begin
      total = $urandom_range(0, 254) - 127;
      @(negedge clk);
      idle();
      polar = 1'b0;
      state_in = old_state;
      position = 4'(place);
      c2v_zero = first_iteration;
      repeat (2) @(negedge clk);
      forward_out = 8'(total);
      v2c_enable = 1'b1;
      @(negedge clk);
      idle();
      check_enable = 1'b1;
      check_first = place == 0;
      check_position = 4'(place);
      v2c = clamp(total - (first_iteration ? 0 : c2v(old_state, place)), 31);
      if (place == 0) begin
        min1 = v2c < 0 ? -v2c : v2c;
        min2 = 31;
        index = 0;
        signs = int'(v2c < 0);
        parity = int'(total < 0);
      end else begin
        if ((v2c < 0 ? -v2c : v2c) < min1) begin
          min2 = min1;
          min1 = v2c < 0 ? -v2c : v2c;
          index = place;
        end else if ((v2c < 0 ? -v2c : v2c) < min2) begin
          min2 = v2c < 0 ? -v2c : v2c;
        end
        signs = signs | (int'(v2c < 0) << place);
        parity = parity ^ int'(total < 0);
      end
    end
    @(negedge clk);
    idle();
    expect_equal("min1", int'(check_state[4:0]), min1);
    expect_equal("min2", int'(check_state[9:5]), min2);
    expect_equal("index", int'(check_state[13:10]), index);
    expect_equal("signs", int'(check_state[23:14]), signs);
    expect_equal("parity", int'(syndrome), parity);
  endtask

  // VARIABLE UNIT: a column word's sum of c2v onto its channel value
  task automatic variable_word(input int degree, input logic init, input logic extreme);
    int channel;
    int sum;
    int term;
    channel = extreme ? ($urandom_range(0, 1) ? 31 : -31) : random_message();
    sum = channel;
    for (int place = 0; place < degree; place++) begin
      term = extreme ? ((channel < 0) ? -23 : 23) : $urandom_range(0, 46) - 23;
      @(negedge clk);
      idle();
      channel_word = 6'(channel);
      channel_load = place == 0;
      @(negedge clk);
      idle();
      reverse_out = init ? 6'd0 : 6'(term);
      sum_enable = 1'b1;
      sum_first = place == 0;
      sum = sum + (init ? 0 : term);
    end
    @(negedge clk);
    idle();
    expect_equal("total", int'($signed(total_out)), clamp(sum, 127));
  endtask

  initial begin
    logic [23:0] state;
    int          place;
    int          left;
    int          right;
    int          own_upper;
    int          own_lower;
    int          right_upper;
    int          right_lower;
    int          a_upper;
    int          a_lower;
    int          b_upper;
    int          b_lower;
    logic        upper;

    idle();
    polar = 1'b0;
    right_stage = 1'b0;
    left_select = 3'd6;
    right_select = 3'd6;
    frozen_in = 1'b0;
    pair_lanes = 1'b1;
    upper_lane = 1'b0;
    state_in = '0;
    total_in = '0;
    channel_in = '0;
    repeat (3) @(negedge clk);

    // c2v rebuild, two's complement into the reverse network, 0 in the init pass
    for (int trial = 0; trial < 2000; trial++) begin
      state = {10'($urandom), 4'($urandom_range(0, 9)), 5'($urandom), 5'($urandom)};
      place = $urandom_range(0, 9);
      polar = 1'b0;
      c2v_zero = trial % 7 == 0;
      state_in = state;
      position = 4'(place);
      #0.1;
      expect_equal("c2v", signed6(reverse_in), c2v_zero ? 0 : c2v(state, place));
    end

    // butterfly inputs a = clamp(L + R) and b = f(L, R)
    for (int trial = 0; trial < 2000; trial++) begin
      left = random_message();
      right = random_message();
      polar = 1'b1;
      frozen_in = 1'($urandom);
      channel_in = 6'(left);
      total_in = {2'b00, 6'(right)};
      state_in = {2'b00, 6'($urandom), 2'b00, 6'($urandom), 2'b00, 6'($urandom)};
      left_select = 3'd4;
      right_select = 3'($urandom_range(3, 6));
      case (right_select)
        3'd4: right = left;
        3'd5: right = frozen_in ? 31 : 0;
        3'd6: right = 0;
        default: begin
        end
      endcase
      #0.1;
      expect_equal("a", signed6(forward_in[5:0]), clamp(left + right, 31));
      expect_equal("b", signed6(reverse_in), f(left, right));
    end
    for (int trial = 0; trial < 30; trial++) begin
      left_select = 3'(trial % 3);
      right_select = 3'd6;
      state_in = {2'b00, 6'(random_message()), 2'b00, 6'(random_message()),
                  2'b00, 6'(random_message())};
      #0.1;
      expect_equal("state source", signed6(forward_in[5:0]),
                   signed6(6'(state_in >> (8 * (trial % 3)))));
    end

    // check unit
    for (int trial = 0; trial < 400; trial++) begin
      check_row($urandom_range(3, 10), trial % 4 == 0);
    end

    // variable unit, saturation included
    for (int trial = 0; trial < 400; trial++) begin
      variable_word($urandom_range(1, 23), trial % 9 == 0, trial % 5 == 0);
    end

    // combine inside a word: upper f(own, a), lower clamp(b + own)
    for (int trial = 0; trial < 1000; trial++) begin
      own_upper = random_message();
      a_lower = random_message();
      b_upper = random_message();
      upper = 1'($urandom);
      @(negedge clk);
      idle();
      polar = 1'b1;
      right_stage = 1'($urandom);
      left_select = 3'd4;
      right_select = 3'd3;
      channel_in = 6'(own_upper);
      total_in = {2'b00, 6'(own_upper)};
      frozen_in = 1'($urandom);
      repeat (2) @(negedge clk);
      forward_out = {2'b00, 6'(a_lower)};
      reverse_out = 6'(b_upper);
      pair_lanes = 1'b1;
      upper_lane = upper;
      @(negedge clk);
      expect_equal("pair", signed6(polar_out), upper ? f(own_upper, a_lower)
                                                     : clamp(b_upper + own_upper, 31));
      expect_equal("decision", int'(decision), int'(!frozen_in && polar_out[5]));
    end

    // combine across consecutive words at stages 5 and up
    for (int trial = 0; trial < 1000; trial++) begin
      own_upper = random_message();
      own_lower = random_message();
      right_upper = random_message();
      right_lower = random_message();
      b_upper = random_message();
      b_lower = random_message();
      a_upper = clamp(own_upper + right_upper, 31);
      a_lower = clamp(own_lower + right_lower, 31);
      @(negedge clk);
      idle();
      polar = 1'b1;
      left_select = 3'd4;
      right_select = 3'd3;
      right_stage = 1'b0;
      channel_in = 6'(own_upper);
      total_in = {2'b00, 6'(right_upper)};
      @(negedge clk);
      channel_in = 6'(own_lower);
      total_in = {2'b00, 6'(right_lower)};
      @(negedge clk);
      forward_out = {2'b00, 6'(a_upper)};
      reverse_out = 6'(b_upper);
      pair_lanes = 1'b0;
      pair_upper = 1'b1;
      @(negedge clk);
      forward_out = {2'b00, 6'(a_lower)};
      reverse_out = 6'(b_lower);
      pair_upper = 1'b0;
      #0.1;
      expect_equal("upper word", signed6(polar_out), f(own_upper, a_lower));
      @(negedge clk);
      #0.1;
      expect_equal("lower word", signed6(polar_out), clamp(b_upper + own_lower, 31));
    end

    if (failures == 0) begin
      $display("lane: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule

// Polar stage walk with tail placement, stage waits and the stop rule.
module ulva_polar_walk #(
  parameter int DEPTH = 6              // read address to write address of a polar word
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic [3:0] order,            // n
  input  logic [5:0] cap,
  input  logic       early_stop,
  input  logic       differ,           // the last L stage 0 changed a decision
  input  logic       pipeline_empty,
  output logic       done,             // one cycle, after the last write
  output logic [5:0] iterations,
  output logic       converged,
  output logic       at_cap,

  // READS
  output logic       cmd_valid,
  output logic       cmd_sweep_start,  // first read of an L sweep
  output logic [2:0] cmd_state_read,
  output logic [7:0] cmd_state_address [3],
  output logic       cmd_total_read,
  output logic [7:0] cmd_total_address,
  output logic       cmd_channel_read,
  output logic [7:0] cmd_channel_address,
  output logic [2:0] cmd_left_select,  // lane source codes: 0-2 state macro, 3 totals,
  output logic [2:0] cmd_right_select, // 4 channel, 5 frozen mask, 6 zero
  output logic       cmd_right_stage,
  output logic       cmd_mask_half,
  output logic       cmd_pair_lanes,   // stage below 5: the pair is inside the word
  output logic [2:0] cmd_stage,
  output logic       cmd_upper_word,
  output logic [5:0] cmd_forward_amount,
  output logic [5:0] cmd_reverse_amount,
  output logic       cmd_compare,      // compare with the previous decisions
  output logic [1:0] cmd_old_macro,

  // WRITE, DEPTH CYCLES LATER
  output logic [1:0] cmd_write_target, // 0-2 state macro; 3 totals or channel
  output logic       cmd_write_channel,
  output logic [7:0] cmd_write_address,
  output logic       cmd_decision,
  output logic       decision_bank     // last decisions in state macro 2, else 0
);

  localparam int WORDS = 32;
  localparam int STAGES = 19;          // one iteration at n = 10

  // ORDER OF A STAGE
  // Stages 5 and up read the pair x, x + 2^(s-5) on consecutive cycles.
  function automatic logic [4:0] word_of(input int stage, input logic [4:0] place);
    logic [4:0] pair;
    logic [4:0] result;
    int         split;
    if (stage < 5) begin
      return place;
    end
    split = stage - 5;
    pair = place >> 1;
    result = place;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (bit_index < split) begin
        result[bit_index] = pair[bit_index];
      end else if (bit_index == split) begin
        result[bit_index] = place[0];
      end else begin
        result[bit_index] = pair[bit_index-1];
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] place_of(input int stage, input logic [4:0] word);
    logic [4:0] result;
    int         split;
    if (stage < 5) begin
      return word;
    end
    split = stage - 5;
    result[0] = word[split];
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (bit_index < split) begin
        result[bit_index+1] = word[bit_index];
      end else begin
        result[bit_index+1] = word[bit_index+1];
      end
    end
    return result;
  endfunction

  // WAIT TABLE AT N = 1,024
  // A stage may start once every word it reads from the stage before has
  // been written, and once none of its tail reads meets a tail write of the
  // stage before on the totals macro or the channel half.
  function automatic int tail_macro(input int right, input int column);
    if (right == 0) begin
      return 1;                        // L tails: totals
    end
    return (column == 9) ? 1 : 2;      // R tails: channel half, column n-1 in the totals
  endfunction

  function automatic int stage_wait(input int previous_right, input int previous_stage,
                                    input int stage);
    int         previous_macro;        // 0 none, 1 totals, 2 channel half
    int         read_cycle;
    int         writer_place;
    logic [4:0] word;
    logic       tail_window;
    logic       collide;
    if (previous_right == 0 && previous_stage == 0) begin
      previous_macro = 0;
    end else begin
      previous_macro = tail_macro(previous_right, (previous_right != 0) ? previous_stage + 1
                                                                 : previous_stage);
    end
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      collide = 1'b0;
      for (int place = 0; place < WORDS; place++) begin
        word = word_of(stage, 5'(place));
        read_cycle = WORDS + wait_cycles + place;
        tail_window = read_cycle < WORDS + DEPTH;

        // L column s+1: the LLRs at the top stage
        if (stage == 9) begin
          if (previous_macro == 2 && tail_window) begin
            collide = 1'b1;
          end
        end else begin
          writer_place = int'(place_of(stage + 1, word));
          if (writer_place >= WORDS - DEPTH) begin
            if (previous_macro == 1 && tail_window) begin
              collide = 1'b1;
            end
            if (previous_right == 0 && previous_stage == stage + 1
                && read_cycle <= writer_place + DEPTH) begin
              collide = 1'b1;
            end
          end
        end

        // R column s: the frozen mask at stage 0
        if (stage == 0) begin
          if (previous_macro == 2 && tail_window) begin
            collide = 1'b1;
          end
        end else begin
          writer_place = int'(place_of(stage - 1, word));
          if (writer_place >= WORDS - DEPTH) begin
            if (previous_macro == tail_macro(1, stage) && tail_window) begin
              collide = 1'b1;
            end
            if (previous_right != 0 && previous_stage == stage - 1
                && read_cycle <= writer_place + DEPTH) begin
              collide = 1'b1;
            end
          end
        end
      end
      if (!collide) begin
        return wait_cycles;
      end
    end
    return 63;
  endfunction

  // Entry i is the wait before the i-th stage of an iteration: L 9 to L 0, then R 0 to R 8.
  function automatic logic [STAGES*6-1:0] wait_table();
    logic [STAGES*6-1:0] table_bits;
    int previous_right;
    int previous_stage;
    int stage;
    for (int index = 0; index < STAGES; index++) begin
      stage = (index >= 10) ? index - 10 : 9 - index;
      previous_right = (index == 0 || index >= 11) ? 1 : 0;
      previous_stage = (index == 0) ? 8 : (index >= 11) ? index - 11 : 10 - index;
      table_bits[index*6 +: 6] = 6'(stage_wait(previous_right, previous_stage, stage));
    end
    return table_bits;
  endfunction

  localparam logic [STAGES*6-1:0] WAITS = wait_table();

  // WALK STATE
  typedef enum logic [2:0] {
    IDLE,
    READ,
    PAUSE,
    DECIDE,
    DRAIN
  } walk_state_t;

  walk_state_t state;
  logic        right;              // R sweep
  logic [3:0]  stage;
  logic [4:0]  place;
  logic [5:0]  pause;
  logic [5:0]  count;              // t
  logic [1:0]  stable;
  logic        finished_converged;
  logic        finished_at_cap;

  logic [4:0]  last_place;
  logic        big;
  logic [3:0]  top_stage;
  logic [4:0]  sequence_index;
  logic [5:0]  next_wait;

  always_comb begin
    last_place = 5'((32'd1 << (order - 4'd5)) - 1);
    big = order == 4'd10;
    top_stage = order - 4'd1;
    // position of the next stage in the iteration, for the wait table
    if (right) begin
      sequence_index = (stage == top_stage - 4'd1) ? 5'd0 : 5'(stage) + 5'd11;
    end else begin
      sequence_index = 5'd10 - 5'(stage);
    end
    if (big) begin
      next_wait = WAITS[32'(sequence_index)*6 +: 6];
    end else begin
      next_wait = 6'(DEPTH);
    end
  end

  logic [1:0] next_stable;
  assign next_stable = (count == 6'd0 || differ) ? 2'd0
                     : (stable == 2'd2) ? 2'd2 : stable + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      right <= 1'b0;
      stage <= 4'd0;
      place <= 5'd0;
      pause <= 6'd0;
      count <= 6'd0;
      stable <= 2'd0;
      finished_converged <= 1'b0;
      finished_at_cap <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            right <= 1'b0;
            stage <= order - 4'd1;
            place <= 5'd0;
            count <= 6'd0;
            stable <= 2'd0;
            finished_converged <= 1'b0;
            finished_at_cap <= 1'b0;
          end
        end
        READ: begin
          if (place != last_place) begin
            place <= place + 5'd1;
          end else begin
            place <= 5'd0;
            if (!right && stage == 4'd0) begin
              state <= DECIDE;
              pause <= 6'(DEPTH + 1);
            end else begin
              pause <= next_wait;
              state <= walk_state_t'((next_wait == 6'd0) ? READ : PAUSE);
              if (right && stage == top_stage - 4'd1) begin
                right <= 1'b0;
                stage <= top_stage;
                count <= count + 6'd1;
              end else if (right) begin
                stage <= stage + 4'd1;
              end else begin
                stage <= stage - 4'd1;
              end
            end
          end
        end
        PAUSE: begin
          pause <= pause - 6'd1;
          if (pause == 6'd1) begin
            state <= READ;
          end
        end
        DECIDE: begin
          pause <= pause - 6'd1;
          if (pause == 6'd0) begin
            stable <= next_stable;
            if (next_stable == 2'd2 && early_stop) begin
              state <= DRAIN;
              finished_converged <= 1'b1;
            end else if (count == cap) begin
              state <= DRAIN;
              finished_converged <= next_stable == 2'd2;
              finished_at_cap <= 1'b1;
            end else begin
              state <= READ;
              right <= 1'b1;
              stage <= 4'd0;
            end
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = state == DRAIN && pipeline_empty;
  assign iterations = count;
  assign converged = finished_converged;
  assign at_cap = finished_at_cap;
  assign decision_bank = count[0];

  // COMMAND
  function automatic logic [1:0] mod3(input logic [3:0] value);
    return 2'(value % 4'd3);
  endfunction

  function automatic logic [1:0] div3(input logic [3:0] value);
    return 2'(value / 4'd3);
  endfunction

  logic [4:0] word;
  logic [4:0] left_writer_place;
  logic [4:0] right_writer_place;
  logic       left_tail;
  logic       right_tail;
  logic       own_tail;
  logic [3:0] left_column;
  logic [3:0] right_column;
  logic [3:0] write_column;
  logic [4:0] tail_start;

  always_comb begin
    word = word_of(32'(stage), place);
    left_column = stage + 4'd1;
    right_column = stage;
    write_column = right ? stage + 4'd1 : stage;
    tail_start = 5'(WORDS - DEPTH);
    left_writer_place = place_of(32'(stage) + 1, word);
    right_writer_place = place_of(32'(stage) - 1, word);
    left_tail = big && left_writer_place >= tail_start;
    right_tail = big && right_writer_place >= tail_start;
    own_tail = big && place >= tail_start;

    cmd_valid = state == READ;
    cmd_sweep_start = state == READ && !right && stage == top_stage && place == 5'd0;
    cmd_state_read = 3'b000;
    cmd_state_address[0] = 8'd0;
    cmd_state_address[1] = 8'd0;
    cmd_state_address[2] = 8'd0;
    cmd_total_read = 1'b0;
    cmd_total_address = 8'd0;
    cmd_channel_read = 1'b0;
    cmd_channel_address = 8'd0;
    cmd_left_select = 3'd6;
    cmd_right_select = 3'd6;
    cmd_right_stage = right;
    cmd_mask_half = word[0];
    cmd_pair_lanes = stage < 4'd5;
    cmd_stage = stage[2:0];
    cmd_upper_word = (stage >= 4'd5) && !word[3'(stage - 4'd5)];
    cmd_forward_amount = (stage < 4'd5) ? 6'(32'd1 << stage) : 6'd0;
    cmd_reverse_amount = (stage < 4'd5) ? 6'(32 - (32'd1 << stage)) : 6'd0;
    cmd_compare = 1'b0;
    cmd_old_macro = 2'd0;
    cmd_write_target = 2'd0;
    cmd_write_channel = 1'b0;
    cmd_write_address = 8'd0;
    cmd_decision = 1'b0;

    // L column s+1
    if (left_column == order) begin
      cmd_channel_read = 1'b1;
      cmd_channel_address = 8'(word);
      cmd_left_select = 3'd4;
    end else if (left_tail) begin
      cmd_total_read = 1'b1;
      cmd_total_address = {left_column, left_writer_place[3:0] - tail_start[3:0]};
      cmd_left_select = 3'd3;
    end else begin
      cmd_state_read[mod3(left_column)] = 1'b1;
      cmd_state_address[mod3(left_column)] = {1'b0, div3(left_column), word};
      cmd_left_select = {1'b0, mod3(left_column)};
    end

    // R column s
    if (right_column == 4'd0) begin
      cmd_channel_read = 1'b1;
      cmd_channel_address = 8'd224 + 8'(word[4:1]);
      cmd_right_select = 3'd5;
    end else if (!right && count == 6'd0) begin
      cmd_right_select = 3'd6;
    end else if (right_tail && right_column == top_stage) begin
      cmd_total_read = 1'b1;
      cmd_total_address = 8'd192 + 8'(right_writer_place - tail_start);
      cmd_right_select = 3'd3;
    end else if (right_tail) begin
      cmd_channel_read = 1'b1;
      cmd_channel_address = 8'd32 + {right_column, 4'd0} + 8'(right_writer_place - tail_start);
      cmd_right_select = 3'd4;
    end else begin
      cmd_state_read[mod3(right_column + 4'd2)] = 1'b1;
      cmd_state_address[mod3(right_column + 4'd2)] = {1'b1, div3(right_column), word};
      cmd_right_select = {1'b0, mod3(right_column + 4'd2)};
    end

    // decisions and the previous sweep's bank
    if (!right && stage == 4'd0) begin
      cmd_decision = 1'b1;
      cmd_compare = count != 6'd0;
      cmd_write_target = count[0] ? 2'd2 : 2'd0;
      cmd_write_address = count[0] ? 8'd96 + 8'(word) : 8'd224 + 8'(word);
      cmd_old_macro = count[0] ? 2'd0 : 2'd2;
      if (count != 6'd0) begin
        cmd_state_read[cmd_old_macro] = 1'b1;
        cmd_state_address[cmd_old_macro] = count[0] ? 8'd224 + 8'(word) : 8'd96 + 8'(word);
      end
    end else if (own_tail && (!right || write_column == top_stage)) begin
      cmd_write_target = 2'd3;
      cmd_write_address = right ? 8'd192 + 8'(place - tail_start)
                                : {write_column, place[3:0] - tail_start[3:0]};
    end else if (own_tail) begin
      cmd_write_target = 2'd3;
      cmd_write_channel = 1'b1;
      cmd_write_address = 8'd32 + {write_column, 4'd0} + 8'(place - tail_start);
    end else begin
      cmd_write_target = right ? mod3(write_column + 4'd2) : mod3(write_column);
      cmd_write_address = right ? {1'b1, div3(write_column), word}
                                : {1'b0, div3(write_column), word};
    end
  end

endmodule

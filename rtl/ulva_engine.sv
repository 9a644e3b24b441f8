// Decoder engine with its block control, lane array, macro ports and output stream.
module ulva_engine #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 cfg_early_stop,
  input  logic [5:0]           cfg_iter_limit,

  // BLOCK HAND-OFF
  input  logic                 blk_valid,
  output logic                 blk_ready,
  input  logic                 blk_half,
  input  logic                 blk_code,
  input  logic [7:0]           blk_size,
  input  logic [5:0]           blk_rows,
  input  logic [5:0]           blk_cap,
  input  logic [15:0]          blk_tag,
  input  logic [10:0]          blk_info_bits,
  input  logic                 blk_illegal,
  input  logic                 blk_length_error,
  output logic                 eng_half,
  output logic                 eng_release,    // the engine gives up its half at this edge
  output logic                 rel_valid,
  output logic                 rel_half,

  // CHANNEL HALF
  // Next values of the macro port registers, which sit beside each stack.
  output logic [7:0]           ch_addr_next,
  output logic                 ch_ce_next,
  output logic                 ch_we_next,
  output logic [191:0]         ch_wdata_next,
  input  logic [191:0]         ch_rdata,

  // STATE AND TOTALS MACROS
  output logic [2:0][7:0]      st_addr,
  output logic [2:0]           st_ce,
  output logic [2:0]           st_we,
  output logic [2:0][255:0]    st_wdata,
  input  logic [2:0][255:0]    st_rdata,
  output logic [7:0]           tt_addr,
  output logic                 tt_ce,
  output logic                 tt_we,
  output logic [255:0]         tt_wdata,
  input  logic [255:0]         tt_rdata,

  // OUTPUT PACKER
  output logic                 pk_valid,
  input  logic                 pk_ready,
  output logic [1:0]           pk_type,
  output logic [63:0]          pk_data
);

  localparam int PORT_LANES = 32;
  localparam int USED = (LANES < PORT_LANES) ? LANES : PORT_LANES;
  localparam int GROUP = 8;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;
  localparam int POLAR_DEPTH = 6;
  localparam int LAST = 6;                     // last control pipeline stage
  localparam int AMOUNT_BITS = $clog2(LANES + 1);

  localparam logic [1:0] KIND_INIT = 2'd0;
  localparam logic [1:0] KIND_CHECK = 2'd1;
  localparam logic [1:0] KIND_VARIABLE = 2'd2;

  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_WORD = 2'd1;
  localparam logic [1:0] BEAT_STATUS = 2'd2;

  // BLOCK PARAMETERS
  logic        half;
  logic        polar;
  logic [7:0]  zc;
  logic [5:0]  rows;
  logic [5:0]  cap;
  logic        early_stop;
  logic [15:0] tag;
  logic [10:0] info_bits;
  logic        illegal;
  logic        length_error;
  logic [2:0]  words;
  logic [5:0]  lanes_used;
  logic [2:0]  shift_set;
  logic [3:0]  order;

  logic [2:0]  words_next;
  logic [5:0]  lanes_next;
  logic [2:0]  set_next;
  logic [7:0]  odd_part;

  always_comb begin
    if (blk_size <= 8'd32) begin
      words_next = 3'd1;
      lanes_next = 6'(blk_size);
    end else if (blk_size <= 8'd64) begin
      words_next = 3'd2;
      lanes_next = 6'(blk_size >> 1);
    end else if (blk_size == 8'd72 || blk_size == 8'd96) begin
      words_next = 3'd3;
      lanes_next = (blk_size == 8'd72) ? 6'd24 : 6'd32;
    end else begin
      words_next = 3'd4;
      lanes_next = 6'(blk_size >> 2);
    end
    odd_part = blk_size;
    for (int step = 0; step < 7; step++) begin
      if (odd_part != 8'd0 && !odd_part[0]) begin
        odd_part = odd_part >> 1;
      end
    end
    set_next = odd_part[3:1];
  end

  // BLOCK CONTROL
  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    INIT,
    CHECK,
    DECIDE,
    VARIABLE,
    POLAR,
    UNLOAD,
    STATUS,
    RELEASE
  } block_state_t;

  block_state_t state;
  logic [5:0]   iteration;
  logic         converged;
  logic         at_cap;
  logic         syndrome_fail;
  logic         pipeline_empty;
  logic         queue_empty;
  logic         fifo_room;
  logic         fifo_empty;
  logic         unload_done;
  logic         walk_busy;
  logic         polar_done;
  logic [5:0]   polar_iterations;
  logic         polar_converged;
  logic         polar_at_cap;
  logic         phase_drained;

  logic         walk_start;
  logic [1:0]   walk_kind;
  logic         fill_start;
  logic         polar_start;
  logic         unload_start;
  logic         push_header;
  logic         push_status;

  assign phase_drained = !walk_busy && pipeline_empty && queue_empty;

  always_comb begin
    walk_start = 1'b0;
    walk_kind = KIND_INIT;
    fill_start = 1'b0;
    polar_start = 1'b0;
    unload_start = 1'b0;
    push_header = 1'b0;
    push_status = 1'b0;
    case (state)
      HEADER: begin
        push_header = 1'b1;
        if (!(illegal || length_error)) begin
          walk_start = !polar;
          fill_start = !polar;
          polar_start = polar;
        end
      end
      INIT: begin
        if (phase_drained) begin
          walk_start = 1'b1;
          walk_kind = KIND_CHECK;
          fill_start = 1'b1;
        end
      end
      DECIDE: begin
        if (!((!syndrome_fail && early_stop) || iteration == cap)) begin
          walk_start = 1'b1;
          walk_kind = KIND_VARIABLE;
        end else begin
          unload_start = 1'b1;
        end
      end
      VARIABLE: begin
        if (phase_drained) begin
          walk_start = 1'b1;
          walk_kind = KIND_CHECK;
          fill_start = 1'b1;
        end
      end
      POLAR: begin
        unload_start = polar_done;
      end
      STATUS: begin
        push_status = fifo_room;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      half <= 1'b0;
      iteration <= 6'd0;
      converged <= 1'b0;
      at_cap <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (blk_valid) begin
            state <= HEADER;
            half <= blk_half;
            iteration <= 6'd0;
            converged <= 1'b0;
            at_cap <= 1'b0;
          end
        end
        HEADER: begin
          if (illegal || length_error) begin
            state <= STATUS;
          end else begin
            state <= block_state_t'(polar ? POLAR : INIT);
          end
        end
        INIT: begin
          if (phase_drained) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (phase_drained) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!syndrome_fail && early_stop) begin
            state <= UNLOAD;
            converged <= 1'b1;
          end else if (iteration == cap) begin
            state <= UNLOAD;
            converged <= !syndrome_fail;
            at_cap <= 1'b1;
          end else begin
            state <= VARIABLE;
          end
        end
        VARIABLE: begin
          if (phase_drained) begin
            state <= CHECK;
            iteration <= iteration + 6'd1;
          end
        end
        POLAR: begin
          if (polar_done) begin
            state <= UNLOAD;
            iteration <= polar_iterations;
            converged <= polar_converged;
            at_cap <= polar_at_cap;
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            state <= STATUS;
          end
        end
        STATUS: begin
          if (fifo_room) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (fifo_empty) begin
            state <= IDLE;
            rel_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && blk_valid) begin
      polar <= blk_code;
      zc <= blk_size;
      rows <= blk_rows;
      cap <= (blk_cap < cfg_iter_limit) ? blk_cap : cfg_iter_limit;
      early_stop <= cfg_early_stop;
      tag <= blk_tag;
      info_bits <= blk_info_bits;
      illegal <= blk_illegal;
      length_error <= blk_length_error;
      words <= words_next;
      lanes_used <= blk_code ? 6'd32 : lanes_next;
      shift_set <= set_next;
      order <= blk_size[3:0];
    end
  end

  assign blk_ready = state == IDLE;
  assign eng_half = half;
  assign rel_half = half;

  // An unused state code also returns to IDLE.
  assign eng_release = (state == RELEASE) ? fifo_empty : (state > RELEASE);

  // LDPC WALK AND DE-INTERLEAVE BUFFER
  logic       cmd_valid;
  logic [1:0] cmd_kind;
  logic       cmd_first;
  logic       cmd_last;
  logic [3:0] cmd_position;
  logic [7:0] cmd_total_address;
  logic [7:0] cmd_state_address;
  logic [5:0] cmd_amount;
  logic [5:0] cmd_column;
  logic [1:0] cmd_word;
  logic       walk_hold;
  logic       ldpc_issue;

  ulva_ldpc_walk u_walk (
    .clk               (clk),
    .rst               (rst),
    .start             (walk_start),
    .start_kind        (walk_kind),
    .zc                (zc),
    .words             (words),
    .lanes_used        (lanes_used),
    .rows              (rows),
    .shift_set         (shift_set),
    .hold              (walk_hold),
    .busy              (walk_busy),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .cmd_first         (cmd_first),
    .cmd_last          (cmd_last),
    .cmd_position      (cmd_position),
    .cmd_total_address (cmd_total_address),
    .cmd_state_address (cmd_state_address),
    .cmd_amount        (cmd_amount),
    .cmd_column        (cmd_column),
    .cmd_word          (cmd_word)
  );

  logic                 fill_read;
  logic [7:0]           fill_address;
  logic [5:0]           filled;
  logic                 release_column;
  logic                 take_slot;
  logic [1:0]           take_word;
  logic [LANES*6-1:0]   channel_word;
  logic [LANES*6-1:0]   channel_capture_lanes;
  logic [191:0]         ch_capture;

  always_comb begin
    channel_capture_lanes = '0;
    for (int lane = 0; lane < USED; lane++) begin
      channel_capture_lanes[lane*6 +: 6] = ch_capture[lane*6 +: 6];
    end
  end

  ulva_deinterleave #(.LANES(LANES)) u_deinterleave (
    .clk            (clk),
    .rst            (rst),
    .start          (fill_start),
    .zc             (zc),
    .words          (words),
    .columns_used   (rows + 6'd10),
    .read_request   (fill_read),
    .read_address   (fill_address),
    .read_data      (channel_capture_lanes),
    .release_column (release_column),
    .filled         (filled),
    .take_slot      (take_slot),
    .take_word      (take_word),
    .channel_word   (channel_word)
  );

  // A variable or init command waits until its column is in the buffer. The
  // walk never gets ahead of the filled columns, so an equality compare
  // serves, which is shorter on the walk's stall path than a magnitude one.
  assign walk_hold = cmd_valid && cmd_kind != KIND_CHECK && cmd_column == filled;
  assign ldpc_issue = cmd_valid && !walk_hold;
  assign release_column = ldpc_issue && cmd_kind != KIND_CHECK && cmd_first
                          && cmd_word == 2'(words - 3'd1);

  // POLAR WALK
  logic       polar_valid;
  logic       polar_sweep_start;
  logic [2:0] polar_state_read;
  logic [7:0] polar_state_address [3];
  logic       polar_total_read;
  logic [7:0] polar_total_address;
  logic       polar_channel_read;
  logic [7:0] polar_channel_address;
  logic [2:0] polar_left_select;
  logic [2:0] polar_right_select;
  logic       polar_right_stage;
  logic       polar_mask_half;
  logic       polar_pair_lanes;
  logic [2:0] polar_stage;
  logic       polar_upper_word;
  logic [5:0] polar_forward_amount;
  logic [5:0] polar_reverse_amount;
  logic       polar_compare;
  logic [1:0] polar_old_macro;
  logic [1:0] polar_write_target;
  logic       polar_write_channel;
  logic [7:0] polar_write_address;
  logic       polar_decision;
  logic       decision_bank;
  logic       differ;

  ulva_polar_walk #(.DEPTH(POLAR_DEPTH)) u_polar_walk (
    .clk                 (clk),
    .rst                 (rst),
    .start               (polar_start),
    .order               (order),
    .cap                 (cap),
    .early_stop          (early_stop),
    .differ              (differ),
    .pipeline_empty      (pipeline_empty),
    .done                (polar_done),
    .iterations          (polar_iterations),
    .converged           (polar_converged),
    .at_cap              (polar_at_cap),
    .cmd_valid           (polar_valid),
    .cmd_sweep_start     (polar_sweep_start),
    .cmd_state_read      (polar_state_read),
    .cmd_state_address   (polar_state_address),
    .cmd_total_read      (polar_total_read),
    .cmd_total_address   (polar_total_address),
    .cmd_channel_read    (polar_channel_read),
    .cmd_channel_address (polar_channel_address),
    .cmd_left_select     (polar_left_select),
    .cmd_right_select    (polar_right_select),
    .cmd_right_stage     (polar_right_stage),
    .cmd_mask_half       (polar_mask_half),
    .cmd_pair_lanes      (polar_pair_lanes),
    .cmd_stage           (polar_stage),
    .cmd_upper_word      (polar_upper_word),
    .cmd_forward_amount  (polar_forward_amount),
    .cmd_reverse_amount  (polar_reverse_amount),
    .cmd_compare         (polar_compare),
    .cmd_old_macro       (polar_old_macro),
    .cmd_write_target    (polar_write_target),
    .cmd_write_channel   (polar_write_channel),
    .cmd_write_address   (polar_write_address),
    .cmd_decision        (polar_decision),
    .decision_bank       (decision_bank)
  );

  // UNLOAD READS
  logic       unload_active;
  logic [5:0] unload_column;
  logic [1:0] unload_word;
  logic [4:0] unload_place;
  logic       unload_last;
  logic       unload_issue;
  logic [2:0] fifo_count;
  logic [1:0] unload_flight;

  always_comb begin
    if (polar) begin
      unload_last = unload_place == 5'((32'd1 << (order - 4'd5)) - 1);
    end else begin
      unload_last = unload_column == 6'd9 && unload_word == 2'(words - 3'd1);
    end
    unload_issue = unload_active && (32'(fifo_count) + 32'(unload_flight) < 3);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_active <= 1'b0;
      unload_column <= 6'd0;
      unload_word <= 2'd0;
      unload_place <= 5'd0;
    end else if (unload_start) begin
      unload_active <= 1'b1;
      unload_column <= 6'd0;
      unload_word <= 2'd0;
      unload_place <= 5'd0;
    end else if (unload_issue) begin
      unload_place <= unload_place + 5'd1;
      if (unload_word == 2'(words - 3'd1)) begin
        unload_word <= 2'd0;
        unload_column <= unload_column + 6'd1;
      end else begin
        unload_word <= unload_word + 2'd1;
      end
      if (unload_last) begin
        unload_active <= 1'b0;
      end
    end
  end

  // CONTROL PIPELINE
  // Stage 0 is the cycle in which the macro address registers hold a read.
  logic [LAST:0] ctl_valid;
  logic [LAST:0] ctl_check;
  logic [5:0]    ctl_variable;
  logic [5:0]    ctl_polar;
  logic [2:0]    ctl_unload;
  logic [LAST:0] ctl_first;
  logic [LAST:0] ctl_last;
  logic [LAST:0] ctl_zero;
  logic [3:0]    ctl_position      [LAST+1];
  logic [7:0]    ctl_state_address [LAST+1];
  logic [7:0]    ctl_total_address [LAST+1];
  logic [5:0]    ctl_amount        [LAST+1];
  logic [5:0]    ctl_reverse       [LAST+1];
  logic          ctl_slot          [LAST+1];
  logic [1:0]    ctl_word          [LAST+1];
  logic [2:0]    ctl_left          [LAST+1];
  logic [2:0]    ctl_right         [LAST+1];
  logic          ctl_right_stage   [LAST+1];
  logic          ctl_mask_half     [LAST+1];
  logic          ctl_pair_lanes    [LAST+1];
  logic [2:0]    ctl_stage         [LAST+1];
  logic          ctl_upper_word    [LAST+1];
  logic          ctl_compare       [LAST+1];
  logic [1:0]    ctl_old_macro     [LAST+1];
  logic [1:0]    ctl_write_target  [LAST+1];
  logic          ctl_write_channel [LAST+1];
  logic [7:0]    ctl_write_address [LAST+1];
  logic          ctl_decision      [LAST+1];

  logic          issue_ldpc_read;
  logic          state_read_now;

  always_comb begin
    issue_ldpc_read = ldpc_issue;
    state_read_now = (ldpc_issue && cmd_kind == KIND_VARIABLE)
                     || (ldpc_issue && cmd_kind == KIND_CHECK && cmd_first && iteration != 6'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid <= '0;
      ctl_check <= '0;
      ctl_variable <= '0;
      ctl_polar <= '0;
      ctl_unload <= '0;
    end else begin
      ctl_valid <= {ctl_valid[LAST-1:0], issue_ldpc_read || polar_valid || unload_issue};
      ctl_check <= {ctl_check[LAST-1:0], issue_ldpc_read && cmd_kind == KIND_CHECK};
      ctl_variable <= {ctl_variable[4:0], issue_ldpc_read && cmd_kind != KIND_CHECK};
      ctl_polar <= {ctl_polar[4:0], polar_valid};
      ctl_unload <= {ctl_unload[1:0], unload_issue};
    end
  end

  always_ff @(posedge clk) begin
    ctl_first[0] <= cmd_first;
    ctl_last[0] <= cmd_last;
    ctl_zero[0] <= (cmd_kind == KIND_CHECK) ? iteration == 6'd0 : cmd_kind == KIND_INIT;
    ctl_position[0] <= cmd_position;
    ctl_state_address[0] <= cmd_state_address;
    ctl_total_address[0] <= cmd_total_address;
    ctl_amount[0] <= polar_valid ? polar_forward_amount : cmd_amount;
    ctl_reverse[0] <= polar_valid ? polar_reverse_amount : cmd_amount;
    ctl_slot[0] <= cmd_column[0];
    ctl_word[0] <= cmd_word;
    ctl_left[0] <= polar_left_select;
    ctl_right[0] <= polar_right_select;
    ctl_right_stage[0] <= polar_right_stage;
    ctl_mask_half[0] <= unload_issue ? unload_place[0] : polar_mask_half;
    ctl_pair_lanes[0] <= polar_pair_lanes;
    ctl_stage[0] <= polar_stage;
    ctl_upper_word[0] <= polar_upper_word;
    ctl_compare[0] <= polar_compare;
    ctl_old_macro[0] <= polar_old_macro;
    ctl_write_target[0] <= polar_write_target;
    ctl_write_channel[0] <= polar_write_channel;
    ctl_write_address[0] <= polar_write_address;
    ctl_decision[0] <= polar_decision;
    for (int stage = 1; stage <= LAST; stage++) begin
      ctl_first[stage] <= ctl_first[stage-1];
      ctl_last[stage] <= ctl_last[stage-1];
      ctl_zero[stage] <= ctl_zero[stage-1];
      ctl_position[stage] <= ctl_position[stage-1];
      ctl_state_address[stage] <= ctl_state_address[stage-1];
      ctl_total_address[stage] <= ctl_total_address[stage-1];
      ctl_amount[stage] <= ctl_amount[stage-1];
      ctl_reverse[stage] <= ctl_reverse[stage-1];
      ctl_slot[stage] <= ctl_slot[stage-1];
      ctl_word[stage] <= ctl_word[stage-1];
      ctl_left[stage] <= ctl_left[stage-1];
      ctl_right[stage] <= ctl_right[stage-1];
      ctl_right_stage[stage] <= ctl_right_stage[stage-1];
      ctl_mask_half[stage] <= ctl_mask_half[stage-1];
      ctl_pair_lanes[stage] <= ctl_pair_lanes[stage-1];
      ctl_stage[stage] <= ctl_stage[stage-1];
      ctl_upper_word[stage] <= ctl_upper_word[stage-1];
      ctl_compare[stage] <= ctl_compare[stage-1];
      ctl_old_macro[stage] <= ctl_old_macro[stage-1];
      ctl_write_target[stage] <= ctl_write_target[stage-1];
      ctl_write_channel[stage] <= ctl_write_channel[stage-1];
      ctl_write_address[stage] <= ctl_write_address[stage-1];
      ctl_decision[stage] <= ctl_decision[stage-1];
    end
  end

  assign pipeline_empty = ctl_valid == '0;

  // CAPTURE REGISTERS
  // Read data is valid in the cycle after the address cycle and is captured
  // beside the macro; the state capture holds a row word's old state through
  // all of its phase 1 edges.
  logic [2:0]          state_read_1;
  logic                total_read_1;
  logic                channel_read_0;   // channel read at the macro in this cycle
  logic                channel_read_1;
  logic [2:0][255:0]   st_capture;
  logic [255:0]        tt_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_read_1 <= 3'b000;
      total_read_1 <= 1'b0;
      channel_read_0 <= 1'b0;
      channel_read_1 <= 1'b0;
    end else begin
      state_read_1 <= st_ce & ~st_we;
      total_read_1 <= tt_ce && !tt_we;
      channel_read_0 <= ch_ce_next && !ch_we_next;
      channel_read_1 <= channel_read_0;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (state_read_1[macro]) begin
        st_capture[macro] <= st_rdata[macro];
      end
    end
    if (total_read_1) begin
      tt_capture <= tt_rdata;
    end
    if (channel_read_1) begin
      ch_capture <= ch_rdata;
    end
  end

  // LANE CLOCK GROUPS
  // Groups wholly above L keep their clock stopped for the block.
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_enable <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_enable[group] <= (state != IDLE && state != HEADER)
                               && (polar || 32'(lanes_used) > group * GROUP);
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    ulva_clock_gate u_gate (
      .clk     (clk),
      .en      (group_enable[group]),
      .test_en (test_en),
      .gclk    (group_clock[group])
    );
  end

  // NETWORKS
  logic [LANES*8-1:0] forward_in;
  logic [LANES*8-1:0] forward_out;
  logic [LANES*6-1:0] reverse_in;
  logic [LANES*6-1:0] reverse_out;

  ulva_rotator #(.LANES(LANES), .WIDTH(8)) u_forward (
    .clk      (clk),
    .in_data  (forward_in),
    .amount   (AMOUNT_BITS'(ctl_amount[2])),
    .length   (AMOUNT_BITS'(lanes_used)),
    .out_data (forward_out)
  );

  ulva_rotator #(.LANES(LANES), .WIDTH(6)) u_reverse (
    .clk      (clk),
    .in_data  (reverse_in),
    .amount   (AMOUNT_BITS'(ctl_reverse[2])),
    .length   (AMOUNT_BITS'(lanes_used)),
    .out_data (reverse_out)
  );

  // LANES
  logic [LANES*24-1:0] check_state;
  logic [LANES-1:0]    syndrome;
  logic [LANES*8-1:0]  total_out;
  logic [LANES*6-1:0]  polar_out;
  logic [LANES-1:0]    decision;
  logic [LANES-1:0]    lane_active;
  logic                check_update;
  logic                pair_upper_now;

  assign check_update = ctl_check[5];
  assign pair_upper_now = ctl_polar[4] && ctl_upper_word[4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PORT = (lane < PORT_LANES) ? lane : 0;

    logic upper;
    assign upper = ctl_pair_lanes[4] && ((32'(PORT) >> ctl_stage[4]) & 32'd1) == 32'd0;

    // Every lane keeps its own copy of its cycle 2 controls, on its group
    // clock, because one register for all lanes needed a buffer tree that
    // took a quarter of the period ahead of the lane logic. keep stops
    // synthesis from merging the copies again.
    logic [3:0] lane_position;
    logic       lane_zero;
    logic       lane_polar;
    logic [2:0] lane_left;
    logic [2:0] lane_right;
    logic       lane_right_stage;
    logic       lane_mask_half;

    (* keep *) always_ff @(posedge group_clock[lane / GROUP]) begin
      lane_position <= ctl_position[1];
      lane_zero <= ctl_zero[1];
      lane_polar <= ctl_polar[1];
      lane_left <= ctl_left[1];
      lane_right <= ctl_right[1];
      lane_right_stage <= ctl_right_stage[1];
      lane_mask_half <= ctl_mask_half[1];
    end

    assign lane_active[lane] = 32'(lanes_used) > lane;

    ulva_lane u_lane (
      .clk            (group_clock[lane / GROUP]),
      .state_in       ({st_capture[2][PORT*8 +: 8], st_capture[1][PORT*8 +: 8],
                        st_capture[0][PORT*8 +: 8]}),
      .total_in       (tt_capture[PORT*8 +: 8]),
      .channel_in     (ch_capture[PORT*6 +: 6]),
      .frozen_in      (lane_mask_half ? ch_capture[32 + PORT] : ch_capture[PORT]),
      .position       (lane_position),
      .c2v_zero       (lane_zero),
      .polar          (lane_polar),
      .left_select    (lane_left),
      .right_select   (lane_right),
      .right_stage    (lane_right_stage),
      .forward_in     (forward_in[lane*8 +: 8]),
      .reverse_in     (reverse_in[lane*6 +: 6]),
      .channel_word   (channel_word[lane*6 +: 6]),
      .channel_load   (ctl_variable[3] && ctl_first[3]),
      .forward_out    (forward_out[lane*8 +: 8]),
      .reverse_out    (reverse_out[lane*6 +: 6]),
      .v2c_enable     (ctl_check[4]),
      .sum_enable     (ctl_variable[4]),
      .sum_first      (ctl_first[4]),
      .pair_lanes     (ctl_pair_lanes[4]),
      .upper_lane     (upper),
      .pair_upper     (pair_upper_now),
      .check_enable   (check_update),
      .check_first    (ctl_first[5]),
      .check_position (ctl_position[5]),
      .check_state    (check_state[lane*24 +: 24]),
      .syndrome       (syndrome[lane]),
      .total_out      (total_out[lane*8 +: 8]),
      .polar_out      (polar_out[lane*6 +: 6]),
      .decision       (decision[lane])
    );
  end

  assign take_slot = ctl_slot[3];
  assign take_word = ctl_word[3];

  // ROW SYNDROME
  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_fail <= 1'b0;
    end else if (walk_start && walk_kind == KIND_CHECK) begin
      syndrome_fail <= 1'b0;
    end else if (ctl_check[LAST] && ctl_last[LAST] && (syndrome & lane_active) != '0) begin
      syndrome_fail <= 1'b1;
    end
  end

  // DECISION COMPARE
  logic [PORT_LANES-1:0] old_decision [3:5];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORT_LANES; lane++) begin
      // Shifted and cut, as Icarus 13 rejects a bit select after a variable packed index.
      old_decision[3][lane] <= 1'(st_capture[ctl_old_macro[2]] >> (lane*8));
    end
    old_decision[4] <= old_decision[3];
    old_decision[5] <= old_decision[4];
  end

  logic [PORT_LANES-1:0] new_decision;

  always_comb begin
    new_decision = '0;
    for (int lane = 0; lane < USED; lane++) begin
      new_decision[lane] = decision[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      differ <= 1'b0;
    end else if (polar_sweep_start) begin
      differ <= 1'b0;
    end else if (ctl_polar[5] && ctl_compare[5] && new_decision != old_decision[5]) begin
      differ <= 1'b1;
    end
  end

  // STATE WRITE QUEUE
  // Phase 1 writes a row word's state after its last edge, on the macros it
  // reads at each row word's first edge. Entry 0 is the macros' write data
  // register itself, which may hold a write across a read.
  logic                push;
  logic [767:0]        push_data;
  logic [7:0]          push_address;
  logic                entry0_valid;
  logic                entry0_issued;
  logic [7:0]          entry0_address;
  logic                entry1_valid;
  logic [767:0]        entry1_data;
  logic [7:0]          entry1_address;
  logic                entry0_free;
  logic                entry0_load;
  logic [767:0]        entry0_source;
  logic [7:0]          entry0_source_address;
  logic                queue_write;

  always_comb begin
    push = ctl_check[LAST] && ctl_last[LAST];
    push_address = ctl_state_address[LAST];
    push_data = '0;
    for (int lane = 0; lane < USED; lane++) begin
      for (int macro = 0; macro < 3; macro++) begin
        push_data[macro*256 + lane*8 +: 8] = check_state[lane*24 + macro*8 +: 8];
      end
    end
    entry0_free = !entry0_valid || entry0_issued;
    entry0_load = entry0_free && (entry1_valid || push);
    entry0_source = entry1_valid ? entry1_data : push_data;
    entry0_source_address = entry1_valid ? entry1_address : push_address;
    queue_write = !state_read_now && (entry0_load || (entry0_valid && !entry0_issued));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry0_valid <= 1'b0;
      entry0_issued <= 1'b0;
      entry1_valid <= 1'b0;
    end else begin
      if (entry0_load) begin
        entry0_valid <= 1'b1;
        entry0_address <= entry0_source_address;
        entry0_issued <= queue_write;
      end else if (entry0_free) begin
        entry0_valid <= 1'b0;
        entry0_issued <= 1'b0;
      end else if (queue_write) begin
        entry0_issued <= 1'b1;
      end
      if (entry0_load && entry1_valid) begin
        entry1_valid <= push;
        entry1_data <= push_data;
        entry1_address <= push_address;
      end else if (!entry0_free && push) begin
        entry1_valid <= 1'b1;
        entry1_data <= push_data;
        entry1_address <= push_address;
      end
    end
  end

  assign queue_empty = !entry0_valid && !entry1_valid;

  // MACRO PORT REGISTERS
  // Every macro is single port. The walks never give one macro two accesses
  // in a cycle; the assertions below check it.
  logic [2:0]       state_write_now;
  logic             total_write_now;
  logic             channel_write_now;
  logic [255:0]     polar_word;
  logic [255:0]     decision_word;
  logic [191:0]     polar_channel_word;
  logic [255:0]     totals_word;

  always_comb begin
    polar_word = '0;
    decision_word = '0;
    polar_channel_word = '0;
    totals_word = '0;
    for (int lane = 0; lane < USED; lane++) begin
      polar_word[lane*8 +: 6] = polar_out[lane*6 +: 6];
      decision_word[lane*8] = decision[lane];
      polar_channel_word[lane*6 +: 6] = polar_out[lane*6 +: 6];
      totals_word[lane*8 +: 8] = total_out[lane*8 +: 8];
    end
    for (int macro = 0; macro < 3; macro++) begin
      state_write_now[macro] = ctl_polar[5] && ctl_write_target[5] == 2'(macro);
    end
    total_write_now = (ctl_variable[5] && ctl_last[5])
                      || (ctl_polar[5] && ctl_write_target[5] == 2'd3 && !ctl_write_channel[5]);
    channel_write_now = ctl_polar[5] && ctl_write_target[5] == 2'd3 && ctl_write_channel[5];
  end

  logic [2:0] state_read_request;
  logic [7:0] state_read_address [3];

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      state_read_request[macro] = state_read_now || (polar_valid && polar_state_read[macro])
                                  || (unload_issue && polar
                                      && macro == (decision_bank ? 2 : 0));
      if (polar_valid) begin
        state_read_address[macro] = polar_state_address[macro];
      end else if (unload_issue) begin
        state_read_address[macro] = (decision_bank ? 8'd96 : 8'd224) + 8'(unload_place);
      end else begin
        state_read_address[macro] = cmd_state_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_ce <= 3'b000;
      st_we <= 3'b000;
      tt_ce <= 1'b0;
      tt_we <= 1'b0;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        st_ce[macro] <= state_read_request[macro] || queue_write || state_write_now[macro];
        st_we[macro] <= !state_read_request[macro] && (queue_write || state_write_now[macro]);
      end
      tt_ce <= (issue_ldpc_read && cmd_kind == KIND_CHECK) || (polar_valid && polar_total_read)
               || (unload_issue && !polar) || total_write_now;
      tt_we <= total_write_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (state_read_request[macro]) begin
        st_addr[macro] <= state_read_address[macro];
      end else if (queue_write) begin
        st_addr[macro] <= entry0_load ? entry0_source_address : entry0_address;
      end else if (state_write_now[macro]) begin
        st_addr[macro] <= ctl_write_address[5];
      end
      if (entry0_load) begin
        st_wdata[macro] <= entry0_source[macro*256 +: 256];
      end else if (state_write_now[macro]) begin
        st_wdata[macro] <= ctl_decision[5] ? decision_word : polar_word;
      end
    end

    if (issue_ldpc_read && cmd_kind == KIND_CHECK) begin
      tt_addr <= cmd_total_address;
    end else if (polar_valid && polar_total_read) begin
      tt_addr <= polar_total_address;
    end else if (unload_issue && !polar) begin
      tt_addr <= {unload_column, unload_word};
    end else if (ctl_variable[5] && ctl_last[5]) begin
      tt_addr <= ctl_total_address[5];
    end else if (total_write_now) begin
      tt_addr <= ctl_write_address[5];
    end
    if (ctl_variable[5] && ctl_last[5]) begin
      tt_wdata <= totals_word;
    end else if (total_write_now) begin
      tt_wdata <= polar_word;
    end
  end

  // CHANNEL HALF ACCESS
  // The port registers are in the top level beside the stacks. The address
  // and data matter only in a cycle that enables or writes the half.
  always_comb begin
    ch_ce_next = fill_read || (polar_valid && polar_channel_read) || (unload_issue && polar)
                 || channel_write_now;
    ch_we_next = channel_write_now;
    if (fill_read) begin
      ch_addr_next = fill_address;
    end else if (polar_valid && polar_channel_read) begin
      ch_addr_next = polar_channel_address;
    end else if (unload_issue && polar) begin
      ch_addr_next = 8'd224 + 8'(unload_place[4:1]);
    end else begin
      ch_addr_next = ctl_write_address[5];
    end
    ch_wdata_next = polar_channel_word;
  end

  // OUTPUT STREAM
  localparam int FIFO_DEPTH = 4;

  logic [65:0]  fifo_entry [FIFO_DEPTH];
  logic         fifo_pop;
  logic         fifo_push;
  logic [65:0]  fifo_in;
  logic [31:0]  unload_bits;
  logic [31:0]  unload_keep;
  logic [63:0]  header_data;
  logic [63:0]  status_data;
  logic         error_block;

  always_comb begin
    error_block = illegal || length_error;
    header_data = '0;
    header_data[24] = polar;
    if (!polar && !error_block) begin
      header_data[7:0] = zc;
      header_data[10:8] = words;
      header_data[21:16] = lanes_used;
    end
    status_data = '0;
    status_data[15:0] = tag;
    status_data[21:16] = error_block ? 6'd0 : iteration;
    status_data[22] = converged;
    status_data[23] = at_cap;
    status_data[24] = illegal;
    status_data[25] = length_error;
    status_data[26] = polar;
    status_data[42:32] = error_block ? 11'd0 : info_bits;

    unload_bits = '0;
    unload_keep = '0;
    for (int lane = 0; lane < PORT_LANES; lane++) begin
      if (polar) begin
        // Shifted and cut, as Icarus 13 rejects a bit select after a variable packed index.
        unload_bits[lane] = 1'(st_capture[decision_bank ? 2 : 0] >> (lane*8));
        unload_keep[lane] = !ch_capture[(ctl_mask_half[2] ? 32 : 0) + lane];
      end else begin
        unload_bits[lane] = tt_capture[lane*8 + 7];
        unload_keep[lane] = 32'(lanes_used) > lane;
      end
    end

    fifo_pop = pk_valid && pk_ready;
    fifo_push = push_header || push_status || ctl_unload[2];
    if (push_header) begin
      fifo_in = {BEAT_HEADER, header_data};
    end else if (push_status) begin
      fifo_in = {BEAT_STATUS, status_data};
    end else begin
      fifo_in = {BEAT_WORD, unload_keep, unload_bits};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      if (fifo_push && 32'(fifo_count) - 32'(fifo_pop) == index) begin
        fifo_entry[index] <= fifo_in;
      end else if (fifo_pop && index < FIFO_DEPTH - 1) begin
        fifo_entry[index] <= fifo_entry[index+1];
      end
    end
  end

  always_comb begin
    unload_flight = 2'(ctl_unload[0]) + 2'(ctl_unload[1]);
    fifo_room = fifo_count < 3'(FIFO_DEPTH);
    fifo_empty = fifo_count == 3'd0;
    unload_done = !unload_active && ctl_unload == 3'b000 && !unload_start;
  end

  assign pk_valid = fifo_count != 3'd0;
  assign pk_type = fifo_entry[0][65:64];
  assign pk_data = fifo_entry[0][63:0];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_write_queue_no_overflow: assert (!(push && !entry0_free && entry1_valid))
        else $error("state write queue overflow");
      a_total_single_access: assert (32'(issue_ldpc_read && cmd_kind == KIND_CHECK)
                                     + 32'(polar_valid && polar_total_read)
                                     + 32'(unload_issue && !polar) + 32'(total_write_now) <= 1)
        else $error("two accesses to the totals macro in one cycle");
      a_channel_single_access: assert (32'(fill_read) + 32'(polar_valid && polar_channel_read)
                                       + 32'(unload_issue && polar) + 32'(channel_write_now) <= 1)
        else $error("two accesses to the channel half in one cycle");
      a_fifo_no_overflow: assert (!(fifo_push && !fifo_pop && fifo_count == 3'(FIFO_DEPTH)))
        else $error("output stream overflow");
      a_walk_behind_fill: assert (!(cmd_valid && cmd_kind != KIND_CHECK) || cmd_column <= filled)
        else $error("walk column %0d ahead of the filled columns %0d", cmd_column, filled);
    end
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_state_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        a_state_single_access: assert (32'(state_read_request[macro]) + 32'(queue_write)
                                       + 32'(state_write_now[macro]) <= 1)
          else $error("two accesses to state macro %0d in one cycle", macro);
      end
    end
  end

  // A word in flight between its read and its write must not be read again.
  for (genvar stage = 0; stage <= 5; stage++) begin : g_polar_check
    logic in_flight;
    assign in_flight = polar_valid && ctl_polar[stage];

    always_ff @(posedge clk) begin
      if (!rst && in_flight) begin
        a_polar_read_after_write: assert (!(ctl_write_target[stage] != 2'd3
            && polar_state_read[ctl_write_target[stage]]
            && polar_state_address[ctl_write_target[stage]] == ctl_write_address[stage]))
          else $error("polar read of state macro %0d word %0d before its write",
                      ctl_write_target[stage], ctl_write_address[stage]);
        a_polar_tail_read_after_write: assert (!(ctl_write_target[stage] == 2'd3
            && ((polar_total_read && !ctl_write_channel[stage]
                 && polar_total_address == ctl_write_address[stage])
                || (polar_channel_read && ctl_write_channel[stage]
                    && polar_channel_address == ctl_write_address[stage]))))
          else $error("polar tail read before its write");
      end
    end
  end

endmodule

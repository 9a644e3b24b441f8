// LLR input writer with the descriptor queue, channel buffer writes and hand-off to the engine.
module ulva_llr_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,    // reset synchronizer output, gates the ready ports
  input  logic [1:0]   lead,
  input  logic         cfg_job_enable,
  input  logic         cfg_loaded,

  // LLR PORT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [191:0] in_data,

  // JOB PORT
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,

  // CHANNEL BUFFER WRITES
  // Next values of the macro port registers, which sit beside each stack.
  output logic         wr_half_next,
  output logic [2:0]   wr_ce_next,
  output logic [7:0]   wr_addr_next,
  output logic [191:0] wr_data_next,

  // HAND-OFF
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_half,
  output logic         blk_code,
  output logic [7:0]   blk_size,
  output logic [5:0]   blk_rows,
  output logic [5:0]   blk_cap,
  output logic [15:0]  blk_tag,
  output logic [10:0]  blk_info_bits,
  output logic         blk_illegal,
  output logic         blk_length_error,
  input  logic         rel_valid,
  input  logic         rel_half,
  input  logic         status_shown     // a status beat enters the output register
);

  typedef struct packed {
    logic        valid;
    logic [1:0]  code;
    logic [7:0]  size;
    logic [5:0]  rows;
    logic [5:0]  cap;
    logic [15:0] tag;
    logic        illegal;
    logic [7:0]  beats;
    logic [10:0] info_bits;
    logic        has_half;
    logic        half;
    logic        counted;     // its beats are part of the LLR port's space
  } job_t;

  // LLR PORT REGISTERS
  logic         in_ready_q;
  logic         in_ready_prev;
  logic         in_take_q;
  logic         in_last_q;
  logic [191:0] in_data_q;
  logic         in_held;
  logic         in_accept;
  logic         in_take;

  assign in_ready = in_ready_q & rst_n_async;

  // A0 takes a beat on valid and ready, B1 on valid and the ready of the cycle
  // before. Reset gates both, so the edge on which reset is asserted takes nothing.
  assign in_accept = (lead[1] ? in_ready_prev : in_ready_q) & rst_n_async;
  assign in_take = in_valid & in_accept;

  // JOB PORT REGISTERS
  logic        job_ready_q;
  logic        job_take_q;
  logic [63:0] job_data_q;
  logic        job_take;

  assign job_ready = job_ready_q & rst_n_async;
  assign job_take = job_valid & job_ready;

  // QUEUE STATE
  job_t        head;
  job_t        second;
  logic [1:0]  entries;           // descriptors taken and not yet handed off
  logic [1:0]  half_busy;

  logic [7:0]  head_remaining;
  logic [7:0]  head_address;
  logic        head_drain;
  logic        head_length_error;
  logic        head_done;         // finished, waiting for the hand-off register
  logic        head_masks_taken;
  logic        head_mask_done;
  logic [10:0] head_info_bits;

  logic        mask_phase;        // the next job beat is a frozen-mask beat
  logic [3:0]  mask_index;
  logic        mask_count_valid;
  logic        mask_count_last;
  logic [5:0]  mask_count_low;   // information flags in bits 31:0 of the beat
  logic [5:0]  mask_count_high;  // and in bits 63:32

  // LLR BEATS
  logic beat_present;
  logic head_live;
  logic beat_consume;
  logic beat_keep;
  logic llr_write;
  logic llr_finish;
  logic drain_start;
  logic length_error_now;

  assign beat_present = in_take_q | in_held;
  assign head_live = head.valid & head.counted & ~head_done;
  assign beat_consume = beat_present & head_live;

  // A beat that arrives with no block to take it is held in the port register
  // as the next block's first beat. Only B1 does this, when a block ends on
  // in_last before its counted end and the next block has no buffer yet.
  assign beat_keep = beat_present & ~head_live;

  assign llr_write = beat_consume & ~head_drain;
  assign llr_finish = beat_consume & in_last_q;
  assign drain_start = beat_consume & ~head_drain & ~in_last_q & (head_remaining == 8'd1);
  assign length_error_now = (llr_finish & ~head_drain & (head_remaining != 8'd1)) | drain_start;

  // LLR READY
  // The space is worked out after the beat now in the port register, then for
  // the three cases of the beat that the coming edge may take.
  logic [7:0] next_beats;
  logic [7:0] rest_beats;         // rest of the block the next beat belongs to
  logic [7:0] after_beats;        // the counted block after it
  logic       rest_drain;
  logic [8:0] space;
  logic [1:0] threshold;
  logic       ready_idle;
  logic       ready_take_more;
  logic       ready_take_last;
  logic       in_ready_next;

  assign next_beats = (second.valid & second.counted) ? second.beats : 8'd0;

  always_comb begin
    rest_beats = 8'd0;
    after_beats = 8'd0;
    rest_drain = 1'b0;
    if (head_live) begin
      if (beat_present & in_last_q) begin
        rest_beats = next_beats;
      end else if (head_drain | (beat_present & (head_remaining == 8'd1))) begin
        after_beats = next_beats;
        rest_drain = 1'b1;
      end else begin
        rest_beats = head_remaining - 8'(beat_present);
        after_beats = next_beats;
      end
    end
  end

  assign space = 9'(rest_beats) + 9'(after_beats);
  assign threshold = in_ready ? lead : 2'd1;

  assign ready_idle = ~beat_keep & (rest_drain | (space >= 9'(threshold)));
  assign ready_take_more = ~beat_keep & (rest_drain | (rest_beats == 8'd1) |
                           ((rest_beats >= 8'd2) & (space > 9'(threshold))));
  assign ready_take_last = ~beat_keep & (rest_drain | (rest_beats != 8'd0)) &
                           (after_beats >= 8'(threshold));

  assign in_ready_next = in_take ? (in_last ? ready_take_last : ready_take_more) : ready_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
      in_ready_prev <= 1'b0;
      in_take_q <= 1'b0;
      in_held <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next;
      in_ready_prev <= in_ready;
      in_take_q <= in_take;
      in_held <= beat_keep;
    end
  end

  // The data register stops loading while it holds a beat. No beat can be
  // taken then, because ready was low for the two cycles before.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_last_q <= 1'b0;
      in_data_q <= '0;
    end else if (!beat_keep) begin
      in_last_q <= in_last;
      in_data_q <= in_data;
    end
  end

  // JOB BEATS
  logic       descriptor_taken;
  logic       mask_taken;
  logic       mask_write;
  logic       mask_phase_next;
  logic [3:0] mask_index_next;
  logic [1:0] entries_next;
  logic       pop;
  logic       handoff_free;
  logic       head_finish;
  logic       head_finished;

  assign descriptor_taken = job_take_q & ~mask_phase;
  assign mask_taken = job_take_q & mask_phase;
  assign mask_write = mask_taken & ~head.illegal;

  always_comb begin
    mask_phase_next = mask_phase;
    mask_index_next = mask_index;
    if (descriptor_taken) begin
      mask_phase_next = job_data_q[1:0] == 2'd1;
      mask_index_next = 4'd0;
    end else if (mask_taken) begin
      mask_phase_next = mask_index != 4'd15;
      mask_index_next = mask_index + 4'd1;
    end
  end

  assign entries_next = entries + 2'(descriptor_taken) - 2'(pop);

  // JOB READY
  // Mask beats go only to the head block once it holds a buffer, so they never
  // meet an LLR write.
  logic cfg_open;
  logic room;
  logic mask_open;
  logic mask_last_next;
  logic job_ready_idle;
  logic job_ready_take;

  assign cfg_open = cfg_loaded & cfg_job_enable;
  assign room = cfg_open & (entries_next < 2'd2);
  assign mask_open = head.valid & (head.code == 2'd1) & head.has_half & ~head_masks_taken;
  assign mask_last_next = mask_phase_next & (mask_index_next == 4'd15);

  assign job_ready_idle = mask_phase_next ? mask_open : room;
  assign job_ready_take = mask_phase_next ? (mask_last_next ? room : mask_open) :
                          (cfg_open & (entries_next == 2'd0) & (job_data[1:0] != 2'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_ready_q <= 1'b0;
      job_take_q <= 1'b0;
      job_data_q <= '0;
      mask_phase <= 1'b0;
      mask_index <= '0;
      entries <= '0;
    end else begin
      job_ready_q <= job_take ? job_ready_take : job_ready_idle;
      job_take_q <= job_take;
      job_data_q <= job_data;
      mask_phase <= mask_phase_next;
      mask_index <= mask_index_next;
      entries <= entries_next;
    end
  end

  // DESCRIPTOR DECODE
  logic        push;
  job_t        pushed;
  logic [1:0]  pushed_code;
  logic [7:0]  pushed_size;
  logic [5:0]  pushed_rows;
  logic [5:0]  pushed_cap;
  logic [15:0] pushed_tag;
  logic        pushed_illegal;
  logic [7:0]  pushed_beats;
  logic [10:0] pushed_info_bits;

  ulva_job_decode u_decode (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (descriptor_taken),
    .descriptor   (job_data_q),
    .out_valid    (push),
    .out_code     (pushed_code),
    .out_size     (pushed_size),
    .out_rows     (pushed_rows),
    .out_cap      (pushed_cap),
    .out_tag      (pushed_tag),
    .out_illegal  (pushed_illegal),
    .out_beats    (pushed_beats),
    .out_info_bits(pushed_info_bits)
  );

  always_comb begin
    pushed = '0;
    pushed.valid = 1'b1;
    pushed.code = pushed_code;
    pushed.size = pushed_size;
    pushed.rows = pushed_rows;
    pushed.cap = pushed_cap;
    pushed.tag = pushed_tag;
    pushed.illegal = pushed_illegal;
    pushed.beats = pushed_beats;
    pushed.info_bits = pushed_info_bits;
  end

  // FROZEN MASK COUNT
  // K counts the clear flags below N. Beat i holds positions 64i to 64i+63.
  logic [63:0] mask_in_range;
  logic [63:0] information_flags;

  always_comb begin
    mask_in_range = '0;
    case (head.size[3:0])
      4'd5:    mask_in_range = (mask_index == 4'd0) ? 64'h0000_0000_FFFF_FFFF : 64'd0;
      4'd6:    mask_in_range = (mask_index == 4'd0) ? '1 : '0;
      4'd7:    mask_in_range = (mask_index < 4'd2) ? '1 : '0;
      4'd8:    mask_in_range = (mask_index < 4'd4) ? '1 : '0;
      4'd9:    mask_in_range = (mask_index < 4'd8) ? '1 : '0;
      default: mask_in_range = '1;
    endcase
  end

  assign information_flags = ~job_data_q & mask_in_range;

  // The two halves of a beat are counted apart and both are added to the
  // running count in the next cycle, which keeps a 64-bit count out of one
  // cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_count_valid <= 1'b0;
      mask_count_last <= 1'b0;
      mask_count_low <= '0;
      mask_count_high <= '0;
    end else begin
      mask_count_valid <= mask_taken;
      mask_count_last <= mask_taken & (mask_index == 4'd15);
      mask_count_low <= mask_taken ? 6'($countones(information_flags[31:0])) : 6'd0;
      mask_count_high <= mask_taken ? 6'($countones(information_flags[63:32])) : 6'd0;
    end
  end

  // BUFFERS
  logic       half_free;
  logic       free_half;
  logic       assign_head;
  logic       assign_second;
  logic       count_head;
  logic       count_second;
  logic [1:0] half_taken;
  logic [1:0] half_released;

  assign half_free = ~half_busy[0] | ~half_busy[1];
  assign free_half = half_busy[0];
  assign assign_head = head.valid & ~head.has_half & half_free;
  assign assign_second = ~assign_head & second.valid & ~second.has_half & head.has_half & half_free;

  assign half_taken = (assign_head | assign_second) ? (free_half ? 2'b10 : 2'b01) : 2'b00;
  // A buffer is free again once the engine has released it and its block's
  // status beat has reached the output port. Status beats leave in the order
  // the engine took the blocks, so a two-entry list of halves pairs them.
  logic [1:0] engine_done;
  logic [1:0] port_done;
  logic [1:0] order;
  logic [1:0] order_count;
  logic       engine_take;
  logic [1:0] engine_done_now;
  logic [1:0] port_done_now;

  assign engine_take = blk_valid & blk_ready;
  assign engine_done_now = engine_done | (rel_valid ? (rel_half ? 2'b10 : 2'b01) : 2'b00);
  assign port_done_now = port_done | (status_shown ? (order[0] ? 2'b10 : 2'b01) : 2'b00);
  assign half_released = engine_done_now & port_done_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_done <= '0;
      port_done <= '0;
      order <= '0;
      order_count <= '0;
    end else begin
      engine_done <= engine_done_now & ~half_released;
      port_done <= port_done_now & ~half_released;
      case ({engine_take, status_shown})
        2'b10: begin
          order[order_count[0]] <= blk_half;
          order_count <= order_count + 2'd1;
        end
        2'b01: begin
          order[0] <= order[1];
          order_count <= order_count - 2'd1;
        end
        2'b11: begin
          if (order_count == 2'd1)
            order[0] <= blk_half;
          else
            order <= {blk_half, order[1]};
        end
        default: ;
      endcase
    end
  end

  // A block joins the space once it has a buffer and, for polar, its mask.
  // The second block joins only behind a counted head.
  assign count_head = head.valid & head.has_half & ~head.counted & ~head.illegal &
                      ((head.code == 2'd0) | head_mask_done);
  assign count_second = second.valid & second.has_half & ~second.counted & ~second.illegal &
                        (second.code == 2'd0) & head.counted;

  // HEAD COMPLETION
  // An illegal job takes no LLR beats but still holds a buffer for its status.
  assign head_finish = llr_finish |
                       (head.valid & head.illegal & head.has_half & ~head_done &
                        ((head.code != 2'd1) | head_mask_done));
  assign head_finished = head_done | head_finish;
  assign handoff_free = ~blk_valid | blk_ready;
  assign pop = head_finished & handoff_free;

  // QUEUE
  job_t head_updated;
  job_t second_updated;
  job_t head_next;
  job_t second_next;
  logic head_enters;

  always_comb begin
    head_updated = head;
    second_updated = second;
    if (assign_head) begin
      head_updated.has_half = 1'b1;
      head_updated.half = free_half;
    end
    if (assign_second) begin
      second_updated.has_half = 1'b1;
      second_updated.half = free_half;
    end
    if (count_head)
      head_updated.counted = 1'b1;
    if (count_second)
      second_updated.counted = 1'b1;

    head_next = head_updated;
    second_next = second_updated;
    head_enters = 1'b0;
    if (pop) begin
      head_enters = 1'b1;
      if (second.valid) begin
        head_next = second_updated;
        second_next = push ? pushed : '0;
      end else begin
        head_next = push ? pushed : '0;
        second_next = '0;
      end
    end else if (push) begin
      if (head.valid) begin
        second_next = pushed;
      end else begin
        head_next = pushed;
        head_enters = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      second <= '0;
      half_busy <= '0;
    end else begin
      head <= head_next;
      second <= second_next;
      half_busy <= (half_busy | half_taken) & ~half_released;
    end
  end

  // HEAD STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      head_remaining <= '0;
      head_address <= '0;
      head_drain <= 1'b0;
      head_length_error <= 1'b0;
      head_done <= 1'b0;
      head_masks_taken <= 1'b0;
      head_mask_done <= 1'b0;
      head_info_bits <= '0;
    end else if (head_enters) begin
      head_remaining <= head_next.beats;
      head_address <= '0;
      head_drain <= 1'b0;
      head_length_error <= 1'b0;
      head_done <= 1'b0;
      head_masks_taken <= 1'b0;
      head_mask_done <= 1'b0;
      head_info_bits <= '0;
    end else begin
      if (llr_write) begin
        head_remaining <= head_remaining - 8'd1;
        head_address <= head_address + 8'd1;
      end
      if (drain_start)
        head_drain <= 1'b1;
      if (length_error_now)
        head_length_error <= 1'b1;
      if (head_finished)
        head_done <= 1'b1;
      if (mask_taken & (mask_index == 4'd15))
        head_masks_taken <= 1'b1;
      if (mask_count_valid)
        head_info_bits <= head_info_bits + 11'(mask_count_low) + 11'(mask_count_high);
      if (mask_count_valid & mask_count_last)
        head_mask_done <= 1'b1;
    end
  end

  // CHANNEL BUFFER WRITES
  // -32 is taken as -31, so every stored LLR has a 5-bit magnitude.
  logic [191:0] clamped;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      clamped[6*lane +: 6] = (in_data_q[6*lane +: 6] == 6'b100000) ? 6'b100001 : in_data_q[6*lane +: 6];
    end
  end

  // The frozen mask sits at word 224+i of the buffer, in the first macro only.
  // Half, address and data matter only in a cycle that writes.
  always_comb begin
    wr_ce_next = llr_write ? 3'b111 : (mask_write ? 3'b001 : 3'b000);
    wr_half_next = head.half;
    if (llr_write) begin
      wr_addr_next = head_address;
      wr_data_next = clamped;
    end else begin
      wr_addr_next = {4'hE, mask_index};
      wr_data_next = {128'd0, job_data_q};
    end
  end

  // HAND-OFF
  logic head_error;

  assign head_error = head.illegal | head_length_error | length_error_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      blk_half <= 1'b0;
      blk_code <= 1'b0;
      blk_size <= '0;
      blk_rows <= '0;
      blk_cap <= '0;
      blk_tag <= '0;
      blk_info_bits <= '0;
      blk_illegal <= 1'b0;
      blk_length_error <= 1'b0;
    end else if (pop) begin
      blk_valid <= 1'b1;
      blk_half <= head.half;
      blk_code <= head.code == 2'd1;
      blk_size <= head.size;
      blk_rows <= head.rows;
      blk_cap <= head.cap;
      blk_tag <= head.tag;
      blk_info_bits <= head_error ? 11'd0 : ((head.code == 2'd1) ? head_info_bits : head.info_bits);
      blk_illegal <= head.illegal;
      blk_length_error <= ~head.illegal & (head_length_error | length_error_now);
    end else if (blk_ready) begin
      blk_valid <= 1'b0;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    assert (rst_n_async || !(in_ready || job_ready || in_take || job_take))
      else $error("a beat was taken while the core is in reset");
    if (!rst) begin
      // More than lead beats left in the block after the one in the register,
      // and no in_last at this edge: in_ready must stay or go high.
      assert (!(head_live && !head_drain && !(beat_present && in_last_q) && !(in_take && in_last) &&
                (head_remaining >= 8'd1 + 8'(lead) + 8'(beat_present))) || in_ready_next)
        else $error("in_ready falls inside a block while space remains");
      assert (!(beat_keep && in_take))
        else $error("LLR beat taken while another is held");
      assert (!(llr_write && mask_write))
        else $error("LLR and mask writes in one cycle");
      assert (!(push && !pop && head.valid && second.valid))
        else $error("descriptor queue overflow");
      assert (!(status_shown && order_count == 2'd0))
        else $error("status beat of a block the engine never took");
    end
  end

endmodule

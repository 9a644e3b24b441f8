// Output packer that sends the information bits in 64-bit beats, then the status beat.
module ulva_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_async,    // reset synchronizer output, gates out_valid

  // ENGINE STREAM
  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic [1:0]  pk_type,
  input  logic [63:0] pk_data,

  // OUTPUT PORT
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [63:0] out_data,

  // BLOCK-DONE EVENT
  input  logic        status_free,
  output logic        status_shown,
  output logic        status_taken,
  output logic        status_converged,
  output logic        status_at_cap,
  output logic        status_error
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] WORD = 2'd1;
  localparam logic [1:0] STATUS = 2'd2;

  logic stage2_ready;
  logic stage3_ready;
  logic buffer_ready;

  // STAGE 1, COLUMN GATHER AND ROUTING
  logic [7:0]   lifting_size;
  logic [2:0]   words_per_column;
  logic         polar;
  logic [1:0]   word_index;
  logic [127:0] column;
  logic [127:0] emit_bits;
  logic [7:0]   emit_left;

  logic         header_beat;
  logic         word_beat;
  logic         status_beat;
  logic         emit_active;
  logic         emit_send;
  logic         emit_frees;
  logic         column_last;
  logic         ldpc_take;
  logic         polar_take;
  logic         status_move;

  assign header_beat = pk_valid & (pk_type == HEADER);
  assign word_beat = pk_valid & (pk_type == WORD);
  assign status_beat = pk_valid & (pk_type == STATUS);

  assign emit_active = emit_left != 8'd0;
  assign emit_send = emit_active & stage2_ready;
  assign emit_frees = ~emit_active | (emit_send & (emit_left <= 8'd32));
  assign column_last = {1'b0, word_index} == words_per_column - 3'd1;

  // A column's chunks never outnumber its words, so the emit register is
  // normally free by the time the next column is gathered.
  assign ldpc_take = word_beat & ~polar & (~column_last | emit_frees);
  assign polar_take = word_beat & polar & ~emit_active & stage2_ready;
  assign status_move = status_beat & ~emit_active & stage2_ready;

  always_comb begin
    case (pk_type)
      HEADER:  pk_ready = ~emit_active;
      WORD:    pk_ready = polar ? (~emit_active & stage2_ready) : (~column_last | emit_frees);
      STATUS:  pk_ready = ~emit_active & stage2_ready;
      default: pk_ready = 1'b1;
    endcase
  end

  // Bit (word w, lane l) is natural bit l*k+w of the column.
  logic [31:0]  word_bits;
  logic [31:0]  word_keep;
  logic [127:0] column_next;

  assign word_bits = pk_data[31:0];
  assign word_keep = pk_data[63:32];

  always_comb begin
    column_next = column;
    for (int position = 0; position < 128; position++) begin
      for (int k = 1; k <= 4; k++) begin
        if (position < 32 * k && words_per_column == 3'(k) && word_index == 2'(position % k) &&
            word_keep[position / k])
          column_next[position] = word_bits[position / k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lifting_size <= '0;
      words_per_column <= 3'd1;
      polar <= 1'b0;
      word_index <= '0;
      column <= '0;
      emit_bits <= '0;
      emit_left <= '0;
    end else begin
      if (header_beat & ~emit_active) begin
        lifting_size <= pk_data[7:0];
        words_per_column <= pk_data[10:8];
        polar <= pk_data[24];
        word_index <= '0;
      end

      if (emit_send) begin
        emit_bits <= emit_bits >> 32;
        emit_left <= (emit_left > 8'd32) ? emit_left - 8'd32 : 8'd0;
      end

      if (ldpc_take) begin
        column <= column_next;
        if (column_last) begin
          word_index <= '0;
          emit_bits <= column_next;
          emit_left <= lifting_size;
        end else begin
          word_index <= word_index + 2'd1;
        end
      end
    end
  end

  // Polar keeps the information positions of each word. Each kept bit's place
  // in the packed word is the count of kept bits below it.
  logic [5:0] inclusive [32];
  logic [4:0] place [32];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      inclusive[bit_index] = 6'(word_keep[bit_index]);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 31; bit_index >= span; bit_index--)
        inclusive[bit_index] = inclusive[bit_index] + inclusive[bit_index - span];
    end
    place[0] = 5'd0;
    for (int bit_index = 1; bit_index < 32; bit_index++)
      place[bit_index] = inclusive[bit_index - 1][4:0];
  end

  // STAGE 2, CHUNK
  logic        stage2_valid;
  logic        stage2_status;
  logic        stage2_plain;     // already packed, LDPC
  logic [63:0] stage2_data;
  logic [31:0] stage2_keep;
  logic [4:0]  stage2_place [32];
  logic [5:0]  stage2_count;
  logic [31:0] emit_mask;

  assign emit_mask = (emit_left >= 8'd32) ? '1 : ((32'd1 << emit_left[4:0]) - 32'd1);
  assign stage2_ready = ~stage2_valid | stage3_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_status <= 1'b0;
      stage2_plain <= 1'b0;
      stage2_data <= '0;
      stage2_keep <= '0;
      stage2_count <= '0;
      for (int bit_index = 0; bit_index < 32; bit_index++)
        stage2_place[bit_index] <= '0;
    end else if (stage2_ready) begin
      stage2_valid <= emit_send | polar_take | status_move;
      stage2_status <= status_move;
      stage2_plain <= emit_send;
      if (emit_send) begin
        stage2_data <= {32'd0, emit_bits[31:0] & emit_mask};
        stage2_count <= (emit_left >= 8'd32) ? 6'd32 : emit_left[5:0];
      end else if (polar_take) begin
        stage2_data <= {32'd0, word_bits};
        stage2_keep <= word_keep;
        stage2_count <= inclusive[31];
        for (int bit_index = 0; bit_index < 32; bit_index++)
          stage2_place[bit_index] <= place[bit_index];
      end else if (status_move) begin
        stage2_data <= pk_data;
      end
    end
  end

  // STAGE 3, PACKED CHUNK
  logic [31:0] packed_bits;

  always_comb begin
    packed_bits = '0;
    for (int destination = 0; destination < 32; destination++) begin
      for (int source = destination; source < 32; source++) begin
        if (stage2_keep[source] && stage2_place[source] == 5'(destination))
          packed_bits[destination] = packed_bits[destination] | stage2_data[source];
      end
    end
  end

  logic        stage3_valid;
  logic        stage3_status;
  logic [63:0] stage3_data;
  logic [5:0]  stage3_count;
  logic        stage3_consume;

  assign stage3_ready = ~stage3_valid | stage3_consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_status <= 1'b0;
      stage3_data <= '0;
      stage3_count <= '0;
    end else if (stage3_ready) begin
      stage3_valid <= stage2_valid;
      stage3_status <= stage2_status;
      stage3_count <= stage2_count;
      if (stage2_valid)
        stage3_data <= (stage2_status | stage2_plain) ? stage2_data : {32'd0, packed_bits};
    end
  end

  // BIT ACCUMULATOR
  // Chunks carry zeros above their count, so the last information beat of a
  // block leaves padded with zeros.
  logic [63:0] accumulator;
  logic [5:0]  fill;
  logic [95:0] merged;
  logic [6:0]  total;
  logic        flush;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;

  assign merged = {32'd0, accumulator} | ({64'd0, stage3_data[31:0]} << fill);
  assign total = 7'(fill) + 7'(stage3_count);
  assign flush = stage3_status & (fill != 6'd0);
  assign stage3_consume = stage3_valid & buffer_ready & ~flush;

  always_comb begin
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = accumulator;
    if (stage3_valid & buffer_ready) begin
      if (stage3_status) begin
        beat_valid = 1'b1;
        beat_last = ~flush;
        beat_data = flush ? accumulator : stage3_data;
      end else begin
        beat_valid = total >= 7'd64;
        beat_data = merged[63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
      fill <= '0;
    end else if (stage3_valid & buffer_ready) begin
      if (stage3_status) begin
        accumulator <= '0;
        fill <= '0;
      end else if (total >= 7'd64) begin
        accumulator <= {32'd0, merged[95:64]};
        fill <= 6'(total - 7'd64);
      end else begin
        accumulator <= merged[63:0];
        fill <= total[5:0];
      end
    end
  end

  // OUTPUT REGISTERS
  // The port register takes the skid entry or the new beat. A status beat
  // waits until the block-done crossing has taken the one before it.
  // out_ready arrives late in the cycle, so every next value is formed for
  // both outcomes of the port transfer and out_ready only picks one.
  logic        out_valid_q;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        out_taken;
  logic        candidate_valid;
  logic        candidate_last;
  logic [63:0] candidate_data;
  logic        go_if_taken;
  logic        go_if_held;
  logic        load_if_held;
  logic        load;

  assign out_valid = out_valid_q & rst_n_async;
  assign out_taken = out_ready & out_valid;
  assign buffer_ready = ~skid_valid;

  assign candidate_valid = skid_valid | beat_valid;
  assign candidate_last = skid_valid ? skid_last : beat_last;
  assign candidate_data = skid_valid ? skid_data : beat_data;
  assign go_if_taken = candidate_valid & (~candidate_last | (status_free & ~out_last));
  assign go_if_held = candidate_valid & (~candidate_last | status_free);
  assign load_if_held = ~out_valid_q & go_if_held;
  assign load = out_taken ? go_if_taken : load_if_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= '0;
    end else begin
      out_valid_q <= out_taken ? go_if_taken : (out_valid_q | go_if_held);
      if (load) begin
        out_last <= candidate_last;
        out_data <= candidate_data;
      end

      if (load) begin
        skid_valid <= 1'b0;
      end else if (beat_valid) begin
        skid_valid <= 1'b1;
      end

      // A new beat only comes with the skid register empty, so it may always
      // load the skid data, which is read only while skid_valid is set.
      if (beat_valid) begin
        skid_last <= beat_last;
        skid_data <= beat_data;
      end
    end
  end

  assign status_shown = load & candidate_last;
  assign status_taken = out_taken & out_last;
  assign status_converged = out_data[22];
  assign status_at_cap = out_data[23];
  assign status_error = out_data[24] | out_data[25];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    assert (rst_n_async || !(out_valid || out_taken))
      else $error("an output beat was taken while the core is in reset");
    if (!rst) begin
      assert (!(beat_valid && skid_valid))
        else $error("output skid register overrun");
    end
  end

endmodule

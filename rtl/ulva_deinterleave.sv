// Two-column de-interleave buffer fed from the channel half in natural order.
module ulva_deinterleave #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 start,
  input  logic [7:0]           zc,
  input  logic [2:0]           words,          // k
  input  logic [5:0]           columns_used,

  // CHANNEL HALF READS
  output logic                 read_request,   // load the channel address register now
  output logic [7:0]           read_address,
  input  logic [LANES*6-1:0]   read_data,      // channel capture register

  // CONSUMER
  input  logic                 release_column, // the oldest column's last word is issued
  output logic [5:0]           filled,         // columns whose reads are all issued
  input  logic                 take_slot,
  input  logic [1:0]           take_word,
  output logic [LANES*6-1:0]   channel_word
);

  localparam int SEGMENTS = 4;
  localparam int VALUES = SEGMENTS * LANES;

  // FILL SEQUENCER
  logic        active;
  logic [5:0]  fill_column;
  logic [1:0]  segment;
  logic [12:0] column_base;      // natural index of the column's first value
  logic [7:0]  next_beat;
  logic [5:0]  released;
  logic [2:0]  segments_used;

  logic [7:0]  needed_beat;
  logic        slot_free;
  logic        do_read;
  logic        do_extract;

  always_comb begin
    segments_used = 3'((9'(zc) + 9'd31) >> 5);
    needed_beat = column_base[12:5] + 8'(segment);
    slot_free = fill_column < released + 6'd2;
    do_read = 1'b0;
    do_extract = 1'b0;
    if (active) begin
      if (next_beat < needed_beat + 8'd1) begin
        do_read = 1'b1;
      end else if (next_beat == needed_beat + 8'd1) begin
        do_read = slot_free;
        do_extract = slot_free;
      end else begin
        do_extract = slot_free;
      end
    end
  end

  assign read_request = do_read;
  assign read_address = next_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      fill_column <= 6'd0;
      segment <= 2'd0;
      column_base <= 13'd0;
      next_beat <= 8'd0;
      released <= 6'd0;
      filled <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      fill_column <= 6'd0;
      segment <= 2'd0;
      column_base <= 13'd0;
      next_beat <= 8'd0;
      released <= 6'd0;
      filled <= 6'd0;
    end else begin
      if (release_column) begin
        released <= released + 6'd1;
      end
      if (do_read) begin
        next_beat <= next_beat + 8'd1;
      end
      if (do_extract) begin
        if (3'(segment) == segments_used - 3'd1) begin
          segment <= 2'd0;
          fill_column <= fill_column + 6'd1;
          column_base <= column_base + 13'(zc);
          filled <= filled + 6'd1;
          if (fill_column + 6'd1 == columns_used) begin
            active <= 1'b0;
          end
        end else begin
          segment <= segment + 2'd1;
        end
      end
    end
  end

  // READ PIPELINE
  // An operation's beat is in the capture register two cycles after its
  // address cycle; the window shifts then and the segment is cut one cycle later.
  logic [3:1] op_read;
  logic [4:1] op_extract;
  logic       op_slot    [1:4];
  logic [1:0] op_segment [1:4];
  logic [4:0] op_offset  [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      op_read <= '0;
      op_extract <= '0;
    end else begin
      op_read <= {op_read[2:1], do_read};
      op_extract <= {op_extract[3:1], do_extract};
    end
  end

  always_ff @(posedge clk) begin
    op_slot[1] <= fill_column[0];
    op_segment[1] <= segment;
    op_offset[1] <= column_base[4:0];
    for (int stage = 2; stage <= 4; stage++) begin
      op_slot[stage] <= op_slot[stage-1];
      op_segment[stage] <= op_segment[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      op_offset[stage] <= op_offset[stage-1];
    end
  end

  // Each quarter of the cut's shifter takes its selects from its own copy of
  // the stage 4 offset, because one register drove all of it through three
  // buffer levels. keep stops synthesis from merging the copies again.
  localparam int WINDOW = 2 * LANES;

  logic [3:0][4:0] cut_offset;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_cut_offset
    (* keep *) always_ff @(posedge clk) begin
      cut_offset[quarter] <= op_offset[3];
    end
  end

  logic [LANES*6-1:0] window_low;
  logic [LANES*6-1:0] window_high;

  always_ff @(posedge clk) begin
    if (op_read[3]) begin
      window_low <= window_high;
      window_high <= read_data;
    end
  end

  // SEGMENT CUT AND SLOT WRITE
  // Lane l of the cut is window value l + offset, shifted in five levels.
  logic [WINDOW*6-1:0] shifted [6];
  logic [LANES*6-1:0]  cut;

  always_comb begin
    shifted[0] = {window_high, window_low};
    for (int level = 0; level < 5; level++) begin
      for (int value = 0; value < WINDOW; value++) begin
        // Shifted and cut, as Icarus 13 rejects a bit select after a variable packed index.
        if (!1'(cut_offset[value * 4 / WINDOW] >> level)) begin
          shifted[level+1][value*6 +: 6] = shifted[level][value*6 +: 6];
        end else if (value + (1 << level) < WINDOW) begin
          shifted[level+1][value*6 +: 6] = shifted[level][(value + (1 << level))*6 +: 6];
        end else begin
          shifted[level+1][value*6 +: 6] = 6'd0;
        end
      end
    end
    cut = shifted[5][LANES*6-1:0];
  end

  logic [5:0] slot_value [2][VALUES];

  always_ff @(posedge clk) begin
    if (op_extract[4]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_value[op_slot[4]][32'(op_segment[4])*LANES + lane] <= cut[lane*6 +: 6];
      end
    end
  end

  // WORD SELECT
  // Lane l of word w is value w + k l of the column.
  function automatic logic [5:0] column_value(input logic slot, input int index);
    return (index < VALUES) ? slot_value[slot][index] : 6'd0;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case ({words, take_word})
        {3'd2, 2'd0}: channel_word[lane*6 +: 6] = column_value(take_slot, 2 * lane);
        {3'd2, 2'd1}: channel_word[lane*6 +: 6] = column_value(take_slot, 2 * lane + 1);
        {3'd3, 2'd0}: channel_word[lane*6 +: 6] = column_value(take_slot, 3 * lane);
        {3'd3, 2'd1}: channel_word[lane*6 +: 6] = column_value(take_slot, 3 * lane + 1);
        {3'd3, 2'd2}: channel_word[lane*6 +: 6] = column_value(take_slot, 3 * lane + 2);
        {3'd4, 2'd0}: channel_word[lane*6 +: 6] = column_value(take_slot, 4 * lane);
        {3'd4, 2'd1}: channel_word[lane*6 +: 6] = column_value(take_slot, 4 * lane + 1);
        {3'd4, 2'd2}: channel_word[lane*6 +: 6] = column_value(take_slot, 4 * lane + 2);
        {3'd4, 2'd3}: channel_word[lane*6 +: 6] = column_value(take_slot, 4 * lane + 3);
        default: channel_word[lane*6 +: 6] = column_value(take_slot, lane);
      endcase
    end
  end

endmodule

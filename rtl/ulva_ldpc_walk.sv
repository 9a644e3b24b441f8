// LDPC edge walk and address generator for the init pass and both phases.
module ulva_ldpc_walk (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic [1:0] start_kind,     // 0 init pass, 1 phase 1, 2 phase 2
  input  logic [7:0] zc,
  input  logic [2:0] words,          // k
  input  logic [5:0] lanes_used,     // L
  input  logic [5:0] rows,           // m
  input  logic [2:0] shift_set,
  input  logic       hold,
  output logic       busy,

  output logic       cmd_valid,
  output logic [1:0] cmd_kind,
  output logic       cmd_first,
  output logic       cmd_last,
  output logic [3:0] cmd_position,
  output logic [7:0] cmd_total_address,
  output logic [7:0] cmd_state_address,
  output logic [5:0] cmd_amount,
  output logic [5:0] cmd_column,
  output logic [1:0] cmd_word
);

  localparam logic [1:0] KIND_INIT = 2'd0;
  localparam logic [1:0] KIND_CHECK = 2'd1;
  localparam logic [1:0] KIND_VARIABLE = 2'd2;
  localparam int STAGES = 9;

  logic advance;
  assign advance = !hold;

  // WALK HEAD
  logic       head_active;
  logic [1:0] head_kind;
  logic [7:0] edge_number;
  logic [7:0] edge_restart;
  logic [5:0] column;
  logic [1:0] word;
  logic       head_first;

  logic [5:0] rom_row;
  logic       rom_last;
  logic [7:0] rom_column_entry;
  logic [5:0] rom_next_row;
  logic [7:0] rom_column_start;
  logic [5:0] entry_row;
  logic [5:0] entry_column;
  logic [3:0] entry_position;
  logic [7:0] entry_shift;
  logic [7:0] entry_number;       // stage 1
  logic [7:0] next_start;         // first edge of the next column

  ulva_bg2_rom u_rom (
    .row_edge             (edge_number),
    .column_edge          (edge_number),
    .column               (start ? 6'd1 : column + 6'd2),
    .entry                (entry_number),
    .shift_set            (shift_set),
    .row_edge_row         (rom_row),
    .row_edge_last        (rom_last),
    .column_edge_entry    (rom_column_entry),
    .column_edge_next_row (rom_next_row),
    .column_start         (rom_column_start),
    .entry_row            (entry_row),
    .entry_column         (entry_column),
    .entry_position       (entry_position),
    .entry_shift          (entry_shift)
  );

  logic [5:0] columns_used;
  logic       word_done;
  logic       group_done;
  logic       emit;
  logic [7:0] emit_entry;

  always_comb begin
    columns_used = rows + 6'd10;
    word_done = 1'b1;
    emit = head_active;
    emit_entry = 8'd0;
    case (head_kind)
      KIND_CHECK: begin
        word_done = rom_last;
        emit = head_active && (rom_row < rows);
        emit_entry = edge_number;
      end
      KIND_VARIABLE: begin
        word_done = rom_next_row >= rows;
        emit_entry = rom_column_entry;
      end
      default: begin
      end
    endcase
    group_done = word_done && (word == 2'(words - 3'd1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_active <= 1'b0;
      head_kind <= KIND_INIT;
      edge_number <= 8'd0;
      edge_restart <= 8'd0;
      column <= 6'd0;
      word <= 2'd0;
      head_first <= 1'b1;
      next_start <= 8'd0;
    end else if (start) begin
      head_active <= 1'b1;
      head_kind <= start_kind;
      edge_number <= 8'd0;
      edge_restart <= 8'd0;
      column <= 6'd0;
      word <= 2'd0;
      head_first <= 1'b1;
      next_start <= rom_column_start;
    end else if (head_active && advance) begin
      if (!emit) begin
        head_active <= 1'b0;
      end else if (!word_done) begin
        edge_number <= edge_number + 8'd1;
        head_first <= 1'b0;
      end else if (!group_done) begin
        edge_number <= edge_restart;
        word <= word + 2'd1;
        head_first <= 1'b1;
      end else begin
        word <= 2'd0;
        head_first <= 1'b1;
        if (head_kind == KIND_CHECK) begin
          edge_number <= edge_number + 8'd1;
          edge_restart <= edge_number + 8'd1;
        end else begin
          column <= column + 6'd1;
          edge_number <= next_start;
          edge_restart <= next_start;
          next_start <= rom_column_start;
          if (column + 6'd1 == columns_used) begin
            head_active <= 1'b0;
          end
        end
      end
    end
  end

  // ADDRESS PIPELINE
  // Stage 1 holds the edge number, stage 2 its table entry, stages 3 to 6
  // reduce the shift modulo Zc by restoring subtraction, stage 7 splits it
  // into q and r, and the command register forms the addresses and rotation.
  logic [STAGES-1:1] valid;
  logic [1:0]        kind      [1:STAGES-2];
  logic              first     [1:STAGES-2];
  logic              last      [1:STAGES-2];
  logic [3:0]        position  [2:STAGES-2];
  logic [5:0]        row       [2:STAGES-2];
  logic [5:0]        col       [1:STAGES-2];
  logic [1:0]        wrd       [1:STAGES-2];
  logic [7:0]        remainder [2:6];

  function automatic logic [7:0] reduce(input logic [7:0] value, input logic [7:0] modulus,
                                        input int step);
    logic [14:0] scaled;
    scaled = 15'(modulus) << step;
    return (15'(value) >= scaled) ? 8'(15'(value) - scaled) : value;
  endfunction

  logic [7:0] reduced [3:6];

  always_comb begin
    reduced[3] = reduce(reduce(remainder[2], zc, 6), zc, 5);
    reduced[4] = reduce(reduce(remainder[3], zc, 4), zc, 3);
    reduced[5] = reduce(reduce(remainder[4], zc, 2), zc, 1);
    reduced[6] = reduce(remainder[5], zc, 0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (start) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:1], head_active && emit};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      kind[1] <= head_kind;
      first[1] <= head_first;
      last[1] <= word_done;
      col[1] <= column;
      wrd[1] <= word;
      entry_number <= emit_entry;

      kind[2] <= kind[1];
      first[2] <= first[1];
      last[2] <= last[1];
      wrd[2] <= wrd[1];
      if (kind[1] == KIND_INIT) begin
        position[2] <= 4'd0;
        row[2] <= 6'd0;
        col[2] <= col[1];
        remainder[2] <= 8'd0;
      end else begin
        position[2] <= entry_position;
        row[2] <= entry_row;
        col[2] <= (kind[1] == KIND_CHECK) ? entry_column : col[1];
        remainder[2] <= entry_shift;
      end

      for (int stage = 3; stage < STAGES - 1; stage++) begin
        kind[stage] <= kind[stage-1];
        first[stage] <= first[stage-1];
        last[stage] <= last[stage-1];
        position[stage] <= position[stage-1];
        row[stage] <= row[stage-1];
        col[stage] <= col[stage-1];
        wrd[stage] <= wrd[stage-1];
      end
      for (int stage = 3; stage <= 6; stage++) begin
        remainder[stage] <= reduced[stage];
      end
    end
  end

  // q and r of the shift
  logic [6:0] quotient_7;
  logic [1:0] rest_7;
  logic [6:0] third;

  always_comb begin
    third = 7'((14'(remainder[6]) * 14'd43) >> 7);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      case (words)
        3'd2: begin
          quotient_7 <= remainder[6][7:1];
          rest_7 <= {1'b0, remainder[6][0]};
        end
        3'd3: begin
          quotient_7 <= third;
          rest_7 <= 2'(remainder[6] - 8'(third) * 8'd3);
        end
        3'd4: begin
          quotient_7 <= {1'b0, remainder[6][7:2]};
          rest_7 <= remainder[6][1:0];
        end
        default: begin
          quotient_7 <= remainder[6][6:0];
          rest_7 <= 2'd0;
        end
      endcase
    end
  end

  // Addresses and rotation
  logic [2:0] total_word;
  logic [2:0] state_word;
  logic       carry;
  logic       borrow;
  logic [6:0] forward_amount;
  logic [6:0] reverse_amount;

  always_comb begin
    total_word = {1'b0, wrd[7]} + {1'b0, rest_7};
    carry = total_word >= words;
    if (carry) begin
      total_word = total_word - words;
    end
    borrow = wrd[7] < rest_7;
    state_word = {1'b0, wrd[7]} - {1'b0, rest_7};
    if (borrow) begin
      state_word = state_word + words;
    end
    forward_amount = quotient_7 + 7'(carry);
    if (forward_amount == 7'(lanes_used)) begin
      forward_amount = 7'd0;
    end
    reverse_amount = quotient_7 + 7'(borrow);
    if (reverse_amount == 7'(lanes_used)) begin
      reverse_amount = 7'd0;
    end
    if (reverse_amount != 7'd0) begin
      reverse_amount = 7'(lanes_used) - reverse_amount;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cmd_kind <= kind[7];
      cmd_first <= first[7];
      cmd_last <= last[7];
      cmd_position <= position[7];
      cmd_column <= col[7];
      cmd_word <= wrd[7];
      case (kind[7])
        KIND_CHECK: begin
          cmd_total_address <= {col[7], total_word[1:0]};
          cmd_state_address <= {row[7], wrd[7]};
          cmd_amount <= forward_amount[5:0];
        end
        KIND_VARIABLE: begin
          cmd_total_address <= {col[7], wrd[7]};
          cmd_state_address <= {row[7], state_word[1:0]};
          cmd_amount <= reverse_amount[5:0];
        end
        default: begin
          cmd_total_address <= {col[7], wrd[7]};
          cmd_state_address <= 8'd0;
          cmd_amount <= 6'd0;
        end
      endcase
    end
  end

  assign cmd_valid = valid[STAGES-1];
  assign busy = head_active || (valid != '0);

endmodule

// Engine unit bench that runs case-file blocks against the reference model's beats.
`timescale 1ns/1ps
module engine_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = !clk;

  // DUT
  logic              cfg_early_stop;
  logic [5:0]        cfg_iter_limit;
  logic              blk_valid;
  logic              blk_ready;
  logic              blk_code;
  logic [7:0]        blk_size;
  logic [5:0]        blk_rows;
  logic [5:0]        blk_cap;
  logic [15:0]       blk_tag;
  logic [10:0]       blk_info_bits;
  logic              blk_illegal;
  logic              blk_length_error;
  logic              eng_half;
  logic              eng_release;
  logic              rel_valid;
  logic              rel_half;
  logic [7:0]        ch_addr;
  logic              ch_ce;
  logic              ch_we;
  logic [191:0]      ch_wdata;
  logic [7:0]        ch_addr_next;
  logic              ch_ce_next;
  logic              ch_we_next;
  logic [191:0]      ch_wdata_next;
  logic [191:0]      ch_rdata;
  logic [2:0][7:0]   st_addr;
  logic [2:0]        st_ce;
  logic [2:0]        st_we;
  logic [2:0][255:0] st_wdata;
  logic [2:0][255:0] st_rdata;
  logic [7:0]        tt_addr;
  logic              tt_ce;
  logic              tt_we;
  logic [255:0]      tt_wdata;
  logic [255:0]      tt_rdata;
  logic              pk_valid;
  logic              pk_ready;
  logic [1:0]        pk_type;
  logic [63:0]       pk_data;

  ulva_engine dut (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .cfg_early_stop(cfg_early_stop), .cfg_iter_limit(cfg_iter_limit),
    .blk_valid(blk_valid), .blk_ready(blk_ready), .blk_half(1'b0), .blk_code(blk_code),
    .blk_size(blk_size), .blk_rows(blk_rows), .blk_cap(blk_cap), .blk_tag(blk_tag),
    .blk_info_bits(blk_info_bits), .blk_illegal(blk_illegal),
    .blk_length_error(blk_length_error), .eng_half(eng_half), .eng_release(eng_release),
    .rel_valid(rel_valid), .rel_half(rel_half),
    .ch_addr_next(ch_addr_next), .ch_ce_next(ch_ce_next), .ch_we_next(ch_we_next),
    .ch_wdata_next(ch_wdata_next), .ch_rdata(ch_rdata),
    .st_addr(st_addr), .st_ce(st_ce), .st_we(st_we), .st_wdata(st_wdata), .st_rdata(st_rdata),
    .tt_addr(tt_addr), .tt_ce(tt_ce), .tt_we(tt_we), .tt_wdata(tt_wdata), .tt_rdata(tt_rdata),
    .pk_valid(pk_valid), .pk_ready(pk_ready), .pk_type(pk_type), .pk_data(pk_data)
  );

  // CHANNEL PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ch_ce <= 1'b0;
      ch_we <= 1'b0;
    end else begin
      ch_ce <= ch_ce_next;
      ch_we <= ch_we_next;
    end
    if (ch_ce_next) begin
      ch_addr <= ch_addr_next;
    end
    if (ch_we_next) begin
      ch_wdata <= ch_wdata_next;
    end
  end

  // MEMORIES
  for (genvar part = 0; part < 3; part++) begin : g_channel
    ulva_sram_256x64 u_ram (
      .clk(clk), .ce(ch_ce), .we(ch_we), .addr(ch_addr),
      .wdata(ch_wdata[part*64 +: 64]), .rdata(ch_rdata[part*64 +: 64])
    );
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_state
    ulva_sram_256x256 u_ram (
      .clk(clk), .ce(st_ce[macro]), .we(st_we[macro]), .addr(st_addr[macro]),
      .wdata(st_wdata[macro]), .rdata(st_rdata[macro])
    );
  end

  ulva_sram_256x256 u_totals (
    .clk(clk), .ce(tt_ce), .we(tt_we), .addr(tt_addr), .wdata(tt_wdata), .rdata(tt_rdata)
  );

  // CASE FILE
  string  case_path;
  int     file;
  int     stall;
  int     failures = 0;
  int     blocks = 0;
  longint cycle = 0;
  longint block_cycles [$];
  int     block_iterations [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 64'd4000000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  always @(posedge clk) begin
    pk_ready <= (stall == 0) ? 1'b1 : ($urandom_range(0, 3) != 0);
  end

  task automatic load_word(input int address, input logic [191:0] data);
    for (int part = 0; part < 3; part++) begin
      case (part)
        0: g_channel[0].u_ram.u_ram.memory[address] = data[63:0];
        1: g_channel[1].u_ram.u_ram.memory[address] = data[127:64];
        default: g_channel[2].u_ram.u_ram.memory[address] = data[191:128];
      endcase
    end
  endtask

  initial begin
    string       kind;
    int          code;
    int          size;
    int          rows;
    int          cap;
    int          tag;
    int          info;
    int          illegal;
    int          length_error;
    int          early;
    int          limit;
    int          memory_words;
    int          beat_count;
    int          address;
    logic [191:0] data;
    int          beat_kind;
    logic [63:0] beat_data;
    logic [63:0] beat_care;
    longint      start_cycle;

    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "build/engine/cases/ldpc_small.txt";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", case_path);
      $finish;
    end
    blk_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);

    while (!$feof(file)) begin
      void'($fscanf(file, "%s", kind));
      if (kind == "E") begin
        break;
      end
      void'($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", code, size, rows, cap, tag, info,
                    illegal, length_error, early, limit, memory_words, beat_count));
      for (int word = 0; word < memory_words; word++) begin
        void'($fscanf(file, "%s %h %h", kind, address, data));
        load_word(address, data);
      end

      @(negedge clk);
      cfg_early_stop = early[0];
      cfg_iter_limit = 6'(limit);
      blk_code = code[0];
      blk_size = 8'(size);
      blk_rows = 6'(rows);
      blk_cap = 6'(cap);
      blk_tag = 16'(tag);
      blk_info_bits = 11'(info);
      blk_illegal = illegal[0];
      blk_length_error = length_error[0];
      blk_valid = 1'b1;
      @(posedge clk);
      while (!blk_ready) @(posedge clk);
      start_cycle = cycle;
      @(negedge clk);
      blk_valid = 1'b0;

      for (int beat = 0; beat < beat_count; beat++) begin
        void'($fscanf(file, "%s %h %h %h", kind, beat_kind, beat_data, beat_care));
        @(posedge clk);
        while (!(pk_valid && pk_ready)) @(posedge clk);
        if (pk_type != 2'(beat_kind) || ((pk_data ^ beat_data) & beat_care) != 64'd0) begin
          failures++;
          if (failures < 20) begin
            $display("MISMATCH tag %0d beat %0d: type %0d data %016h, expected type %0d data %016h",
                     tag, beat, pk_type, pk_data, beat_kind, beat_data);
          end
        end
        if (beat == beat_count - 1) begin
          block_iterations.push_back(int'(pk_data[21:16]));
        end
      end
      while (!rel_valid) @(posedge clk);
      block_cycles.push_back(cycle - start_cycle);
      $display("block tag %0d: %0d cycles, %0d iterations", tag, cycle - start_cycle,
               block_iterations[blocks]);
      blocks++;
    end

    if (blocks >= 2 && block_iterations[blocks-1] != block_iterations[blocks-2]) begin
      $display("FIGURE cycles_per_iteration %0d",
               (block_cycles[blocks-1] - block_cycles[blocks-2])
               / (block_iterations[blocks-1] - block_iterations[blocks-2]));
    end
    if (failures == 0 && blocks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule

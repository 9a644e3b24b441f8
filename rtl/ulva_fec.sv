// Ulva-FEC LDPC and polar decoder block, top level.
module ulva_fec #(
  parameter int LANES = 32
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // LLR INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [191:0] in_data,

  // JOB DESCRIPTORS
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,

  // DECODED OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [63:0]  out_data
);

  // RESETS AND TEST
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_n_core;
  logic rst;
  logic prst;
  logic test_en;

  ulva_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ulva_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n    (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // The core-side end of the block-done crossing is reset with the APB side.
  ulva_reset_sync u_apb_reset_core (
    .clk      (clk),
    .rst_n    (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n_core)
  );

  assign rst = ~core_rst_n;
  assign prst = ~apb_rst_n;
  assign test_en = scan_en | test_mode;

  // Chains are stitched in layout, which rewires these outputs.
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  logic       cfg_job_enable;
  logic       cfg_early_stop;
  logic [5:0] cfg_iteration_limit;
  logic       cfg_loaded;
  logic       status_shown;
  logic       status_taken;
  logic       status_converged;
  logic       status_at_cap;
  logic       status_error;
  logic       status_free;

  ulva_apb_regs u_apb (
    .pclk               (pclk),
    .prst               (prst),
    .prst_n_async       (apb_rst_n),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (clk),
    .rst                (rst),
    .apb_rst_core       (~apb_rst_n_core),
    .cfg_job_enable     (cfg_job_enable),
    .cfg_early_stop     (cfg_early_stop),
    .cfg_iteration_limit(cfg_iteration_limit),
    .cfg_loaded         (cfg_loaded),
    .status_taken       (status_taken),
    .status_converged   (status_converged),
    .status_at_cap      (status_at_cap),
    .status_error       (status_error),
    .status_free        (status_free)
  );

  // LLR WRITER
  logic [1:0]   lead;
  logic         wr_half_next;
  logic [2:0]   wr_ce_next;
  logic [7:0]   wr_addr_next;
  logic [191:0] wr_data_next;
  logic         blk_valid;
  logic         blk_ready;
  logic         blk_half;
  logic         blk_code;
  logic [7:0]   blk_size;
  logic [5:0]   blk_rows;
  logic [5:0]   blk_cap;
  logic [15:0]  blk_tag;
  logic [10:0]  blk_info_bits;
  logic         blk_illegal;
  logic         blk_length_error;
  logic         rel_valid;
  logic         rel_half;

  ulva_tie_lead u_lead (
    .lead(lead)
  );

  ulva_llr_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .rst_n_async     (core_rst_n),
    .lead            (lead),
    .cfg_job_enable  (cfg_job_enable),
    .cfg_loaded      (cfg_loaded),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_last         (in_last),
    .in_data         (in_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_data        (job_data),
    .wr_half_next    (wr_half_next),
    .wr_ce_next      (wr_ce_next),
    .wr_addr_next    (wr_addr_next),
    .wr_data_next    (wr_data_next),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_half        (blk_half),
    .blk_code        (blk_code),
    .blk_size        (blk_size),
    .blk_rows        (blk_rows),
    .blk_cap         (blk_cap),
    .blk_tag         (blk_tag),
    .blk_info_bits   (blk_info_bits),
    .blk_illegal     (blk_illegal),
    .blk_length_error(blk_length_error),
    .rel_valid       (rel_valid),
    .rel_half        (rel_half),
    .status_shown    (status_shown)
  );

  // ENGINE
  logic                  eng_half;
  logic                  eng_release;
  logic [7:0]            ch_addr_next;
  logic                  ch_ce_next;
  logic                  ch_we_next;
  logic [191:0]          ch_wdata_next;
  logic [191:0]          ch_rdata;
  logic [2:0][7:0]       st_addr;
  logic [2:0]            st_ce;
  logic [2:0]            st_we;
  logic [2:0][255:0]     st_wdata;
  logic [2:0][255:0]     st_rdata;
  logic [7:0]            tt_addr;
  logic                  tt_ce;
  logic                  tt_we;
  logic [255:0]          tt_wdata;
  logic [255:0]          tt_rdata;
  logic                  pk_valid;
  logic                  pk_ready;
  logic [1:0]            pk_type;
  logic [63:0]           pk_data;

  ulva_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .cfg_early_stop  (cfg_early_stop),
    .cfg_iter_limit  (cfg_iteration_limit),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_half        (blk_half),
    .blk_code        (blk_code),
    .blk_size        (blk_size),
    .blk_rows        (blk_rows),
    .blk_cap         (blk_cap),
    .blk_tag         (blk_tag),
    .blk_info_bits   (blk_info_bits),
    .blk_illegal     (blk_illegal),
    .blk_length_error(blk_length_error),
    .eng_half        (eng_half),
    .eng_release     (eng_release),
    .rel_valid       (rel_valid),
    .rel_half        (rel_half),
    .ch_addr_next    (ch_addr_next),
    .ch_ce_next      (ch_ce_next),
    .ch_we_next      (ch_we_next),
    .ch_wdata_next   (ch_wdata_next),
    .ch_rdata        (ch_rdata),
    .st_addr         (st_addr),
    .st_ce           (st_ce),
    .st_we           (st_we),
    .st_wdata        (st_wdata),
    .st_rdata        (st_rdata),
    .tt_addr         (tt_addr),
    .tt_ce           (tt_ce),
    .tt_we           (tt_we),
    .tt_wdata        (tt_wdata),
    .tt_rdata        (tt_rdata),
    .pk_valid        (pk_valid),
    .pk_ready        (pk_ready),
    .pk_type         (pk_type),
    .pk_data         (pk_data)
  );

  // PACKER
  ulva_packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .rst_n_async     (core_rst_n),
    .pk_valid        (pk_valid),
    .pk_ready        (pk_ready),
    .pk_type         (pk_type),
    .pk_data         (pk_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_last        (out_last),
    .out_data        (out_data),
    .status_free     (status_free),
    .status_shown    (status_shown),
    .status_taken    (status_taken),
    .status_converged(status_converged),
    .status_at_cap   (status_at_cap),
    .status_error    (status_error)
  );

  // CHANNEL BUFFERS
  // Each half is three 64-bit macros side by side. The engine drives the half
  // it owns, the writer the other one. Every macro input comes from a port
  // register beside its stack, loaded with the next access of whichever side
  // owns the stack in the coming cycle. Address and data load only for an
  // access, since the macros ignore them in any other cycle.
  logic         block_take;
  logic         engine_owns_a;        // owner flags, one per stack
  logic         engine_owns_b;
  logic         engine_owns_a_next;
  logic         engine_owns_b_next;
  logic [2:0]   writer_ce_a_next;
  logic [2:0]   writer_ce_b_next;
  logic [2:0]   chan_a_ce_next;
  logic [2:0]   chan_a_we_next;
  logic [7:0]   chan_a_addr_next;
  logic [191:0] chan_a_wdata_next;
  logic [2:0]   chan_b_ce_next;
  logic [2:0]   chan_b_we_next;
  logic [7:0]   chan_b_addr_next;
  logic [191:0] chan_b_wdata_next;
  logic [2:0]   chan_a_ce;
  logic [2:0]   chan_a_we;
  logic [7:0]   chan_a_addr;
  logic [191:0] chan_a_wdata;
  logic [191:0] chan_a_rdata;
  logic [2:0]   chan_b_ce;
  logic [2:0]   chan_b_we;
  logic [7:0]   chan_b_addr;
  logic [191:0] chan_b_wdata;
  logic [191:0] chan_b_rdata;

  assign block_take = blk_valid & blk_ready;
  assign engine_owns_a_next = block_take ? ~blk_half : engine_owns_a & ~eng_release;
  assign engine_owns_b_next = block_take ? blk_half : engine_owns_b & ~eng_release;
  assign writer_ce_a_next = wr_half_next ? 3'b000 : wr_ce_next;
  assign writer_ce_b_next = wr_half_next ? wr_ce_next : 3'b000;

  assign chan_a_ce_next = engine_owns_a_next ? {3{ch_ce_next}} : writer_ce_a_next;
  assign chan_a_we_next = engine_owns_a_next ? {3{ch_we_next}} : writer_ce_a_next;
  assign chan_a_addr_next = engine_owns_a_next ? ch_addr_next : wr_addr_next;
  assign chan_a_wdata_next = engine_owns_a_next ? ch_wdata_next : wr_data_next;

  assign chan_b_ce_next = engine_owns_b_next ? {3{ch_ce_next}} : writer_ce_b_next;
  assign chan_b_we_next = engine_owns_b_next ? {3{ch_we_next}} : writer_ce_b_next;
  assign chan_b_addr_next = engine_owns_b_next ? ch_addr_next : wr_addr_next;
  assign chan_b_wdata_next = engine_owns_b_next ? ch_wdata_next : wr_data_next;

  // Stack A port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_owns_a <= 1'b0;
      chan_a_ce <= 3'b000;
      chan_a_we <= 3'b000;
      chan_a_addr <= '0;
      chan_a_wdata <= '0;
    end else begin
      engine_owns_a <= engine_owns_a_next;
      chan_a_ce <= chan_a_ce_next;
      chan_a_we <= chan_a_we_next;
      if (chan_a_ce_next != 3'b000) begin
        chan_a_addr <= chan_a_addr_next;
      end
      for (int macro = 0; macro < 3; macro++) begin
        if (chan_a_we_next[macro]) begin
          chan_a_wdata[macro*64 +: 64] <= chan_a_wdata_next[macro*64 +: 64];
        end
      end
    end
  end

  // Stack B port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_owns_b <= 1'b0;
      chan_b_ce <= 3'b000;
      chan_b_we <= 3'b000;
      chan_b_addr <= '0;
      chan_b_wdata <= '0;
    end else begin
      engine_owns_b <= engine_owns_b_next;
      chan_b_ce <= chan_b_ce_next;
      chan_b_we <= chan_b_we_next;
      if (chan_b_ce_next != 3'b000) begin
        chan_b_addr <= chan_b_addr_next;
      end
      for (int macro = 0; macro < 3; macro++) begin
        if (chan_b_we_next[macro]) begin
          chan_b_wdata[macro*64 +: 64] <= chan_b_wdata_next[macro*64 +: 64];
        end
      end
    end
  end

  assign ch_rdata = eng_half ? chan_b_rdata : chan_a_rdata;

  ulva_sram_256x64 u_chan_a0 (
    .clk  (clk),
    .ce   (chan_a_ce[0]),
    .we   (chan_a_we[0]),
    .addr (chan_a_addr),
    .wdata(chan_a_wdata[63:0]),
    .rdata(chan_a_rdata[63:0])
  );

  ulva_sram_256x64 u_chan_a1 (
    .clk  (clk),
    .ce   (chan_a_ce[1]),
    .we   (chan_a_we[1]),
    .addr (chan_a_addr),
    .wdata(chan_a_wdata[127:64]),
    .rdata(chan_a_rdata[127:64])
  );

  ulva_sram_256x64 u_chan_a2 (
    .clk  (clk),
    .ce   (chan_a_ce[2]),
    .we   (chan_a_we[2]),
    .addr (chan_a_addr),
    .wdata(chan_a_wdata[191:128]),
    .rdata(chan_a_rdata[191:128])
  );

  ulva_sram_256x64 u_chan_b0 (
    .clk  (clk),
    .ce   (chan_b_ce[0]),
    .we   (chan_b_we[0]),
    .addr (chan_b_addr),
    .wdata(chan_b_wdata[63:0]),
    .rdata(chan_b_rdata[63:0])
  );

  ulva_sram_256x64 u_chan_b1 (
    .clk  (clk),
    .ce   (chan_b_ce[1]),
    .we   (chan_b_we[1]),
    .addr (chan_b_addr),
    .wdata(chan_b_wdata[127:64]),
    .rdata(chan_b_rdata[127:64])
  );

  ulva_sram_256x64 u_chan_b2 (
    .clk  (clk),
    .ce   (chan_b_ce[2]),
    .we   (chan_b_we[2]),
    .addr (chan_b_addr),
    .wdata(chan_b_wdata[191:128]),
    .rdata(chan_b_rdata[191:128])
  );

  // STATE AND TOTALS
  ulva_sram_256x256 u_state0 (
    .clk  (clk),
    .ce   (st_ce[0]),
    .we   (st_we[0]),
    .addr (st_addr[0]),
    .wdata(st_wdata[0]),
    .rdata(st_rdata[0])
  );

  ulva_sram_256x256 u_state1 (
    .clk  (clk),
    .ce   (st_ce[1]),
    .we   (st_we[1]),
    .addr (st_addr[1]),
    .wdata(st_wdata[1]),
    .rdata(st_rdata[1])
  );

  ulva_sram_256x256 u_state2 (
    .clk  (clk),
    .ce   (st_ce[2]),
    .we   (st_we[2]),
    .addr (st_addr[2]),
    .wdata(st_wdata[2]),
    .rdata(st_rdata[2])
  );

  ulva_sram_256x256 u_totals (
    .clk  (clk),
    .ce   (tt_ce),
    .we   (tt_we),
    .addr (tt_addr),
    .wdata(tt_wdata),
    .rdata(tt_rdata)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(engine_owns_a_next && writer_ce_a_next != 3'b000)
              && !(engine_owns_b_next && writer_ce_b_next != 3'b000))
        else $error("the writer wrote the buffer that the engine owns");
    end
  end

`ifndef SYNTHESIS
  // FROZEN CHANNEL MUX
  // The channel ports as the frozen RTL drove them: engine and writer
  // registers rebuilt from the same next values with their frozen loads, and
  // the frozen mux behind them. The engine is busy exactly when its state is
  // not IDLE. Every cycle out of reset compares each macro's ce and we, its
  // address when enabled and its data when written.
  logic         frozen_ch_ce;
  logic         frozen_ch_we;
  logic [7:0]   frozen_ch_addr;
  logic [191:0] frozen_ch_wdata;
  logic [2:0]   frozen_wr_ce;
  logic         frozen_wr_half;
  logic [7:0]   frozen_wr_addr;
  logic [191:0] frozen_wr_data;
  logic         frozen_owns_a;
  logic         frozen_owns_b;
  logic [2:0]   frozen_writer_ce_a;
  logic [2:0]   frozen_writer_ce_b;
  logic [2:0]   frozen_a_ce;
  logic [2:0]   frozen_a_we;
  logic [7:0]   frozen_a_addr;
  logic [191:0] frozen_a_wdata;
  logic [2:0]   frozen_b_ce;
  logic [2:0]   frozen_b_we;
  logic [7:0]   frozen_b_addr;
  logic [191:0] frozen_b_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen_ch_ce <= 1'b0;
      frozen_ch_we <= 1'b0;
      frozen_wr_ce <= '0;
      frozen_wr_half <= 1'b0;
      frozen_wr_addr <= '0;
      frozen_wr_data <= '0;
    end else begin
      frozen_ch_ce <= ch_ce_next;
      frozen_ch_we <= ch_we_next;
      frozen_wr_ce <= wr_ce_next;
      if (wr_ce_next != 3'b000) begin
        frozen_wr_half <= wr_half_next;
        frozen_wr_addr <= wr_addr_next;
        frozen_wr_data <= wr_data_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ch_ce_next) begin
      frozen_ch_addr <= ch_addr_next;
    end
    if (ch_we_next) begin
      frozen_ch_wdata <= ch_wdata_next;
    end
  end

  assign frozen_owns_a = !blk_ready && !eng_half;
  assign frozen_owns_b = !blk_ready && eng_half;
  assign frozen_writer_ce_a = frozen_wr_half ? 3'b000 : frozen_wr_ce;
  assign frozen_writer_ce_b = frozen_wr_half ? frozen_wr_ce : 3'b000;

  assign frozen_a_ce = frozen_owns_a ? {3{frozen_ch_ce}} : frozen_writer_ce_a;
  assign frozen_a_we = frozen_owns_a ? {3{frozen_ch_we}} : frozen_writer_ce_a;
  assign frozen_a_addr = frozen_owns_a ? frozen_ch_addr : frozen_wr_addr;
  assign frozen_a_wdata = frozen_owns_a ? frozen_ch_wdata : frozen_wr_data;

  assign frozen_b_ce = frozen_owns_b ? {3{frozen_ch_ce}} : frozen_writer_ce_b;
  assign frozen_b_we = frozen_owns_b ? {3{frozen_ch_we}} : frozen_writer_ce_b;
  assign frozen_b_addr = frozen_owns_b ? frozen_ch_addr : frozen_wr_addr;
  assign frozen_b_wdata = frozen_owns_b ? frozen_ch_wdata : frozen_wr_data;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (engine_owns_a == frozen_owns_a && engine_owns_b == frozen_owns_b)
        else $error("channel owner flags differ from the engine state");
      assert (chan_a_ce == frozen_a_ce && chan_a_we == frozen_a_we
              && chan_b_ce == frozen_b_ce && chan_b_we == frozen_b_we)
        else $error("channel macro enables differ from the frozen mux");
      for (int macro = 0; macro < 3; macro++) begin
        assert (!chan_a_ce[macro] || chan_a_addr == frozen_a_addr)
          else $error("address of macro a%0d differs from the frozen mux", macro);
        assert (!chan_b_ce[macro] || chan_b_addr == frozen_b_addr)
          else $error("address of macro b%0d differs from the frozen mux", macro);
        assert (!chan_a_we[macro] || chan_a_wdata[macro*64 +: 64] == frozen_a_wdata[macro*64 +: 64])
          else $error("write data of macro a%0d differs from the frozen mux", macro);
        assert (!chan_b_we[macro] || chan_b_wdata[macro*64 +: 64] == frozen_b_wdata[macro*64 +: 64])
          else $error("write data of macro b%0d differs from the frozen mux", macro);
      end
    end
  end
`endif

endmodule

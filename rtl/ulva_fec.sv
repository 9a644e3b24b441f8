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
  logic         wr_half;
  logic [2:0]   wr_ce;
  logic [7:0]   wr_addr;
  logic [191:0] wr_data;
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
    .wr_half         (wr_half),
    .wr_ce           (wr_ce),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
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
  logic                  eng_busy;
  logic [7:0]            ch_addr;
  logic                  ch_ce;
  logic                  ch_we;
  logic [191:0]          ch_wdata;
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
    .eng_busy        (eng_busy),
    .rel_valid       (rel_valid),
    .rel_half        (rel_half),
    .ch_addr         (ch_addr),
    .ch_ce           (ch_ce),
    .ch_we           (ch_we),
    .ch_wdata        (ch_wdata),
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
  // it owns, the writer the other one.
  logic         engine_owns_a;
  logic         engine_owns_b;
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
  logic [2:0]   writer_ce_a;
  logic [2:0]   writer_ce_b;

  assign engine_owns_a = eng_busy & ~eng_half;
  assign engine_owns_b = eng_busy & eng_half;
  assign writer_ce_a = wr_half ? 3'b000 : wr_ce;
  assign writer_ce_b = wr_half ? wr_ce : 3'b000;

  assign chan_a_ce = engine_owns_a ? {3{ch_ce}} : writer_ce_a;
  assign chan_a_we = engine_owns_a ? {3{ch_we}} : writer_ce_a;
  assign chan_a_addr = engine_owns_a ? ch_addr : wr_addr;
  assign chan_a_wdata = engine_owns_a ? ch_wdata : wr_data;

  assign chan_b_ce = engine_owns_b ? {3{ch_ce}} : writer_ce_b;
  assign chan_b_we = engine_owns_b ? {3{ch_we}} : writer_ce_b;
  assign chan_b_addr = engine_owns_b ? ch_addr : wr_addr;
  assign chan_b_wdata = engine_owns_b ? ch_wdata : wr_data;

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
      assert (!(eng_busy && (wr_ce != 3'b000) && (wr_half == eng_half)))
        else $error("the writer wrote the buffer that the engine owns");
    end
  end

endmodule

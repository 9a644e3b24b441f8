// APB register file with the configuration and block-done crossings.
module ulva_apb_regs (
  // APB
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_n_async,    // APB reset synchronizer output, gates pready
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CORE
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst_core,    // APB reset, synchronized to clk
  output logic        cfg_job_enable,
  output logic        cfg_early_stop,
  output logic [5:0]  cfg_iteration_limit,
  output logic        cfg_loaded,
  input  logic        status_taken,
  input  logic        status_converged,
  input  logic        status_at_cap,
  input  logic        status_error,
  output logic        status_free
);

  localparam logic [31:0] ID_VALUE = 32'h554C_0100;

  // ADDRESS DECODE
  logic       pready_q;
  logic       capture;
  logic       write;
  logic       aligned;
  logic [9:0] word;
  logic       mapped;
  logic       config_write;
  logic       status_write;
  logic       scratch_write;

  assign pready = pready_q & prst_n_async;

  // Read data and pslverr are loaded in the setup phase, and again while an
  // access waits for pready in the first cycle after an APB reset.
  assign capture = psel & ~(penable & pready);
  assign write = psel & penable & pwrite & pready;
  assign aligned = paddr[1:0] == 2'b00;
  assign word = paddr[11:2];
  assign mapped = aligned & (word <= 10'd6);

  assign config_write = write & aligned & (word == 10'd1);
  assign status_write = write & aligned & (word == 10'd2);
  assign scratch_write = write & aligned & (word == 10'd6);

  // CONFIG AND SCRATCH
  logic        job_enable;
  logic        early_stop;
  logic [5:0]  iteration_limit;
  logic        config_toggle;
  logic        prst_prev;
  logic [31:0] scratch;

  // The toggle also flips once as an APB reset ends, so the core copy loads
  // the reset values again.
  always_ff @(posedge pclk) begin
    if (prst) begin
      job_enable <= 1'b1;
      early_stop <= 1'b1;
      iteration_limit <= 6'd63;
      config_toggle <= 1'b0;
      prst_prev <= 1'b1;
      scratch <= '0;
    end else begin
      prst_prev <= 1'b0;
      if (config_write) begin
        job_enable <= pwdata[0];
        early_stop <= pwdata[1];
        iteration_limit <= pwdata[13:8];
      end
      if (config_write | prst_prev)
        config_toggle <= ~config_toggle;
      if (scratch_write)
        scratch <= pwdata;
    end
  end

  ulva_config_copy u_config_copy (
    .clk                (clk),
    .rst                (rst),
    .apb_rst            (apb_rst_core),
    .toggle             (config_toggle),
    .job_enable         (job_enable),
    .early_stop         (early_stop),
    .iteration_limit    (iteration_limit),
    .cfg_job_enable     (cfg_job_enable),
    .cfg_early_stop     (cfg_early_stop),
    .cfg_iteration_limit(cfg_iteration_limit),
    .cfg_loaded         (cfg_loaded)
  );

  // BLOCK-DONE CROSSING
  logic done_toggle;
  logic done_converged;
  logic done_at_cap;
  logic done_error;
  logic core_reset_level;
  logic done_toggle_sync;
  logic core_in_reset;
  logic done_reference;
  logic done_event;

  ulva_done_event u_done_event (
    .clk             (clk),
    .rst             (rst),
    .apb_rst         (apb_rst_core),
    .status_taken    (status_taken),
    .status_converged(status_converged),
    .status_at_cap   (status_at_cap),
    .status_error    (status_error),
    .acknowledge     (done_reference),
    .done_toggle     (done_toggle),
    .done_converged  (done_converged),
    .done_at_cap     (done_at_cap),
    .done_error      (done_error),
    .core_reset_level(core_reset_level),
    .status_free     (status_free)
  );

  ulva_sync2_clear u_done_sync (
    .clk  (pclk),
    .clear(prst),
    .d    (done_toggle),
    .q    (done_toggle_sync)
  );

  ulva_sync2 #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(pclk),
    .d  (core_reset_level),
    .q  (core_in_reset)
  );

  // The APB reset empties the synchronizer and clears the reference, and the
  // core side clears the toggle with it, so an APB reset of any width leaves
  // all three equal and reads as no block. A core reset needs no mask: it
  // never moves the toggle, so a status beat taken before it is counted. The
  // reference returns to the core as the acknowledge.
  always_ff @(posedge pclk) begin
    if (prst)
      done_reference <= 1'b0;
    else
      done_reference <= done_toggle_sync;
  end

  assign done_event = ~prst & (done_toggle_sync != done_reference);

  // STATUS AND COUNTERS
  logic        last_converged;
  logic        last_at_cap;
  logic        last_error;
  logic        block_done;
  logic [31:0] blocks;
  logic [31:0] no_convergence;
  logic [31:0] errors;

  always_ff @(posedge pclk) begin
    if (prst) begin
      last_converged <= 1'b0;
      last_at_cap <= 1'b0;
      last_error <= 1'b0;
      block_done <= 1'b0;
      blocks <= '0;
      no_convergence <= '0;
      errors <= '0;
    end else begin
      // A set and a write of one in the same cycle leave the bit set.
      block_done <= done_event | (block_done & ~(status_write & pwdata[8]));
      if (done_event) begin
        last_converged <= done_converged;
        last_at_cap <= done_at_cap;
        last_error <= done_error;
        blocks <= blocks + 32'd1;
        if (done_at_cap & ~done_converged)
          no_convergence <= no_convergence + 32'd1;
        if (done_error)
          errors <= errors + 32'd1;
      end
    end
  end

  // READ DATA
  // A counter that moves at the capture edge reads its old value. Bit 9 of
  // STATUS is reserved in A0.
  logic [31:0] read_value;

  always_comb begin
    case (word)
      10'd0:   read_value = ID_VALUE;
      10'd1:   read_value = {18'd0, iteration_limit, 6'd0, early_stop, job_enable};
      10'd2:   read_value = {22'd0, 1'b0, block_done, 4'd0, last_error, last_at_cap, last_converged, core_in_reset};
      10'd3:   read_value = blocks;
      10'd4:   read_value = no_convergence;
      10'd5:   read_value = errors;
      10'd6:   read_value = scratch;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_q <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      prdata <= (capture & ~pwrite & mapped) ? read_value : 32'd0;
      pslverr <= capture & ~mapped;
    end
  end

  // ASSERTIONS
  always_ff @(posedge pclk) begin
    assert (prst_n_async || !(psel && penable && pready))
      else $error("an APB access completed while the APB side is in reset");
  end

endmodule

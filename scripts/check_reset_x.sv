`timescale 1ns/1ps

module ulva_reset_x_tb;

  // CLOCKS AND RESET LENGTHS
  localparam realtime CLK_HALF      = 0.4545;
  localparam realtime PCLK_HALF     = 5.0;
  localparam realtime PCLK_START    = 3.3;   // keeps the two clocks' edges apart
  localparam int      CORE_RESET    = 16;    // clk cycles
  localparam int      APB_RESET     = 4;     // pclk cycles
  localparam int      REPORT_LIMIT  = 20;

  // PORTS
  `include "ulva_fec_ports.svh"

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // IDLE INPUTS
  // Data buses stay unknown throughout, as the interface allows while their
  // valid or select is low.
  initial begin
    in_valid  = 1'b0;
    in_last   = 1'b0;
    in_data   = 'x;
    job_valid = 1'b0;
    job_data  = 'x;
    out_ready = 1'b1;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = 'x;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  // RESETS
  // Both are asserted from time zero and released on falling edges, so that
  // the release meets no rising edge of its own clock.
  logic core_released;
  logic apb_released;

  initial begin
    rst_n = 1'b0;
    core_released = 1'b0;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    presetn = 1'b0;
    apb_released = 1'b0;
    repeat (APB_RESET) @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // CHECKS
  // Outputs are sampled on the falling edge of each clock, half a cycle
  // after anything can change them.
  int clk_cycles;
  int pclk_cycles;
  int unknown_samples;
  int want_cycles;

  task automatic sample(input string clock_name);
    logic [6:0] unknown;
    unknown = {$isunknown(in_ready), $isunknown(job_ready), $isunknown(out_valid),
               $isunknown(out_last), $isunknown(pready), $isunknown(pslverr),
               $isunknown(scan_out)};
    if (unknown != '0) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT)
        $display("UNKNOWN %0t ps %s clk_cycle=%0d pclk_cycle=%0d in_ready=%b job_ready=%b out_valid=%b out_last=%b pready=%b pslverr=%b scan_out=%b",
                 $realtime, clock_name, clk_cycles, pclk_cycles, in_ready, job_ready, out_valid,
                 out_last, pready, pslverr, scan_out);
    end
  endtask

  always @(negedge clk) begin
    if (core_released && apb_released) begin
      clk_cycles++;
      sample("clk");
    end
  end

  always @(negedge pclk) begin
    if (core_released && apb_released) begin
      pclk_cycles++;
      sample("pclk");
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", want_cycles))
      want_cycles = 300;
    wait (clk_cycles >= want_cycles && pclk_cycles >= want_cycles);
    $display("FINAL in_ready=%b job_ready=%b out_valid=%b out_last=%b pready=%b pslverr=%b scan_out=%b",
             in_ready, job_ready, out_valid, out_last, pready, pslverr, scan_out);
    $display("RESULT clk_cycles=%0d pclk_cycles=%0d unknown_samples=%0d", clk_cycles, pclk_cycles, unknown_samples);
    $finish;
  end

endmodule

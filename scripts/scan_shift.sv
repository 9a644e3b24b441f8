`timescale 1ns/1ps

module ulva_scan_shift_tb;

  // SHIFT MODE
  // Both clocks run at the 10 ns shift period, with their edges apart.
  localparam realtime PERIOD      = 10.0;
  localparam realtime PCLK_OFFSET = 3.3;
  localparam int      CHAINS      = 8;
  localparam int      PATTERN     = 64;   // bits of pattern after the flush
  localparam int      MARGIN      = 8;    // flush cycles beyond the chain length
  localparam int      REPORT_LIMIT = 5;

  // PORTS
  `include "ulva_fec_ports.svh"

  // HELD INPUTS
  // The tester holds both resets inactive and the functional inputs still.
  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    in_valid  = 1'b0;
    in_last   = 1'b0;
    in_data   = '0;
    job_valid = 1'b0;
    job_data  = '0;
    out_ready = 1'b0;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = '0;
    scan_in   = '0;
  end

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // CHAINS
  // Chain c is driven and sampled on its own clock. Its input is a flush of
  // zeros one chain length plus a margin long, then a pattern, then zeros.
  // Sampled just before edge t, the output must be the input of edge t - L,
  // inverted when the chain inverts (the scan flops have only QN).
  int length [CHAINS];
  int invert [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  int total;
  int value;

  function automatic logic stream(int chain, int t);
    int flush;
    logic [15:0] lfsr;
    flush = length[chain] + MARGIN;
    if (t < flush || t >= flush + PATTERN) return 1'b0;
    // The pattern opens with a one, so its first bit marks the chain length.
    if (t == flush) return 1'b1;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int step = flush; step < t; step++)
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  task automatic run_chain(int chain);
    int flush;
    int cycles;
    logic flip;
    logic expected;
    logic seen;
    flush = length[chain] + MARGIN;
    cycles = flush + PATTERN + length[chain] + MARGIN;
    flip = (invert[chain] % 2) != 0;
    measured[chain] = -1;
    for (int t = 0; t < cycles; t++) begin
      if (chain == 7) @(negedge pclk);
      else @(negedge clk);
      scan_in[chain] = stream(chain, t);
      #(PERIOD / 2 - 1.0);
      seen = scan_out[chain];
      if (measured[chain] < 0 && t >= flush && seen === !flip)
        measured[chain] = t - flush;
      if (t >= length[chain]) begin
        expected = stream(chain, t - length[chain]) ^ flip;
        if (seen !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT)
            $display("MISMATCH chain=%0d cycle=%0d scan_out=%b expected=%b", chain, t, seen, expected);
        end
      end
    end
    $display("CHAIN %0d length=%0d measured=%0d invert=%0d cycles=%0d errors=%0d",
             chain, length[chain], measured[chain], invert[chain], cycles, errors[chain]);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("RESULT error=no_length chain=%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        value = 0;
      invert[chain] = value;
      errors[chain] = 0;
    end
    fork
      run_chain(0);
      run_chain(1);
      run_chain(2);
      run_chain(3);
      run_chain(4);
      run_chain(5);
      run_chain(6);
      run_chain(7);
    join
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      total += errors[chain];
    $display("RESULT chains=%0d errors=%0d", CHAINS, total);
    $finish;
  end

endmodule

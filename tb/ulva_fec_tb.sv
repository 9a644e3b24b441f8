module ulva_fec_tb;

  // SIZES
  localparam int JOB_DEPTH  = 4096;     // job-port beats of every loaded case
  localparam int LLR_DEPTH  = 16384;
  localparam int OUT_DEPTH  = 4096;
  localparam int JOB_LIMIT  = 512;      // jobs of every loaded case
  localparam int SEND_LIMIT = 1024;     // jobs queued in one run
  localparam int CASE_LIMIT = 16;
  localparam int NEVER      = 1 << 30;
  localparam int TRACE_DEPTH = 8192;    // clk edges of in_valid and in_ready kept for the block-end checks

  // PORT TIMING
  localparam int JOB_READY_EDGE     = 4;    // clk edges from the end of a core reset to job_ready high
  localparam int OUTPUT_HOLD        = 100;  // cycles that a held block waits at the output port
  localparam int CONFIG_HOLD_EDGES  = 3;    // two synchronizer edges and the copy load, so job_ready holds
  localparam int CONFIG_SETTLE_EDGE = 5;    // the job_ready register, plus one for a toggle near a clk edge
  localparam int CONFIG_WATCH_EDGES = 8;    // clk edges checked after a CONFIG write

  // LAST BEAT OF A SPACE
  localparam int AFTER_BEAT = 0;        // taken at the edge after the beat before it
  localparam int AFTER_GAP  = 1;        // the only beat of its space
  localparam int AFTER_ANY  = 2;

  // RESET SWEEPS
  localparam int SPACING_STEPS = 49;    // core reset 0.4 to 10 ns after a status beat, in 0.2 ns steps
  localparam int PHASE_STEPS   = 11;    // job starts across one pclk cycle
  localparam int MISS_LINES    = 16;    // misses of a sweep printed before its summary

  // CASES
  localparam string CASE_DIR           = "tests/cases";
  localparam string CASE_WORKLOAD      = "workload";
  localparam string CASE_RESETS        = "lifting_z8";
  localparam string CASE_ILLEGAL       = "illegal";
  localparam string CASE_NO_EARLY_STOP = "config_early_stop_0";
  localparam string CASE_LIMIT_3       = "config_iteration_limit_3";
  localparam string CASE_LIMIT_DEFAULT = "lifting_z8";

  // REGISTERS
  localparam logic [11:0] ID_ADDRESS      = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS  = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
  localparam logic [11:0] BLOCKS_ADDRESS  = 12'h00C;
  localparam logic [11:0] NOCONV_ADDRESS  = 12'h010;
  localparam logic [11:0] ERRORS_ADDRESS  = 12'h014;
  localparam logic [11:0] SCRATCH_ADDRESS = 12'h018;
  localparam logic [31:0] ID_VALUE        = 32'h554C_0100;
  localparam logic [31:0] CONFIG_RESET    = 32'h0000_3F03;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         in_valid;
  logic         in_ready;
  logic         in_last;
  logic [191:0] in_data;
  logic         job_valid;
  logic         job_ready;
  logic [63:0]  job_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_last;
  logic [63:0]  out_data;

  ulva_fec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_data  (job_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data)
  );

  // RUN SETTINGS
  string       test_name;
  bit          revision_b1;             // B1 rules on the LLR port and STATUS bit 9
  real         clk_period;
  real         pclk_period;
  int unsigned random_state;
  int          cycle_limit;
  bit          checking;
  bit          verbose;

  // CASE STORE
  logic [63:0]  job_memory [JOB_DEPTH];
  logic [192:0] llr_memory [LLR_DEPTH];
  logic [64:0]  out_memory [OUT_DEPTH];
  int job_fill;
  int llr_fill;
  int out_fill;

  int          job_first   [JOB_LIMIT];
  int          job_beats   [JOB_LIMIT];
  int          llr_first   [JOB_LIMIT];
  int          llr_beats   [JOB_LIMIT];   // beats up to and including in_last
  int          llr_counted [JOB_LIMIT];   // beats that the descriptor asks for
  int          out_first   [JOB_LIMIT];
  int          out_beats   [JOB_LIMIT];
  logic [63:0] job_descriptor [JOB_LIMIT];
  bit          job_legal   [JOB_LIMIT];
  bit          job_whole   [JOB_LIMIT];   // legal and without a length error
  int          jobs_loaded;

  string case_name  [CASE_LIMIT];
  int    case_first [CASE_LIMIT];
  int    case_jobs  [CASE_LIMIT];
  int    cases_loaded;

  // STREAM
  int send_job [SEND_LIMIT];
  int send_total;
  int job_pointer;
  int job_beat;
  int llr_pointer;
  int llr_beat;
  int out_pointer;
  int out_beat;
  int job_stop_at;
  int llr_stop_at;
  int out_stop_at;
  int status_stop_at;                   // status beats of this queued job and later ones are held
  int job_gap_percent;
  int llr_gap_percent;
  int out_stall_percent;
  bit abandon_request;

  int llr_start_cycle  [SEND_LIMIT];
  int llr_end_cycle    [SEND_LIMIT];
  int llr_before_cycle [SEND_LIMIT];    // edge of the beat taken before the last beat, in any block
  int status_cycle     [SEND_LIMIT];

  // LLR PORT TRACE
  bit ready_trace [TRACE_DEPTH];
  bit valid_trace [TRACE_DEPTH];
  int last_take_cycle;

  // PORT MONITOR STATE
  int  cycle_count;
  int  last_progress;
  int  legal_descriptors;
  int  blocks_written;
  int  segments_taken;
  int  blocks_filled;
  int  blocks_unloaded;
  int  status_count;
  int  beats_taken;
  bit  inside_block;
  int  block_remaining;                 // beats of the current block not yet taken
  int  length_error_cycle;              // edge of the last in_last of a block with a length error
  bit  after_length_error;
  bit  out_waiting;
  logic [64:0] out_waiting_beat;
  bit  job_disabled_guard;

  // REGISTER FILE EXPECTATIONS
  int          tally_blocks;
  int          tally_noconv;
  int          tally_errors;
  logic [63:0] tally_last_status;
  bit          tally_done;
  bit          tally_no_convergence;     // STATUS bit 9 in B1

  int apb_up_edges;
  bit background_done;

  // SWEEP MISSES
  int    sweep_misses;
  string sweep_first_miss;

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (cycle %0d, time %0t)", reason, cycle_count, $time);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0)
      return 0;
    return (next_random() % 100) < percent;
  endfunction

  // DESCRIPTOR RULES
  function automatic bit lifting_size_legal(input int zc);
    if (zc >= 2 && zc <= 16)
      return 1;
    if (zc >= 18 && zc <= 32)
      return zc % 2 == 0;
    if (zc >= 36 && zc <= 64)
      return zc % 4 == 0;
    if (zc >= 72 && zc <= 128)
      return zc % 8 == 0;
    return 0;
  endfunction

  function automatic bit descriptor_legal(input logic [63:0] descriptor);
    int size;
    int rows;
    size = int'(descriptor[15:8]);
    rows = int'(descriptor[21:16]);
    case (descriptor[1:0])
      2'd0:    return lifting_size_legal(size) && rows >= 4 && rows <= 42;
      2'd1:    return size >= 5 && size <= 10;
      default: return 0;
    endcase
  endfunction

  function automatic int block_beats(input logic [63:0] descriptor);
    int values;
    if (descriptor[1:0] == 2'd1)
      values = 1 << int'(descriptor[15:8]);
    else
      values = (10 + int'(descriptor[21:16])) * int'(descriptor[15:8]);
    return (values + 31) / 32;
  endfunction

  // CASE LOADING
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  // Loads NAME from the case folder and returns its index in the case table.
  task automatic load_case(input string name, output int index);
    logic [31:0] lengths [3];
    string stem;
    int job_lines;
    int llr_lines;
    int out_lines;
    int job_at;
    int llr_at;
    int out_at;
    int id;

    for (int i = 0; i < cases_loaded; i++)
      if (case_name[i] == name) begin
        index = i;
        return;
      end
    if (cases_loaded == CASE_LIMIT)
      fail("case table full");

    stem = {CASE_DIR, "/", name};
    foreach (lengths[i])
      lengths[i] = 32'hFFFF_FFFF;
    require_file({stem, ".len.hex"});
    $readmemh({stem, ".len.hex"}, lengths);
    job_lines = int'(lengths[0]);
    llr_lines = int'(lengths[1]);
    out_lines = int'(lengths[2]);
    if (lengths[2] == 32'hFFFF_FFFF || job_lines < 1 || out_lines < 1)
      fail($sformatf("%s.len.hex does not give three counts", name));
    if (job_fill + job_lines > JOB_DEPTH || llr_fill + llr_lines > LLR_DEPTH || out_fill + out_lines > OUT_DEPTH)
      fail($sformatf("case %s does not fit the bench's store", name));

    require_file({stem, ".job.hex"});
    require_file({stem, ".out.hex"});
    $readmemh({stem, ".job.hex"}, job_memory, job_fill, job_fill + job_lines - 1);
    $readmemh({stem, ".out.hex"}, out_memory, out_fill, out_fill + out_lines - 1);
    if (llr_lines > 0) begin
      require_file({stem, ".llr.hex"});
      $readmemh({stem, ".llr.hex"}, llr_memory, llr_fill, llr_fill + llr_lines - 1);
    end

    // split the files into jobs
    index = cases_loaded;
    case_name[index] = name;
    case_first[index] = jobs_loaded;
    job_at = job_fill;
    llr_at = llr_fill;
    out_at = out_fill;
    while (job_at < job_fill + job_lines) begin
      logic [63:0] descriptor;
      if (jobs_loaded == JOB_LIMIT)
        fail("job table full");
      id = jobs_loaded;
      descriptor = job_memory[job_at];
      job_descriptor[id] = descriptor;
      job_first[id] = job_at;
      job_beats[id] = descriptor[1:0] == 2'd1 ? 17 : 1;
      job_legal[id] = descriptor_legal(descriptor);
      llr_first[id] = llr_at;
      llr_beats[id] = 0;
      llr_counted[id] = job_legal[id] ? block_beats(descriptor) : 0;
      if (job_legal[id]) begin
        do begin
          if (llr_at >= llr_fill + llr_lines)
            fail($sformatf("case %s: LLR file ends inside the block of job %0d", name, id - case_first[index]));
          llr_beats[id]++;
          llr_at++;
        end while (llr_memory[llr_at - 1][192] !== 1'b1);
      end
      job_whole[id] = job_legal[id] && llr_beats[id] == llr_counted[id];
      out_first[id] = out_at;
      out_beats[id] = 0;
      do begin
        if (out_at >= out_fill + out_lines)
          fail($sformatf("case %s: output file ends inside job %0d", name, id - case_first[index]));
        out_beats[id]++;
        out_at++;
      end while (out_memory[out_at - 1][64] !== 1'b1);
      job_at += job_beats[id];
      jobs_loaded++;
      check_status_against_descriptor(name, id);
    end
    if (job_at != job_fill + job_lines || llr_at != llr_fill + llr_lines || out_at != out_fill + out_lines)
      fail($sformatf("case %s: files hold beats beyond their last job", name));

    case_jobs[index] = jobs_loaded - case_first[index];
    job_fill += job_lines;
    llr_fill += llr_lines;
    out_fill += out_lines;
    cases_loaded++;
  endtask

  // The expected status beat must agree with the interface rules for its descriptor.
  task automatic check_status_against_descriptor(input string name, input int id);
    logic [63:0] descriptor;
    logic [63:0] status;
    int information_bits;
    int size;

    descriptor = job_descriptor[id];
    status = out_memory[out_first[id] + out_beats[id] - 1][63:0];
    size = int'(descriptor[15:8]);
    information_bits = 0;
    if (job_whole[id]) begin
      if (descriptor[1:0] == 2'd0)
        information_bits = 10 * size;
      else
        for (int position = 0; position < (1 << size); position++)
          if (!job_memory[job_first[id] + 1 + position / 64][position % 64])
            information_bits++;
    end

    if (status[15:0] != descriptor[47:32] || status[24] != !job_legal[id]
        || status[25] != (job_legal[id] && !job_whole[id]) || int'(status[47:32]) != information_bits
        || status[63:48] != 0 || status[31:27] != 0
        || out_beats[id] != (information_bits + 63) / 64 + 1
        || status[26] != (descriptor[1:0] == 2'd1))
      fail($sformatf("case %s job %0d: expected status %h does not fit descriptor %h (%0d output beats)",
                     name, id - case_first[cases_loaded], status, descriptor, out_beats[id]));
  endtask

  function automatic string job_label(input int id);
    for (int i = cases_loaded - 1; i >= 0; i--)
      if (id >= case_first[i])
        return $sformatf("case %s job %0d", case_name[i], id - case_first[i]);
    return $sformatf("job %0d", id);
  endfunction

  task automatic queue_job(input int id);
    if (id < 0)
      fail("the case holds no block of the kind that this run needs");
    if (send_total == SEND_LIMIT)
      fail("send list full");
    send_job[send_total] = id;
    llr_start_cycle[send_total] = -1;
    llr_end_cycle[send_total] = -1;
    llr_before_cycle[send_total] = -1;
    status_cycle[send_total] = -1;
    send_total++;
  endtask

  task automatic queue_case(input string name);
    int index;
    load_case(name, index);
    for (int i = 0; i < case_jobs[index]; i++)
      queue_job(case_first[index] + i);
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    clk_period = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at an odd phase so that its edges do not line up with clk
  initial begin
    pclk = 1'b0;
    pclk_period = 10.0;
    #(0.37);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // A core reset abandons every job queued so far, at the next clk edge.
  always @(negedge rst_n)
    abandon_request = 1'b1;

  // PORT ENGINE
  // Drives the three streams and checks every clk edge. The values read here are those before the edge.
  always @(posedge clk) begin : engine
    bit   in_taken;
    bit   job_taken;
    bit   out_taken;
    int   id;
    int   counted;
    int   unfinished;
    bit   abandoned;
    bit   status_shown;
    bit   length_error_end;
    bit   in_ready_before;
    bit   out_valid_before;
    logic [64:0] expected;

    cycle_count++;
    if (checking && cycle_count > cycle_limit)
      fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
    if (checking && out_pointer < send_total && cycle_count - last_progress > 60000)
      fail($sformatf("no transfer for 60000 cycles (jobs sent %0d, blocks loaded %0d, outputs done %0d of %0d)",
                     job_pointer, llr_pointer, out_pointer, send_total));

    abandoned = abandon_request;
    if (abandon_request) begin
      abandon_request = 1'b0;
      job_pointer = send_total;
      llr_pointer = send_total;
      out_pointer = send_total;
      job_beat = 0;
      llr_beat = 0;
      out_beat = 0;
      legal_descriptors = 0;
      blocks_written = 0;
      segments_taken = 0;
      blocks_filled = 0;
      blocks_unloaded = 0;
      inside_block = 0;
      block_remaining = 0;
      after_length_error = 0;
      out_waiting = 0;
    end

    ready_trace[cycle_count % TRACE_DEPTH] = rst_n && in_ready;
    valid_trace[cycle_count % TRACE_DEPTH] = in_valid;

    // A port in core reset must offer nothing, and the sources keep presenting their next beats.
    if (!rst_n) begin
      assert (!checking || !(in_ready || job_ready || out_valid))
        else fail($sformatf("clk edge in core reset with in_ready %b job_ready %b out_valid %b",
                            in_ready, job_ready, out_valid));
      in_taken = 0;
      job_taken = 0;
      out_taken = 0;
    end else begin
      // B1 takes a beat with a ready latency of one cycle.
      in_taken = in_valid && (revision_b1 ? in_ready_before : in_ready);
      job_taken = job_valid && job_ready;
      out_taken = out_valid && out_ready;
      if (in_taken || job_taken || out_taken)
        last_progress = cycle_count;
      if (verbose && (in_taken || job_taken || out_taken || in_ready != in_ready_before || out_valid != out_valid_before))
        $display("%0d: in %b%b%b job %b%b out %b%b %h", cycle_count, in_valid, in_ready, in_last,
                 job_valid, job_ready, out_valid, out_ready, {out_last, out_data});

      // LLR PORT RULES
      // A buffer counts as free once its status beat is at the port.
      status_shown = out_valid && out_last && out_pointer < send_total && job_whole[send_job[out_pointer]];
      if (!revision_b1) begin
        assert (!checking || !inside_block || in_ready)
          else fail("in_ready fell inside a block");
        assert (!checking || !in_ready || blocks_filled - blocks_unloaded - int'(status_shown) < 2)
          else fail($sformatf("in_ready high while both channel buffers hold blocks not unloaded (%0d filled, %0d unloaded)",
                              blocks_filled, blocks_unloaded));
        assert (!checking || !in_ready || legal_descriptors > segments_taken)
          else fail("in_ready high before the descriptor of the next block was taken");
      end else begin
        // In B1 in_ready may be low only when the last beat of the block is already in flight.
        // A block with a length error ends on an in_last that the writer did not count on, so the
        // beat in flight after it is taken as the next block's first beat, and that block may then
        // wait for a buffer with in_ready low.
        assert (!checking || !inside_block || in_ready || after_length_error || (block_remaining == 1 && in_ready_before))
          else fail($sformatf("B1: in_ready low inside a block with %0d beats left (in_ready %b in the cycle before)",
                              block_remaining, in_ready_before));
      end

      // OUTPUT PORT RULES
      assert (!checking || !out_waiting || (out_valid && {out_last, out_data} === out_waiting_beat))
        else fail($sformatf("output beat %h changed before it was taken (now valid %b, %h)",
                            out_waiting_beat, out_valid, {out_last, out_data}));
      assert (!checking || !out_valid || out_pointer < send_total)
        else fail($sformatf("out_valid with no output expected (beat %h)", {out_last, out_data}));
    end

    in_ready_before = in_ready;
    out_valid_before = out_valid;
    if (in_ready)
      after_length_error = 0;

    // JOB PORT
    unfinished = legal_descriptors - blocks_written;
    if (job_taken) begin
      id = send_job[job_pointer];
      if (job_beat == 0) begin
        assert (!checking || !job_disabled_guard)
          else fail("descriptor taken while CONFIG job enable is 0");
        assert (!checking || unfinished < 2)
          else fail("descriptor taken while two jobs wait for their LLR beats");
        if (job_legal[id])
          legal_descriptors++;
      end
      job_beat++;
      if (job_beat == job_beats[id]) begin
        job_pointer++;
        job_beat = 0;
      end
    end
    if (abandoned || !(job_valid && !job_taken)) begin
      if (job_pointer < send_total && job_pointer < job_stop_at && !chance(job_gap_percent)) begin
        id = send_job[job_pointer];
        job_valid <= 1'b1;
        job_data <= job_memory[job_first[id] + job_beat];
      end else begin
        job_valid <= 1'b0;
        job_data <= 64'(next_random());
      end
    end

    // LLR PORT
    length_error_end = 0;
    if (in_taken) begin
      beats_taken++;
      id = send_job[llr_pointer];
      counted = llr_counted[id] < llr_beats[id] ? llr_counted[id] : llr_beats[id];
      block_remaining = counted - llr_beat - 1;
      inside_block = block_remaining > 0;
      if (llr_beat == counted - 1)
        blocks_written++;
      if (llr_beat == 0) begin
        llr_start_cycle[llr_pointer] = cycle_count;
        after_length_error = revision_b1 && length_error_cycle == cycle_count - 1;
      end
      llr_beat++;
      if (llr_beat == llr_beats[id]) begin
        segments_taken++;
        if (job_whole[id])
          blocks_filled++;
        llr_end_cycle[llr_pointer] = cycle_count;
        llr_before_cycle[llr_pointer] = last_take_cycle;
        length_error_end = llr_beats[id] != llr_counted[id];
        if (length_error_end)
          length_error_cycle = cycle_count;
        llr_pointer++;
        llr_beat = 0;
      end
      last_take_cycle = cycle_count;
    end

    // B1 READY RULES
    // With a ready latency of one, in_ready now admits a beat at the next edge, so it is held to
    // the counts after this edge.
    if (revision_b1 && rst_n) begin
      assert (!checking || !in_ready || blocks_filled - blocks_unloaded - int'(status_shown) < 2)
        else fail($sformatf("B1: in_ready high while both channel buffers hold blocks not unloaded (%0d filled, %0d unloaded)",
                            blocks_filled, blocks_unloaded));
      // in_ready was set before the writer saw the in_last of a block with a length error.
      assert (!checking || !in_ready || length_error_end || legal_descriptors > segments_taken)
        else fail("B1: in_ready high before the descriptor of the block of the next beat was taken");
    end
    while (llr_pointer < send_total && llr_beats[send_job[llr_pointer]] == 0)
      llr_pointer++;
    if (abandoned || !(in_valid && !in_taken)) begin
      if (llr_pointer < send_total && llr_pointer < llr_stop_at && !chance(llr_gap_percent)) begin
        id = send_job[llr_pointer];
        {in_last, in_data} <= llr_memory[llr_first[id] + llr_beat];
        in_valid <= 1'b1;
      end else begin
        in_valid <= 1'b0;
        in_last <= 1'(next_random());
        in_data <= {6{next_random()}};
      end
    end

    // OUTPUT PORT
    out_waiting = rst_n && out_valid && !out_ready;
    out_waiting_beat = {out_last, out_data};
    if (out_taken && out_pointer < send_total) begin
      id = send_job[out_pointer];
      expected = out_memory[out_first[id] + out_beat];
      assert ({out_last, out_data} === expected)
        else fail($sformatf("%s output beat %0d: expected %h, seen %h",
                            job_label(id), out_beat, expected, {out_last, out_data}));
      out_beat++;
      if (out_beat == out_beats[id]) begin
        status_cycle[out_pointer] = cycle_count;
        status_count++;
        if (job_whole[id])
          blocks_unloaded++;
        tally_blocks++;
        if (expected[23] && !expected[22])
          tally_noconv++;
        if (expected[24] || expected[25])
          tally_errors++;
        if (expected[23] && !expected[22])
          tally_no_convergence = 1'b1;
        tally_last_status = expected[63:0];
        tally_done = 1'b1;
        out_pointer++;
        out_beat = 0;
      end
    end
    out_ready <= out_pointer < out_stop_at && !status_held() && !chance(out_stall_percent);
  end

  function automatic bit status_held();
    return out_pointer >= status_stop_at && out_pointer < send_total
           && out_beat == out_beats[send_job[out_pointer]] - 1;
  endfunction

  // EDGE TIMES
  real clk_rise_time;
  real pclk_rise_time;
  int  pclk_edges;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
    pclk_edges++;
  end

  // APB MONITOR
  // A pulse on presetn between two pclk edges resets the APB side too, so the count restarts
  // at every falling edge of presetn.
  always @(negedge presetn)
    apb_up_edges = 0;

  always @(posedge pclk) begin : apb_monitor
    if (!presetn) begin
      apb_up_edges = 0;
      assert (!checking || !pready)
        else fail("pready high at a pclk edge in APB reset");
    end else begin
      apb_up_edges++;
      assert (!checking || apb_up_edges <= 8 || pready)
        else fail("pready low although the APB side is out of reset");
    end
  end

  // APB ACCESSES
  // Returns aborted = 1 when presetn cut the access short.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'(next_random());
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    aborted = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready)
        break;
      waits++;
      if (waits > 16)
        fail($sformatf("APB access to %h not completed", address));
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (aborted)
      fail($sformatf("APB write to %h cut by an APB reset", address));
    if (error)
      fail($sformatf("pslverr on a write to mapped address %h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'd0, data, error, aborted);
    if (aborted)
      fail($sformatf("APB read of %h cut by an APB reset", address));
    if (error)
      fail($sformatf("pslverr on a read of mapped address %h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic apb_expect_unmapped(input logic [11:0] address, input bit write);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (!error)
      fail($sformatf("no pslverr for unmapped address %h", address));
    if (!write && data !== 32'd0)
      fail($sformatf("unmapped address %h reads %h, expected 0", address, data));
  endtask

  // STATUS as the finished blocks since the last APB reset give it
  function automatic logic [31:0] expected_status();
    logic [31:0] value;
    value = 32'd0;
    value[1] = tally_last_status[22];
    value[2] = tally_last_status[23];
    value[3] = tally_last_status[24] | tally_last_status[25];
    value[8] = tally_done;
    value[9] = revision_b1 && tally_no_convergence;
    return value;
  endfunction

  // Block-done events reach the register file a few pclk cycles after the status beat.
  task automatic check_counters(input string what);
    repeat (8) @(posedge pclk);
    apb_expect(BLOCKS_ADDRESS, tally_blocks, {what, ", BLOCKS"});
    apb_expect(NOCONV_ADDRESS, tally_noconv, {what, ", NOCONV"});
    apb_expect(ERRORS_ADDRESS, tally_errors, {what, ", ERRORS"});
    apb_expect(STATUS_ADDRESS, expected_status(), {what, ", STATUS"});
  endtask

  task automatic clear_done();
    apb_write(STATUS_ADDRESS, 32'h0000_0100);
    tally_done = 1'b0;
  endtask

  task automatic clear_no_convergence();
    apb_write(STATUS_ADDRESS, 32'h0000_0200);
    tally_no_convergence = 1'b0;
  endtask

  // A0 reserves STATUS bit 9, so it must read 0 there whatever the blocks did.
  task automatic check_no_convergence_bit(input string what);
    logic [31:0] data;
    repeat (8) @(posedge pclk);
    apb_read(STATUS_ADDRESS, data);
    if (data[9] !== (revision_b1 && tally_no_convergence))
      fail($sformatf("%s: STATUS bit 9 reads %b, expected %b%s", what, data[9], revision_b1 && tally_no_convergence,
                     revision_b1 ? "" : " (reserved in A0)"));
  endtask

  // WAITING
  task automatic wait_idle(input int limit);
    int start;
    start = cycle_count;
    while (out_pointer < send_total || llr_pointer < send_total || job_pointer < send_total) begin
      @(negedge clk);
      if (cycle_count - start > limit)
        fail($sformatf("jobs not finished within %0d cycles (jobs sent %0d, blocks loaded %0d, outputs done %0d of %0d)",
                       limit, job_pointer, llr_pointer, out_pointer, send_total));
    end
  endtask

  task automatic wait_status_count(input int count, input int limit);
    int start;
    start = cycle_count;
    while (status_count < count) begin
      @(negedge clk);
      if (cycle_count - start > limit)
        fail($sformatf("%0d blocks not finished within %0d cycles", count, limit));
    end
  endtask

  task automatic wait_llr_pointer(input int position, input int beat, input int limit);
    int start;
    start = cycle_count;
    while (llr_pointer < position || (llr_pointer == position && llr_beat < beat)) begin
      @(negedge clk);
      if (cycle_count - start > limit)
        fail($sformatf("LLR beat %0d of queued job %0d not reached within %0d cycles", beat, position, limit));
    end
  endtask

  task automatic wait_job_ready(input int limit);
    int start;
    start = cycle_count;
    while (!job_ready) begin
      @(negedge clk);
      if (cycle_count - start > limit)
        fail($sformatf("job_ready not high within %0d cycles", limit));
    end
  endtask

  task automatic set_flow(input int job_gap, input int llr_gap, input int out_stall);
    job_gap_percent = job_gap;
    llr_gap_percent = llr_gap;
    out_stall_percent = out_stall;
  endtask

  task automatic release_holds();
    job_stop_at = NEVER;
    llr_stop_at = NEVER;
    out_stop_at = NEVER;
    status_stop_at = NEVER;
  endtask

  // RESETS
  task automatic core_reset_now();
    rst_n = 1'b0;
    #(0.02);
    if (in_ready || job_ready || out_valid)
      fail($sformatf("core reset did not drop in_ready %b job_ready %b out_valid %b at once",
                     in_ready, job_ready, out_valid));
  endtask

  task automatic core_reset_assert(input real phase);
    @(posedge clk);
    #(clk_period * phase);
    core_reset_now();
  endtask

  task automatic core_reset_release(input real phase);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b1;
    check_job_ready_rise();
  endtask

  // job_ready must be low after the first three clk edges that follow the end of a core
  // reset, and high after the fourth.
  task automatic check_job_ready_rise();
    for (int edge_number = 1; edge_number <= JOB_READY_EDGE; edge_number++) begin
      @(posedge clk);
      #(clk_period * 0.25);
      if (job_ready !== (edge_number == JOB_READY_EDGE))
        fail($sformatf("job_ready is %b after clk edge %0d from the end of a core reset, expected high from edge %0d",
                       job_ready, edge_number, JOB_READY_EDGE));
    end
  endtask

  task automatic apb_reset_now();
    presetn = 1'b0;
    #(0.02);
    if (pready)
      fail("APB reset did not drop pready at once");
  endtask

  task automatic apb_reset_assert(input real phase);
    @(posedge pclk);
    #(pclk_period * phase);
    apb_reset_now();
  endtask

  task automatic apb_reset_release(input real phase);
    @(posedge pclk);
    #(pclk_period * phase);
    presetn = 1'b1;
    clear_tallies();
  endtask

  task automatic clear_tallies();
    tally_blocks = 0;
    tally_noconv = 0;
    tally_errors = 0;
    tally_last_status = 64'd0;
    tally_done = 1'b0;
    tally_no_convergence = 1'b0;
  endtask

  // Polls STATUS bit 0 until it reads the given level.
  task automatic wait_core_reset_bit(input bit level);
    logic [31:0] data;
    for (int i = 0; i < 12; i++) begin
      apb_read(STATUS_ADDRESS, data);
      if (data[0] == level)
        return;
    end
    fail($sformatf("STATUS bit 0 did not read %0d", level));
  endtask

  // FIGURES
  // Cycles from the last LLR beat taken to the status beat taken, for two caps of one block
  task automatic measure_pair(input string figure, input string low_cap, input string high_cap);
    int span [2];
    int caps [2];
    for (int i = 0; i < 2; i++) begin
      int index;
      int id;
      int position;
      logic [63:0] status;
      load_case(i == 0 ? low_cap : high_cap, index);
      if (case_jobs[index] != 1)
        fail($sformatf("case %s should hold one block", case_name[index]));
      id = case_first[index];
      wait_idle(300000);
      repeat (20) @(negedge clk);
      position = send_total;
      queue_job(id);
      wait_idle(300000);
      status = out_memory[out_first[id] + out_beats[id] - 1][63:0];
      caps[i] = int'(job_descriptor[id][29:24]);
      if (!status[23] || int'(status[21:16]) != caps[i])
        fail($sformatf("case %s does not stop at its cap, so it cannot give a figure", case_name[index]));
      span[i] = status_cycle[position] - llr_end_cycle[position];
    end
    if (caps[1] == caps[0])
      fail($sformatf("cases %s and %s have equal caps", low_cap, high_cap));
    $display("FIGURE %s %0.1f", figure, real'(span[1] - span[0]) / real'(caps[1] - caps[0]));
  endtask

  // CASE CHOICE
  // The skip-th block without a length error and of at least min_beats LLR beats, or -1
  function automatic int pick_job(input int index, input int min_beats, input int skip);
    int left;
    left = skip;
    for (int i = 0; i < case_jobs[index]; i++)
      if (job_whole[case_first[index] + i] && llr_beats[case_first[index] + i] >= min_beats) begin
        if (left == 0)
          return case_first[index] + i;
        left--;
      end
    return -1;
  endfunction

  // The block with the given converged and at-cap bits that has the fewest LLR beats, or -1
  function automatic int pick_outcome(input int index, input bit converged, input bit at_cap);
    int choice;
    choice = -1;
    for (int i = 0; i < case_jobs[index]; i++) begin
      int id;
      logic [63:0] status;
      id = case_first[index] + i;
      status = out_memory[out_first[id] + out_beats[id] - 1][63:0];
      if (job_whole[id] && status[22] == converged && status[23] == at_cap
          && (choice < 0 || llr_beats[id] < llr_beats[choice]))
        choice = id;
    end
    return choice;
  endfunction

  // The skip-th one-beat block of the code (0 LDPC, 1 polar), of the given LDPC rows, or -1
  function automatic int pick_single(input int index, input int code, input int rows, input int skip);
    int left;
    left = skip;
    for (int i = 0; i < case_jobs[index]; i++) begin
      int id;
      id = case_first[index] + i;
      if (job_whole[id] && llr_beats[id] == 1 && int'(job_descriptor[id][1:0]) == code
          && (code == 1 || int'(job_descriptor[id][21:16]) == rows)) begin
        if (left == 0)
          return id;
        left--;
      end
    end
    return -1;
  endfunction

  function automatic int pick_illegal(input int index);
    for (int i = 0; i < case_jobs[index]; i++)
      if (!job_legal[case_first[index] + i])
        return case_first[index] + i;
    return -1;
  endfunction

  // True when a block of the case ran past three iterations, so that a limit of 3 would change it.
  function automatic bit needs_more_than_three(input int index);
    for (int i = 0; i < case_jobs[index]; i++) begin
      int id;
      id = case_first[index] + i;
      if (int'(out_memory[out_first[id] + out_beats[id] - 1][21:16]) > 3)
        return 1;
    end
    return 0;
  endfunction

  // RUNS
  task automatic run_cases(input string first, input string second = "", input string third = "",
                           input string fourth = "", input string fifth = "", input string sixth = "",
                           input string seventh = "");
    queue_case(first);
    if (second != "")
      queue_case(second);
    if (third != "")
      queue_case(third);
    if (fourth != "")
      queue_case(fourth);
    if (fifth != "")
      queue_case(fifth);
    if (sixth != "")
      queue_case(sixth);
    if (seventh != "")
      queue_case(seventh);
    wait_idle(400000);
    check_counters("after the stream");
  endtask

  task automatic test_workload();
    int start;
    real start_ns;
    start = cycle_count;
    start_ns = $realtime;
    queue_case(CASE_WORKLOAD);
    wait_idle(300000);
    $display("FIGURE cycles %0d", cycle_count - start);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check_counters("after the stream");
    measure_pair("ldpc_iteration_cycles", "figure_ldpc_cap2", "figure_ldpc_cap6");
    measure_pair("polar_iteration_cycles", "figure_polar_cap2", "figure_polar_cap6");
  endtask

  // The block of odd-sized words is held at its first output beat until its later beats have
  // backed up inside the block, so that they are packed across a stall.
  task automatic test_polar();
    run_cases("polar_sizes", "r1_back_to_back");
    out_stop_at = send_total;
    queue_case("polar_odd_words");
    while (!out_valid)
      @(negedge clk);
    repeat (OUTPUT_HOLD) @(negedge clk);
    out_stop_at = NEVER;
    wait_idle(100000);
    check_counters("after the held block");
  endtask

  task automatic test_backpressure();
    set_flow(25, 30, 40);
    run_cases("lifting_z8", "polar_sizes", "lifting_z2", "length", "illegal");
  endtask

  // Back-to-back blocks, then the same blocks as the first after a core reset. The reset is
  // shorter than a pclk period, so the pclk side may never see its level.
  task automatic test_r1();
    run_cases("r1_back_to_back", "r1_cap0");
    core_reset_assert(0.5);
    repeat (6) @(posedge clk);
    core_reset_release(0.3);
    run_cases("r1_back_to_back");
  endtask

  task automatic test_apb();
    int index;
    int position;
    int id;
    bit outcome [8];
    logic [31:0] data;

    // reset values and the register map
    apb_expect(ID_ADDRESS, ID_VALUE, "ID");
    apb_expect(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG reset value");
    apb_expect(STATUS_ADDRESS, 32'd0, "STATUS reset value");
    apb_expect(BLOCKS_ADDRESS, 32'd0, "BLOCKS reset value");
    apb_expect(NOCONV_ADDRESS, 32'd0, "NOCONV reset value");
    apb_expect(ERRORS_ADDRESS, 32'd0, "ERRORS reset value");
    apb_expect(SCRATCH_ADDRESS, 32'd0, "SCRATCH reset value");
    apb_write(SCRATCH_ADDRESS, 32'hA5A5_5A5A);
    apb_expect(SCRATCH_ADDRESS, 32'hA5A5_5A5A, "SCRATCH");
    apb_write(SCRATCH_ADDRESS, 32'h5A5A_A5A5);
    apb_expect(SCRATCH_ADDRESS, 32'h5A5A_A5A5, "SCRATCH");
    apb_write(ID_ADDRESS, 32'h0000_0000);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    apb_write(STATUS_ADDRESS, 32'hFFFF_FEFF);
    apb_expect(STATUS_ADDRESS, 32'd0, "STATUS after a write to its read-only bits");
    apb_write(CONFIG_ADDRESS, 32'hFFFF_FFFF);
    apb_expect(CONFIG_ADDRESS, 32'h0000_3F03, "CONFIG after writing ones");

    // Unmapped addresses, some of which alias mapped ones if address bits are ignored.
    apb_expect_unmapped(12'h01C, 1'b0);
    apb_expect_unmapped(12'h020, 1'b0);
    apb_expect_unmapped(12'h818, 1'b0);
    apb_expect_unmapped(12'h104, 1'b0);
    apb_expect_unmapped(12'hFFC, 1'b0);
    apb_expect_unmapped(12'h01C, 1'b1);
    apb_expect_unmapped(12'h818, 1'b1);
    apb_expect_unmapped(12'h404, 1'b1);
    apb_expect(SCRATCH_ADDRESS, 32'h5A5A_A5A5, "SCRATCH after writes to unmapped addresses");
    apb_expect(CONFIG_ADDRESS, 32'h0000_3F03, "CONFIG after writes to unmapped addresses");

    // job enable
    apb_write(CONFIG_ADDRESS, 32'h0000_3F02);
    apb_expect(CONFIG_ADDRESS, 32'h0000_3F02, "CONFIG");
    repeat (4) @(posedge pclk);
    job_disabled_guard = 1;
    load_case("lifting_z2", index);
    position = send_total;
    queue_job(pick_job(index, 1, 0));
    repeat (300) @(posedge clk);
    @(negedge clk);
    job_disabled_guard = 0;
    apb_write(CONFIG_ADDRESS, 32'h0000_3F03);
    wait_idle(100000);
    check_counters("after one block");

    // W1C of block done, swept across the cycle in which a block sets it
    load_case(CASE_ILLEGAL, index);
    id = pick_illegal(index);
    if (id < 0)
      fail({"case ", CASE_ILLEGAL, " has no illegal descriptor"});
    for (int offset = 0; offset < 8; offset++) begin
      clear_done();
      position = send_total;
      out_stop_at = position;
      queue_job(id);
      for (int i = 0; !out_valid; i++) begin
        @(negedge clk);
        if (i > 2000)
          fail("illegal job gave no status beat");
      end
      @(posedge pclk);
      @(negedge clk);
      out_stop_at = NEVER;
      wait_idle(100);
      repeat (offset) @(posedge pclk);
      apb_write(STATUS_ADDRESS, 32'h0000_0100);
      repeat (8) @(posedge pclk);
      apb_read(STATUS_ADDRESS, data);
      outcome[offset] = data[8];
      tally_done = data[8];
      apb_expect(BLOCKS_ADDRESS, tally_blocks, "BLOCKS during the W1C sweep");
    end
    $display("STATUS bit 8 after W1C at pclk offsets 0 to 7: %b%b%b%b%b%b%b%b",
             outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6], outcome[7]);
    if (!outcome[0] || outcome[7])
      fail($sformatf("STATUS bit 8 after W1C at pclk offsets 0 to 7 reads %b%b%b%b%b%b%b%b",
                     outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6], outcome[7]));
    for (int offset = 1; offset < 8; offset++)
      if (outcome[offset] && !outcome[offset - 1])
        fail("STATUS bit 8 set again by a W1C that came later");

    // early stop off, then an iteration limit of 3
    apb_write(CONFIG_ADDRESS, 32'h0000_3F01);
    repeat (4) @(posedge pclk);
    run_cases(CASE_NO_EARLY_STOP);
    apb_write(CONFIG_ADDRESS, 32'h0000_0303);
    repeat (4) @(posedge pclk);
    run_cases(CASE_LIMIT_3);
    apb_write(CONFIG_ADDRESS, CONFIG_RESET);
    if (tally_noconv == 0)
      fail({"cases ", CASE_NO_EARLY_STOP, " and ", CASE_LIMIT_3, " have no block that stops at its cap unconverged"});
    check_no_convergence_bit("after blocks that stopped at their cap without converging");
  endtask

  // CONFIG CROSSING
  // job_ready after the clk edges that follow the pclk edge at WRITTEN that completed a CONFIG
  // write, with the core idle. It must keep level FROM after the first CONFIG_HOLD_EDGES and
  // change to TO once, by CONFIG_SETTLE_EDGE.
  task automatic check_config_arrival(input real written, input bit from, input bit to, input string what);
    int edge_number;
    int moved_at;

    edge_number = 0;
    moved_at = 0;
    while (edge_number < CONFIG_WATCH_EDGES) begin
      @(posedge clk);

      // A clk edge at the time of the write samples the toggle before it flips, so it is not counted.
      if ($realtime == written)
        continue;

      edge_number++;
      #(clk_period * 0.25);
      if (moved_at == 0 && job_ready !== from)
        moved_at = edge_number;
      if (moved_at != 0 && job_ready !== to)
        fail($sformatf("%s: job_ready is %b after clk edge %0d from the write, expected %b",
                       what, job_ready, edge_number, to));
    end

    if (from != to && moved_at == 0)
      fail($sformatf("%s: job_ready still %b after clk edge %0d from the write, expected %b from edge %0d",
                     what, from, CONFIG_WATCH_EDGES, to, CONFIG_SETTLE_EDGE));
    if (from != to && (moved_at <= CONFIG_HOLD_EDGES || moved_at > CONFIG_SETTLE_EDGE))
      fail($sformatf("%s: job_ready became %b after clk edge %0d from the write, expected after edge %0d to %0d",
                     what, to, moved_at, CONFIG_HOLD_EDGES + 1, CONFIG_SETTLE_EDGE));
  endtask

  // The core copy of CONFIG is qualified by a toggle that every CONFIG write flips, and the end
  // of an APB reset flips it once. The first write after the reset therefore meets the toggle at
  // 1, and the five writes below give each change of the job enable at both toggle levels.
  task automatic test_config_crossing();
    logic [31:0] values [5];
    bit enabled;
    real written;

    values = '{32'h0000_3F02, 32'h0000_3F03, 32'h0000_0301, 32'h0000_0300, CONFIG_RESET};

    // idle core after an APB reset
    wait_idle(300000);
    apb_reset_assert(0.5);
    repeat (2) @(posedge pclk);
    apb_reset_release(0.5);
    wait_job_ready(100);
    enabled = 1;

    // job enable off and on at both toggle levels
    foreach (values[i]) begin
      apb_write(CONFIG_ADDRESS, values[i]);
      written = $realtime;
      check_config_arrival(written, enabled, values[i][0],
                           $sformatf("CONFIG write %0d after an APB reset (%h)", i + 1, values[i]));
      enabled = values[i][0];
      apb_expect(CONFIG_ADDRESS, values[i], "CONFIG after a timed write");
    end
  endtask

  // Three blocks finish, the fourth is held at the output and the fifth is loading.
  task automatic start_traffic(input int index, output int base);
    base = send_total;
    for (int i = 0; i < 4; i++)
      queue_job(pick_job(index, 1, i));
    queue_job(pick_job(index, 12, 0));
    queue_job(pick_job(index, 1, 0));
    out_stop_at = base + 3;
    llr_stop_at = base + 4;
    wait_status_count(status_count + 3, 300000);
    repeat (8) @(posedge pclk);
    apb_expect(BLOCKS_ADDRESS, tally_blocks, "BLOCKS before the reset");
    if (tally_blocks % 2 == 0)
      fail("an even number of finished blocks cannot show a false block-done");
  endtask

  task automatic test_reset_core();
    int index;
    int base;

    load_case(CASE_RESETS, index);
    start_traffic(index, base);
    clear_done();
    apb_expect(STATUS_ADDRESS, expected_status(), "STATUS before the reset");
    @(negedge clk);
    llr_stop_at = NEVER;
    wait_llr_pointer(base + 4, 4, 100000);
    core_reset_assert(0.45);
    wait_core_reset_bit(1'b1);
    apb_expect(BLOCKS_ADDRESS, tally_blocks, "BLOCKS in core reset");
    apb_expect(STATUS_ADDRESS, expected_status() | 32'd1, "STATUS in core reset");

    // The restart is presented during the reset, so that the first edge after it can take it.
    base = send_total;
    queue_case(CASE_RESETS);
    out_stop_at = base;
    core_reset_release(0.55);
    wait_core_reset_bit(1'b0);
    apb_expect(BLOCKS_ADDRESS, tally_blocks, "BLOCKS after the core reset");
    apb_expect(STATUS_ADDRESS, expected_status(), "STATUS after the core reset");
    @(negedge clk);
    out_stop_at = NEVER;
    wait_idle(300000);
    check_counters("after the blocks that follow the reset");
  endtask

  task automatic core_reset_idle();
    wait_idle(300000);
    core_reset_assert(0.3);
    repeat (5) @(posedge clk);
    core_reset_release(0.7);
  endtask

  task automatic test_reset_apb();
    int index;
    int base;
    int beats_before;
    int default_index;

    // APB reset in mid-traffic after an odd number of blocks
    load_case(CASE_RESETS, index);
    apb_write(SCRATCH_ADDRESS, 32'h1234_5678);
    start_traffic(index, base);
    @(negedge clk);
    llr_stop_at = NEVER;
    wait_llr_pointer(base + 4, 2, 100000);
    apb_reset_now();
    beats_before = beats_taken;
    repeat (3) @(posedge pclk);
    if (beats_taken == beats_before)
      fail("no LLR beat taken during the APB reset");
    apb_reset_release(0.6);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID in the first access after the APB reset");
    apb_expect(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG after the APB reset");
    apb_expect(STATUS_ADDRESS, 32'd0, "STATUS after the APB reset");
    apb_expect(BLOCKS_ADDRESS, 32'd0, "BLOCKS after the APB reset");
    apb_expect(NOCONV_ADDRESS, 32'd0, "NOCONV after the APB reset");
    apb_expect(ERRORS_ADDRESS, 32'd0, "ERRORS after the APB reset");
    apb_expect(SCRATCH_ADDRESS, 32'd0, "SCRATCH after the APB reset");
    @(negedge clk);
    out_stop_at = NEVER;
    wait_idle(300000);
    check_counters("after the APB reset");

    // CONFIG written an even, then an odd number of times before a core reset. The two resets
    // then meet both levels of the configuration toggle, and the core must reload either way.
    apb_write(CONFIG_ADDRESS, CONFIG_RESET);
    apb_write(CONFIG_ADDRESS, 32'h0000_0303);
    core_reset_idle();
    run_cases(CASE_LIMIT_3);
    apb_write(CONFIG_ADDRESS, 32'h0000_0303);
    core_reset_idle();
    run_cases(CASE_LIMIT_3);

    // and an odd, then an even number of times before an APB reset
    load_case(CASE_LIMIT_DEFAULT, default_index);
    if (!needs_more_than_three(default_index))
      fail({"case ", CASE_LIMIT_DEFAULT, " has no block that a limit of 3 would change"});
    for (int writes = 1; writes <= 2; writes++) begin
      for (int i = 0; i < writes; i++)
        apb_write(CONFIG_ADDRESS, 32'h0000_0303);
      wait_idle(1000);
      apb_reset_assert(0.5);
      repeat (2) @(posedge pclk);
      apb_reset_release(0.5);
      apb_expect(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG after the APB reset");
      repeat (4) @(posedge pclk);
      run_cases(CASE_LIMIT_DEFAULT);
    end
  endtask

  // Reset asserted between edges with a transfer pending on every port
  task automatic test_reset_edge();
    int index;
    int long_job;
    int wide_job;
    int base;
    logic [31:0] unused;
    bit error;
    bit aborted;

    load_case(CASE_RESETS, index);
    long_job = pick_job(index, 1, 0);
    wide_job = long_job;
    for (int i = 0; i < case_jobs[index]; i++) begin
      int id;
      id = case_first[index] + i;
      if (job_whole[id] && llr_beats[id] > llr_beats[long_job])
        long_job = id;
      if (job_whole[id] && out_beats[id] > out_beats[wide_job])
        wide_job = id;
    end
    if (out_beats[wide_job] < 2)
      fail("no block with information beats for the reset edge test");

    // core reset: output held, the next block's first beat and a third descriptor waiting
    base = send_total;
    queue_job(wide_job);
    queue_job(long_job);
    queue_job(wide_job);
    out_stop_at = base;
    llr_stop_at = base + 1;
    job_stop_at = base + 2;
    while (!out_valid || job_pointer < base + 2)
      @(negedge clk);
    background_done = 0;
    fork
      begin
        apb_access(1'b1, SCRATCH_ADDRESS, 32'hC0DE_0001, unused, error, aborted);
        background_done = 1;
      end
    join_none
    while (!(psel && penable))
      @(negedge clk);
    release_holds();
    @(posedge clk);
    #(clk_period * 0.4);
    if (!(in_valid && in_ready && job_valid && job_ready && out_valid && out_ready && psel && penable))
      fail($sformatf("transfers not lined up for the reset edge (in %b%b job %b%b out %b%b apb %b%b)",
                     in_valid, in_ready, job_valid, job_ready, out_valid, out_ready, psel, penable));
    rst_n = 1'b0;
    #(0.02);
    if (in_ready || job_ready || out_valid)
      fail("core reset between edges left a ready or valid high");
    while (!background_done)
      @(posedge pclk);
    if (aborted || error)
      fail("APB write during a core reset did not complete");
    apb_expect(SCRATCH_ADDRESS, 32'hC0DE_0001, "SCRATCH written during the core reset");
    queue_case(CASE_RESETS);
    core_reset_release(0.5);
    wait_idle(300000);
    check_counters("after the core reset");

    // APB reset in the access phase, with core traffic going on
    base = send_total;
    queue_job(long_job);
    queue_job(wide_job);
    out_stop_at = base + 1;
    wait_llr_pointer(base, 1, 100000);
    background_done = 0;
    fork
      begin
        apb_access(1'b1, SCRATCH_ADDRESS, 32'hC0DE_0002, unused, error, aborted);
        background_done = 1;
      end
    join_none
    while (!(psel && penable))
      @(negedge pclk);
    #(pclk_period * 0.2);
    apb_reset_now();
    while (!background_done)
      @(posedge pclk);
    if (!aborted)
      fail("APB access completed at an edge in APB reset");
    repeat (2) @(posedge pclk);
    apb_reset_release(0.5);
    apb_expect(SCRATCH_ADDRESS, 32'd0, "SCRATCH in the first access after the APB reset");
    apb_expect(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG after the APB reset");
    @(negedge clk);
    out_stop_at = NEVER;
    wait_idle(300000);
    check_counters("after the APB reset");
  endtask

  // RESET SPACING AND APB PULSES
  task automatic clear_flags();
    apb_write(STATUS_ADDRESS, 32'h0000_0300);
    tally_done = 1'b0;
    tally_no_convergence = 1'b0;
  endtask

  task automatic wait_status_shown(input int position, input int limit);
    for (int i = 0; !(out_valid && out_last && out_pointer == position); i++) begin
      @(negedge clk);
      if (i > limit)
        fail($sformatf("status beat of queued job %0d not at the port within %0d cycles", position, limit));
    end
  endtask

  // Lets the held status beat of queued job POSITION go, so that it is taken at the second clk
  // edge from now, and returns the time of that edge.
  task automatic take_status(input int position, output real taken_time);
    int cycle;
    @(negedge clk);
    cycle = cycle_count + 2;
    status_stop_at = NEVER;
    @(posedge clk);
    @(posedge clk);
    taken_time = $realtime;
    #(0.01);
    if (status_cycle[position] != cycle)
      fail($sformatf("status beat of queued job %0d taken at edge %0d, expected %0d", position, status_cycle[position], cycle));
  endtask

  // rst_n falls SPACING ns after the status beat and is held for HOLD clk edges, 0 meaning less
  // than one cycle. The release is kept off the clk edges, where job_ready is checked.
  task automatic core_reset_after(input real taken_time, input real spacing, input int hold, output real held);
    real fall_time;
    real into_cycle;
    #(taken_time + spacing - $realtime);
    fall_time = $realtime;
    into_cycle = (fall_time - clk_rise_time) / clk_period;
    core_reset_now();
    if (hold == 0)
      #((into_cycle < 0.6 ? 0.85 - into_cycle : 1.4 - into_cycle) * clk_period - 0.02);
    else begin
      repeat (hold) @(posedge clk);
      #(clk_period * 0.5);
    end
    rst_n = 1'b1;
    held = $realtime - fall_time;
    check_job_ready_rise();
  endtask

  task automatic record_miss(input string test, input string where);
    if (sweep_misses == 0)
      sweep_first_miss = where;
    sweep_misses++;
    if (sweep_misses <= MISS_LINES)
      $display("%s miss: %s", test, where);
  endtask

  // Each block's status beat is held at the port and let go at a chosen edge, and a core reset
  // follows it. A miss is counted and the sweep goes on, so that its summary shows where done
  // events are lost.
  task automatic test_reset_core_spacing();
    int illegal_index;
    int short_index;
    int capped_index;
    int kinds [3];
    int holds [8];
    int number;
    int position;
    int id;
    int lost;
    int capped_blocks;
    int flag_missed;
    real spacing;
    real taken_time;
    real phase;
    real held;
    logic [31:0] blocks;
    logic [31:0] status;
    logic [31:0] expected;

    load_case("rotation_z60", capped_index);
    load_case("lifting_z2", short_index);
    load_case(CASE_ILLEGAL, illegal_index);
    kinds[0] = pick_outcome(capped_index, 0, 1);
    kinds[1] = pick_outcome(short_index, 1, 0);
    kinds[2] = pick_illegal(illegal_index);
    if (kinds[0] < 0 || kinds[1] < 0 || kinds[2] < 0)
      fail("a case lacks a block of the outcome that this run needs");
    holds = '{19, 0, 1, 2, 3, 5, 8, 13};

    // The sweep brings its own watchdog budget, because a run may hold other tests before it.
    cycle_limit += 300000;
    clear_flags();
    apb_expect(BLOCKS_ADDRESS, tally_blocks, "BLOCKS before the spacing sweep");
    sweep_misses = 0;
    number = 0;
    lost = 0;
    capped_blocks = 0;
    flag_missed = 0;

    for (int step = 0; step < SPACING_STEPS; step++) begin
      spacing = 0.4 + 0.2 * step;
      for (int slot = 0; slot < PHASE_STEPS; slot++) begin
        id = kinds[number % 3];
        clear_flags();

        // block held at its status beat
        position = send_total;
        status_stop_at = position;
        queue_job(id);
        wait_status_shown(position, 20000);

        // status beat taken, then the core reset
        @(posedge pclk);
        #(pclk_period * slot / PHASE_STEPS);
        take_status(position, taken_time);
        phase = taken_time - pclk_rise_time;
        core_reset_after(taken_time, spacing, holds[number % 8], held);

        repeat (10) @(posedge pclk);
        apb_read(BLOCKS_ADDRESS, blocks);
        apb_read(STATUS_ADDRESS, status);
        expected = expected_status();
        if (expected[9])
          capped_blocks++;
        if (blocks !== tally_blocks || status !== expected) begin
          if (blocks !== tally_blocks)
            lost++;
          if (expected[9] && !status[9])
            flag_missed++;
          record_miss("reset_core_spacing",
                      $sformatf("spacing %0.1f ns, pclk phase %0.2f ns, core reset held %0.2f ns (%0.1f clk cycles), %s: BLOCKS %0d, expected %0d; STATUS %h, expected %h",
                                spacing, phase, held, held / clk_period, job_label(id), blocks, tally_blocks, status, expected));
          tally_blocks = int'(blocks);
        end
        number++;
      end
    end

    $display("reset_core_spacing: %0d blocks, core reset 0.4 to %0.1f ns after the status beat, %0d job starts across a pclk cycle, %0d misses",
             number, 0.4 + 0.2 * (SPACING_STEPS - 1), PHASE_STEPS, sweep_misses);
    if (sweep_misses > 0)
      fail($sformatf("%0d of %0d blocks miscounted after a core reset that follows the status beat, %0d of them lost%s; first at %s",
                     sweep_misses, number, lost,
                     revision_b1 ? $sformatf(", STATUS bit 9 not set after %0d of %0d blocks that stopped at their cap unconverged",
                                             flag_missed, capped_blocks) : "",
                     sweep_first_miss));
    check_counters("after the spacing sweep");
  endtask

  // Runs JOB when the blocks finished since the last APB reset are even, then lets the core side
  // go idle.
  task automatic arm_odd_count(input int job);
    if (tally_blocks % 2 == 0) begin
      queue_job(job);
      wait_idle(20000);
    end
    if (tally_blocks % 2 == 0)
      fail("an even number of finished blocks cannot show a false block-done");
    repeat (200) @(posedge clk);
  endtask

  // APB reset pulse of WIDTH ns from START ns after a pclk edge, holding EDGES rising pclk edges,
  // after an odd number of blocks. The registers must read as after a reset twelve pclk cycles
  // later.
  task automatic apb_pulse_case(input real start, input real width, input int edges, input int arm_job);
    int edges_before;
    real into_cycle;
    logic [31:0] blocks;
    logic [31:0] status;
    logic [31:0] noconv;
    logic [31:0] errors;

    arm_odd_count(arm_job);

    // pulse
    @(posedge pclk);
    #(start);
    edges_before = pclk_edges;
    into_cycle = ($realtime - clk_rise_time) / clk_period;
    apb_reset_now();
    #(width - 0.02);
    presetn = 1'b1;
    clear_tallies();
    if (pclk_edges - edges_before != edges)
      fail($sformatf("APB reset pulse of %0.2f ns holds %0d rising pclk edges, expected %0d",
                     width, pclk_edges - edges_before, edges));

    repeat (12) @(posedge pclk);
    apb_read(BLOCKS_ADDRESS, blocks);
    apb_read(STATUS_ADDRESS, status);
    apb_read(NOCONV_ADDRESS, noconv);
    apb_read(ERRORS_ADDRESS, errors);
    if (blocks !== 0 || status !== 0 || noconv !== 0 || errors !== 0)
      record_miss("reset_apb_pulse",
                  $sformatf("presetn low %0.2f ns from %0.2f ns after a pclk edge (%0d rising edges inside, clk phase %0.2f at the fall), after %s: BLOCKS %0d, STATUS %h, NOCONV %0d, ERRORS %0d",
                            width, start, edges, into_cycle, job_label(arm_job), blocks, status, noconv, errors));
  endtask

  // The core side's done toggle is 1 before every pulse, and the pulse clears it. Every fifth
  // pulse follows a block that stopped at its cap unconverged, so that NOCONV and STATUS bit 9
  // are set before it.
  task automatic test_reset_apb_pulse();
    int illegal_index;
    int capped_index;
    int illegal_job;
    int capped_job;
    int pulses;
    int lost;
    int position;
    real widths [6];
    real leads [5];
    real afters [4];
    real longs [3];
    real short_widths [3];
    real start;
    real rise_time;
    real taken_time;
    logic [31:0] blocks;

    load_case(CASE_ILLEGAL, illegal_index);
    load_case("rotation_z60", capped_index);
    illegal_job = pick_illegal(illegal_index);
    capped_job = pick_outcome(capped_index, 0, 1);
    if (illegal_job < 0 || capped_job < 0)
      fail("a case lacks a block of the outcome that this run needs");
    widths = '{0.1, 0.3, 0.7, 1.2, 2.0, 3.0};
    leads = '{0.05, 0.25, 0.45, 0.65, 0.85};
    afters = '{0.1, 1.5, 4.0, 9.0};
    longs = '{12.0, 25.0, 47.0};
    short_widths = '{0.1, 0.7, 2.0};

    // The counts start from an APB reset.
    cycle_limit += 200000;
    apb_reset_assert(0.5);
    repeat (2) @(posedge pclk);
    apb_reset_release(0.5);
    sweep_misses = 0;
    pulses = 0;

    // no rising pclk edge inside
    foreach (widths[w])
      for (int i = 0; 0.2 + 0.31 * i + widths[w] < 9.8; i++) begin
        apb_pulse_case(0.2 + 0.31 * i, widths[w], 0, pulses % 5 == 4 ? capped_job : illegal_job);
        pulses++;
      end

    // one rising pclk edge inside, with presetn falling less than a clk period before it
    foreach (leads[l])
      foreach (afters[a]) begin
        apb_pulse_case(pclk_period - leads[l], leads[l] + afters[a], 1, pulses % 5 == 4 ? capped_job : illegal_job);
        pulses++;
      end

    // longer pulses
    foreach (longs[l])
      for (int i = 0; i < 3; i++) begin
        start = 0.7 + 3.1 * i;
        apb_pulse_case(start, longs[l], int'($floor((start + longs[l]) / pclk_period)),
                       pulses % 5 == 4 ? capped_job : illegal_job);
        pulses++;
      end

    // A status beat taken at the third to sixth clk edge after presetn rises, the first ones at
    // which the core side is out of the APB reset, must be counted.
    lost = 0;
    foreach (short_widths[w])
      for (int edge_number = 3; edge_number <= 6; edge_number++) begin
        arm_odd_count(illegal_job);
        position = send_total;
        status_stop_at = position;
        queue_job(illegal_job);
        wait_status_shown(position, 2000);
        @(posedge pclk);
        #(2.0);
        apb_reset_now();
        #(short_widths[w] - 0.02);
        presetn = 1'b1;
        rise_time = $realtime;
        clear_tallies();
        repeat (edge_number - 2) @(posedge clk);
        take_status(position, taken_time);
        repeat (12) @(posedge pclk);
        apb_read(BLOCKS_ADDRESS, blocks);
        if (blocks !== 1) begin
          lost++;
          record_miss("reset_apb_pulse",
                      $sformatf("status beat taken %0.2f ns after a pulse of %0.2f ns, at clk edge %0d after presetn rose: BLOCKS %0d, expected 1",
                                taken_time - rise_time, short_widths[w], edge_number, blocks));
        end
        pulses++;
      end

    $display("reset_apb_pulse: %0d APB reset pulses, %0d misses", pulses, sweep_misses);
    if (sweep_misses > 0)
      fail($sformatf("%0d of %0d APB reset pulses gave wrong registers twelve pclk cycles later, %0d of them by losing the block finished after the pulse; first: %s",
                     sweep_misses, pulses, lost, sweep_first_miss));
    check_counters("after the last pulse");
  endtask

  // BLOCK ENDS
  task automatic wait_descriptors(input int position, input bit required);
    for (int i = 0; job_pointer < position; i++) begin
      @(negedge clk);
      if (i > 400) begin
        if (required)
          fail($sformatf("descriptors up to queued job %0d not taken within 400 cycles", position));
        break;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic check_trace_reaches(input int cycle, input string what);
    if (cycle < 0 || cycle_count - cycle > TRACE_DEPTH - 4)
      fail({what, ": edge not in the trace"});
  endtask

  task automatic check_ready_held(input int first, input int last, input string what);
    check_trace_reaches(first, what);
    for (int cycle = first; cycle <= last; cycle++)
      if (!ready_trace[cycle % TRACE_DEPTH] || !valid_trace[cycle % TRACE_DEPTH])
        fail($sformatf("%s: in_valid %b in_ready %b at edge %0d, %0d edges after the first beat",
                       what, valid_trace[cycle % TRACE_DEPTH], ready_trace[cycle % TRACE_DEPTH], cycle, cycle - first));
  endtask

  // in_ready at the last beat of queued job POSITION, which must be the last beat that the writer
  // can take before a buffer is freed, while in_valid is held high.
  task automatic check_space_end(input int position, input int shape, input string what);
    int last;
    int previous;
    bit joined;
    bit [2:0] seen;

    last = llr_end_cycle[position];
    previous = llr_before_cycle[position];
    check_trace_reaches(previous, what);
    if (last < 0 || cycle_count < last + 3)
      fail({what, ": block end checked before it was traced"});
    joined = last == previous + 1;
    if ((shape == AFTER_BEAT && !joined) || (shape == AFTER_GAP && joined))
      fail($sformatf("%s: last beat taken %0d edges after the beat before it", what, last - previous));
    seen = {ready_trace[(last - 2) % TRACE_DEPTH], ready_trace[(last - 1) % TRACE_DEPTH], ready_trace[last % TRACE_DEPTH]};

    if (joined) begin
      if (!seen[1])
        fail({what, ": in_ready low at the edge that took the beat before the last"});
      if (revision_b1 && seen[0])
        fail({what, ": B1 in_ready still high at the edge that took the last beat of the space"});
      if (!revision_b1 && !seen[0])
        fail({what, ": in_ready low at the edge that took the last beat of the space"});
    end else begin
      if (!valid_trace[(last - 1) % TRACE_DEPTH])
        fail({what, ": in_valid was not held before the only beat of the space"});
      if (revision_b1 && seen != 3'b010)
        fail($sformatf("%s: B1 in_ready reads %b at the two edges before the only beat of the space and at its own, expected 010",
                       what, seen));
      if (!revision_b1 && seen[1:0] != 2'b01)
        fail($sformatf("%s: in_ready reads %b at the edge before the only beat of the space and at its own, expected 01",
                       what, seen[1:0]));
    end

    for (int cycle = last + 1; cycle <= last + 2; cycle++)
      if (ready_trace[cycle % TRACE_DEPTH])
        fail($sformatf("%s: in_ready high %0d edges after the last beat of the space", what, cycle - last));
  endtask

  // Each case queues its jobs while the LLR stream is held, so that the writer knows its whole
  // space before the first beat. The stream then runs without a gap, and blocks past the space
  // are presented while in_ready is low.
  task automatic test_ready();
    int size_36;
    int size_8;
    int size_2;
    int polar;
    int long_first;
    int long_second;
    int single_4;
    int single_6;
    int polar_first;
    int polar_second;
    int base;

    load_case("lifting_z36", size_36);
    load_case("lifting_z8", size_8);
    load_case("lifting_z2", size_2);
    load_case("polar_sizes", polar);
    long_first = pick_job(size_36, 40, 0);
    long_second = pick_job(size_8, 10, 0);
    single_4 = pick_single(size_2, 0, 4, 0);
    single_6 = pick_single(size_2, 0, 6, 0);
    polar_first = pick_single(polar, 1, 0, 0);
    polar_second = pick_single(polar, 1, 0, 1);

    // two long blocks in one space, then a one-beat block alone
    base = send_total;
    llr_stop_at = base;
    out_stop_at = base;
    queue_job(long_first);
    queue_job(long_second);
    queue_job(single_6);
    wait_descriptors(base + 2, 1);
    llr_stop_at = NEVER;
    wait_llr_pointer(base + 2, 0, 10000);
    repeat (40) @(negedge clk);
    if (llr_start_cycle[base + 1] != llr_end_cycle[base] + 1)
      fail("gap between two long blocks of one space");
    check_ready_held(llr_start_cycle[base], llr_before_cycle[base + 1], "two long blocks");
    check_space_end(base + 1, AFTER_BEAT, "second long block");
    if (llr_pointer != base + 2)
      fail("one-beat block taken while both buffers were full");
    out_stop_at = NEVER;
    wait_llr_pointer(base + 3, 0, 100000);
    repeat (4) @(negedge clk);
    check_space_end(base + 2, AFTER_GAP, "one-beat LDPC block alone");
    wait_idle(100000);

    // a long block and a one-beat block in one space, a long block alone, a one-beat polar block alone
    base = send_total;
    llr_stop_at = base;
    out_stop_at = base + 1;
    queue_job(long_second);
    queue_job(single_4);
    queue_job(long_second);
    queue_job(polar_first);
    wait_descriptors(base + 2, 1);
    llr_stop_at = NEVER;
    wait_llr_pointer(base + 2, 0, 10000);
    repeat (4) @(negedge clk);
    check_ready_held(llr_start_cycle[base], llr_end_cycle[base], "long block before a one-beat block");
    check_space_end(base + 1, AFTER_BEAT, "one-beat LDPC block after a long block");
    wait_llr_pointer(base + 3, 0, 100000);
    repeat (40) @(negedge clk);
    check_ready_held(llr_start_cycle[base + 2], llr_before_cycle[base + 2], "long block alone");
    check_space_end(base + 2, AFTER_BEAT, "long block that fills the last buffer");
    if (llr_pointer != base + 3)
      fail("one-beat polar block taken while both buffers were full");
    out_stop_at = NEVER;
    wait_llr_pointer(base + 4, 0, 100000);
    repeat (4) @(negedge clk);
    check_space_end(base + 3, AFTER_GAP, "one-beat polar block alone");
    wait_idle(100000);

    // two one-beat LDPC blocks in one space
    base = send_total;
    llr_stop_at = base;
    queue_job(single_6);
    queue_job(single_4);
    wait_descriptors(base + 2, 1);
    llr_stop_at = NEVER;
    wait_llr_pointer(base + 2, 0, 10000);
    repeat (4) @(negedge clk);
    check_space_end(base + 1, AFTER_BEAT, "two one-beat LDPC blocks");
    wait_idle(100000);

    // Two one-beat polar blocks. The second mask may wait for the first block's beat, so the
    // second block may have a space of its own.
    base = send_total;
    llr_stop_at = base;
    queue_job(polar_first);
    queue_job(polar_second);
    wait_descriptors(base + 2, 0);
    llr_stop_at = NEVER;
    wait_llr_pointer(base + 2, 0, 10000);
    repeat (4) @(negedge clk);
    check_space_end(base + 1, AFTER_ANY, "two one-beat polar blocks");
    wait_idle(100000);
    check_counters("after the block-end cases");

    // long blocks of every lifting size with in_valid held high
    run_cases("lifting_z120", "lifting_z96", "lifting_z80", "lifting_z36", "lifting_z8", "lifting_z2");
  endtask

  // STATUS bit 9. In A0 it must read 0 at every step.
  task automatic test_sticky();
    int steady;
    int early;
    int capped;
    int figure;
    int converged;
    int converged_at_cap;
    int unconverged_early;
    int unconverged;
    int unfinished;
    int base;
    int beats_before;
    bit outcome [8];
    logic [31:0] data;

    load_case("lifting_z8", steady);
    load_case(CASE_NO_EARLY_STOP, early);
    load_case("r1_cap0", capped);
    load_case("figure_polar_cap2", figure);
    converged = pick_outcome(steady, 1, 0);
    converged_at_cap = pick_outcome(early, 1, 1);
    unconverged_early = pick_outcome(early, 0, 1);
    unconverged = pick_outcome(capped, 0, 1);
    unfinished = pick_outcome(figure, 0, 1);
    if (converged < 0 || converged_at_cap < 0 || unconverged_early < 0 || unconverged < 0 || unfinished < 0)
      fail("a case lacks a block of the outcome that this run needs");

    // converged blocks, then one converged at its cap with early stop off
    apb_expect(STATUS_ADDRESS, 32'd0, "STATUS reset value");
    queue_job(converged);
    queue_job(pick_job(steady, 10, 0));
    wait_idle(100000);
    check_counters("after converged blocks");
    apb_write(CONFIG_ADDRESS, 32'h0000_3F01);
    repeat (4) @(posedge pclk);
    queue_job(converged_at_cap);
    wait_idle(100000);
    check_counters("after a block that converged at its cap");

    // stopped at the cap without converging
    queue_job(unconverged_early);
    wait_idle(100000);
    check_counters("after a block that stopped at its cap without converging");
    check_no_convergence_bit("after a block that stopped at its cap without converging");
    apb_write(CONFIG_ADDRESS, CONFIG_RESET);
    repeat (4) @(posedge pclk);

    // held over later blocks and over writes of zero to bit 9
    queue_job(converged);
    queue_job(pick_job(steady, 10, 1));
    wait_idle(100000);
    check_counters("after converged blocks that follow");
    apb_write(STATUS_ADDRESS, 32'h0000_0000);
    check_counters("after a write of zero to STATUS");
    clear_done();
    check_counters("after a write of one to bit 8 alone");
    queue_job(converged);
    wait_idle(100000);
    clear_no_convergence();
    check_counters("after a write of one to bit 9 alone");

    // W1C of bit 9 swept across the cycle in which a block sets it
    for (int offset = 0; offset < 8; offset++) begin
      clear_no_convergence();
      out_stop_at = send_total;
      queue_job(unconverged);
      for (int i = 0; !out_valid; i++) begin
        @(negedge clk);
        if (i > 20000)
          fail("block stopped at its cap gave no output");
      end
      @(posedge pclk);
      @(negedge clk);
      out_stop_at = NEVER;
      wait_idle(1000);
      repeat (offset) @(posedge pclk);
      apb_write(STATUS_ADDRESS, 32'h0000_0200);
      repeat (8) @(posedge pclk);
      apb_read(STATUS_ADDRESS, data);
      outcome[offset] = data[9];
      tally_no_convergence = data[9];
      apb_expect(NOCONV_ADDRESS, tally_noconv, "NOCONV during the W1C sweep");
    end
    $display("STATUS bit 9 after W1C at pclk offsets 0 to 7: %b%b%b%b%b%b%b%b",
             outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6], outcome[7]);
    if (revision_b1 ? (!outcome[0] || outcome[7]) : outcome.or())
      fail($sformatf("STATUS bit 9 after W1C at pclk offsets 0 to 7 reads %b%b%b%b%b%b%b%b",
                     outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6], outcome[7]));
    for (int offset = 1; offset < 8; offset++)
      if (outcome[offset] && !outcome[offset - 1])
        fail("STATUS bit 9 set again by a W1C that came later");

    // Core reset alone while a block that would stop at its cap decodes and the next one loads.
    // The last finished block stopped at its cap, so a false block-done event would set bit 9.
    if (tally_no_convergence || !tally_last_status[23] || tally_last_status[22])
      fail("the core reset case needs bit 9 clear after a block that stopped at its cap");
    base = send_total;
    queue_job(unfinished);
    queue_job(pick_job(steady, 10, 0));
    wait_llr_pointer(base + 1, 4, 100000);
    if (out_pointer != base || out_valid)
      fail("the block that would stop at its cap finished before the core reset");
    core_reset_assert(0.45);
    wait_core_reset_bit(1'b1);
    apb_expect(STATUS_ADDRESS, expected_status() | 32'd1, "STATUS in a core reset alone");
    core_reset_release(0.55);
    wait_core_reset_bit(1'b0);
    check_counters("after a core reset alone");
    queue_job(converged);
    wait_idle(100000);
    check_counters("after the block that follows the core reset");

    // bit 9 set is kept over a core reset
    queue_job(unconverged);
    wait_idle(100000);
    check_counters("after a block that stopped at its cap without converging");
    core_reset_idle();
    check_counters("after a core reset with bit 9 set");

    // APB reset alone in mid-traffic, with bit 9 set and the last block stopped at its cap
    base = send_total;
    queue_job(converged);
    queue_job(pick_job(steady, 10, 0));
    out_stop_at = base;
    wait_llr_pointer(base + 1, 2, 100000);
    apb_reset_now();
    beats_before = beats_taken;
    repeat (3) @(posedge pclk);
    if (beats_taken == beats_before)
      fail("no LLR beat taken during the APB reset");
    apb_reset_release(0.6);
    apb_expect(STATUS_ADDRESS, 32'd0, "STATUS after an APB reset alone");
    apb_expect(BLOCKS_ADDRESS, 32'd0, "BLOCKS after an APB reset alone");
    apb_expect(NOCONV_ADDRESS, 32'd0, "NOCONV after an APB reset alone");
    @(negedge clk);
    out_stop_at = NEVER;
    wait_idle(100000);
    check_counters("after the blocks that follow the APB reset");
  endtask

  initial begin : scenario
    int seed;
    int first;
    string revision;

    checking = 0;
    abandon_request = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    job_valid = 1'b0;
    job_data = '0;
    out_ready = 1'b0;
    job_fill = 0;
    llr_fill = 0;
    out_fill = 0;
    jobs_loaded = 0;
    cases_loaded = 0;
    send_total = 0;
    job_pointer = 0;
    job_beat = 0;
    llr_pointer = 0;
    llr_beat = 0;
    out_pointer = 0;
    out_beat = 0;
    cycle_count = 0;
    last_progress = 0;
    legal_descriptors = 0;
    blocks_written = 0;
    segments_taken = 0;
    blocks_filled = 0;
    blocks_unloaded = 0;
    status_count = 0;
    beats_taken = 0;
    inside_block = 0;
    block_remaining = 0;
    length_error_cycle = -1;
    after_length_error = 0;
    last_take_cycle = -1;
    out_waiting = 0;
    out_waiting_beat = '0;
    job_disabled_guard = 0;
    tally_blocks = 0;
    tally_noconv = 0;
    tally_errors = 0;
    tally_last_status = 64'd0;
    tally_done = 0;
    tally_no_convergence = 0;
    apb_up_edges = 0;
    release_holds();
    set_flow(0, 0, 0);

    revision = "A0";
    void'($value$plusargs("revision=%s", revision));
    case (revision)
      "A0":    revision_b1 = 0;
      "B1":    revision_b1 = 1;
      default: fail({"unknown revision ", revision});
    endcase
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ seed;
    cycle_limit = 200000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));

    // power-on reset of both domains
    #(0.5);
    rst_n = 1'b0;
    presetn = 1'b0;
    checking = 1;
    repeat (3) @(posedge pclk);
    #(1.3);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    wait_job_ready(200);

    // A run may name several tests, separated by commas, which run in turn.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end

    if (out_pointer != send_total)
      fail("run ended with outputs outstanding");
    $display("%s finished after %0d cycles", test_name, cycle_count);
    $display("BENCH PASS");
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "workload":           test_workload();
      "lifting":            run_cases("lifting_z120", "lifting_z96", "lifting_z80", "lifting_z36", "lifting_z8",
                                      "lifting_z2", "rotation_z60");
      "polar":              test_polar();
      "backpressure":       test_backpressure();
      "reset_core":         test_reset_core();
      "reset_apb":          test_reset_apb();
      "reset_edge":         test_reset_edge();
      "apb":                test_apb();
      "config_crossing":    test_config_crossing();
      "illegal":            run_cases("illegal", "length");
      "r1":                 test_r1();
      "saturation":         run_cases("sat_plus31", "sat_minus31", "sat_minus32", "sat_degree23");
      "ready":              test_ready();
      "sticky":             test_sticky();
      "reset_core_spacing": test_reset_core_spacing();
      "reset_apb_pulse":    test_reset_apb_pulse();
      default:              fail({"unknown test ", name});
    endcase
  endtask

endmodule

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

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

endmodule

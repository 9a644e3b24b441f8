// Descriptor decode for legality, block length in beats and information bits.
module ulva_job_decode (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] descriptor,
  output logic        out_valid,
  output logic [1:0]  out_code,
  output logic [7:0]  out_size,
  output logic [5:0]  out_rows,
  output logic [5:0]  out_cap,
  output logic [15:0] out_tag,
  output logic        out_illegal,
  output logic [7:0]  out_beats,
  output logic [10:0] out_info_bits    // 10 Zc for LDPC, 0 for polar
);

  // NR lifting sizes up to 128
  function automatic logic lifting_size_legal(input logic [7:0] size);
    if (size >= 8'd2 && size <= 8'd16)
      return 1'b1;
    if (size >= 8'd18 && size <= 8'd32)
      return size[0] == 1'b0;
    if (size >= 8'd36 && size <= 8'd64)
      return size[1:0] == 2'b00;
    if (size >= 8'd72 && size <= 8'd128)
      return size[2:0] == 3'b000;
    return 1'b0;
  endfunction

  // FIELDS
  logic [1:0]  code;
  logic [7:0]  size;
  logic [5:0]  rows;
  logic        ldpc_legal;
  logic        polar_legal;

  assign code = descriptor[1:0];
  assign size = descriptor[15:8];
  assign rows = descriptor[21:16];
  assign ldpc_legal = code == 2'd0 && lifting_size_legal(size) && rows >= 6'd4 && rows <= 6'd42;
  assign polar_legal = code == 2'd1 && size >= 8'd5 && size <= 8'd10;

  // STAGE 1, LEGALITY
  logic        stage1_valid;
  logic [1:0]  stage1_code;
  logic [7:0]  stage1_size;
  logic [5:0]  stage1_rows;
  logic [5:0]  stage1_cap;
  logic [15:0] stage1_tag;
  logic        stage1_ldpc;
  logic        stage1_polar;
  logic [5:0]  stage1_columns;    // 10 + m

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_code <= '0;
      stage1_size <= '0;
      stage1_rows <= '0;
      stage1_cap <= '0;
      stage1_tag <= '0;
      stage1_ldpc <= 1'b0;
      stage1_polar <= 1'b0;
      stage1_columns <= '0;
    end else begin
      stage1_valid <= in_valid;
      if (in_valid) begin
        stage1_code <= code;
        stage1_size <= size;
        stage1_rows <= rows;
        stage1_cap <= descriptor[29:24];
        stage1_tag <= descriptor[47:32];
        stage1_ldpc <= ldpc_legal;
        stage1_polar <= polar_legal;
        stage1_columns <= rows + 6'd10;
      end
    end
  end

  // STAGE 2, BLOCK LENGTH
  logic [13:0] ldpc_length;
  logic [7:0]  polar_beats;
  logic [10:0] ldpc_info_bits;

  assign ldpc_length = 14'(stage1_columns) * 14'(stage1_size);
  assign polar_beats = 8'd1 << 3'(stage1_size - 8'd5);
  assign ldpc_info_bits = {stage1_size, 3'b000} + {2'b00, stage1_size, 1'b0};

  logic [13:0] stage2_length;
  logic        stage2_ldpc;
  logic        stage2_polar;
  logic [7:0]  stage2_polar_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_code <= '0;
      out_size <= '0;
      out_rows <= '0;
      out_cap <= '0;
      out_tag <= '0;
      out_info_bits <= '0;
      stage2_length <= '0;
      stage2_ldpc <= 1'b0;
      stage2_polar <= 1'b0;
      stage2_polar_beats <= '0;
    end else begin
      out_valid <= stage1_valid;
      if (stage1_valid) begin
        out_code <= stage1_code;
        out_size <= stage1_size;
        out_rows <= stage1_rows;
        out_cap <= stage1_cap;
        out_tag <= stage1_tag;
        out_info_bits <= stage1_ldpc ? ldpc_info_bits : 11'd0;
        stage2_length <= stage1_ldpc ? ldpc_length : 14'd0;
        stage2_ldpc <= stage1_ldpc;
        stage2_polar <= stage1_polar;
        stage2_polar_beats <= stage1_polar ? polar_beats : 8'd0;
      end
    end
  end

  // ceil(N / 32) beats, at most 208
  logic [13:0] ldpc_beats;

  assign ldpc_beats = (stage2_length + 14'd31) >> 5;
  assign out_beats = stage2_ldpc ? ldpc_beats[7:0] : stage2_polar_beats;
  assign out_illegal = !(stage2_ldpc || stage2_polar);

endmodule

// Rotator unit bench over every length and amount.
`timescale 1ns/1ps
module rotator_tb;

  localparam int LANES = 32;
  localparam int WIDTH = 8;

  logic                   clk = 1'b0;
  logic [LANES*WIDTH-1:0] in_data;
  logic [5:0]             amount;
  logic [5:0]             length;
  logic [LANES*WIDTH-1:0] out_data;

  always #0.5 clk = !clk;

  ulva_rotator #(.LANES(LANES), .WIDTH(WIDTH)) dut (
    .clk(clk), .in_data(in_data), .amount(amount), .length(length), .out_data(out_data)
  );

  logic [LANES*WIDTH-1:0] sent_data   [$];
  int                     sent_amount [$];
  int                     sent_length [$];
  int                     checked = 0;
  int                     failures = 0;

  task automatic check_output();
    logic [LANES*WIDTH-1:0] data;
    int                     shift;
    int                     size;
    data = sent_data.pop_front();
    shift = sent_amount.pop_front();
    size = sent_length.pop_front();
    for (int lane = 0; lane < size; lane++) begin
      if (out_data[lane*WIDTH +: WIDTH] != data[((lane + shift) % size)*WIDTH +: WIDTH]) begin
        failures++;
        if (failures < 10) begin
          $display("MISMATCH length %0d amount %0d lane %0d", size, shift, lane);
        end
      end
    end
    checked++;
  endtask

  initial begin
    for (int size = 1; size <= LANES; size++) begin
      for (int shift = 0; shift < size; shift++) begin
        for (int trial = 0; trial < 2; trial++) begin
          @(negedge clk);
          for (int lane = 0; lane < LANES; lane++) begin
            in_data[lane*WIDTH +: WIDTH] = WIDTH'($urandom);
          end
          amount = 6'(shift);
          length = 6'(size);
          sent_data.push_back(in_data);
          sent_amount.push_back(shift);
          sent_length.push_back(size);
          if (sent_data.size() > 2) begin
            check_output();
          end
        end
      end
    end
    repeat (2) begin
      @(negedge clk);
      check_output();
    end
    if (failures == 0 && checked == LANES * (LANES + 1)) begin
      $display("rotator: %0d cases checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %0d cases", failures, checked);
    end
    $finish;
  end

endmodule

--- a/rtl/ulva_tie_lead.sv
+++ b/rtl/ulva_tie_lead.sv
@@ -3,16 +3,16 @@
   output logic [1:0] lead
 );
 
-  // A0 straps the value to 1. The B1 metal change swaps the two output nets to
-  // make it 2, so both cells must reach layout and no gate may fold the value.
+  // B1 straps the value to 2 by swapping the two output nets in metal. The
+  // cells keep their A0 names and places, so u_lead_bit0 now drives bit 1.
   (* keep, dont_touch = "true" *)
   TIEHIx1_ASAP7_75t_R u_lead_bit0 (
-    .H(lead[0])
+    .H(lead[1])
   );
 
   (* keep, dont_touch = "true" *)
   TIELOx1_ASAP7_75t_R u_lead_bit1 (
-    .L(lead[1])
+    .L(lead[0])
   );
 
 endmodule
--- a/rtl/ulva_apb_regs.sv
+++ b/rtl/ulva_apb_regs.sv
@@ -163,22 +163,28 @@
   logic        last_at_cap;
   logic        last_error;
   logic        block_done;
+  logic        no_convergence_flag;
+  logic        no_convergence_set;
   logic [31:0] blocks;
   logic [31:0] no_convergence;
   logic [31:0] errors;
 
+  assign no_convergence_set = done_event & done_at_cap & ~done_converged;
+
   always_ff @(posedge pclk) begin
     if (prst) begin
       last_converged <= 1'b0;
       last_at_cap <= 1'b0;
       last_error <= 1'b0;
       block_done <= 1'b0;
+      no_convergence_flag <= 1'b0;
       blocks <= '0;
       no_convergence <= '0;
       errors <= '0;
     end else begin
       // A set and a write of one in the same cycle leave the bit set.
       block_done <= done_event | (block_done & ~(status_write & pwdata[8]));
+      no_convergence_flag <= no_convergence_set | (no_convergence_flag & ~(status_write & pwdata[9]));
       if (done_event) begin
         last_converged <= done_converged;
         last_at_cap <= done_at_cap;
@@ -193,15 +199,14 @@
   end
 
   // READ DATA
-  // A counter that moves at the capture edge reads its old value. Bit 9 of
-  // STATUS is reserved in A0.
+  // A counter that moves at the capture edge reads its old value.
   logic [31:0] read_value;
 
   always_comb begin
     case (word)
       10'd0:   read_value = ID_VALUE;
       10'd1:   read_value = {18'd0, iteration_limit, 6'd0, early_stop, job_enable};
-      10'd2:   read_value = {22'd0, 1'b0, block_done, 4'd0, last_error, last_at_cap, last_converged, core_in_reset};
+      10'd2:   read_value = {22'd0, no_convergence_flag, block_done, 4'd0, last_error, last_at_cap, last_converged, core_in_reset};
       10'd3:   read_value = blocks;
       10'd4:   read_value = no_convergence;
       10'd5:   read_value = errors;

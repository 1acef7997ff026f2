--- a/rtl/rx_bits_out.sv
+++ b/rtl/rx_bits_out.sv
@@ -19,7 +19,6 @@
   logic         bits_clk;
   logic [47:0]  bits_q;
   logic         first_q;
-  logic         sequence_q;
 
   // next beat moves in as the current one leaves
   assign load = frame_valid & (!valid_q | fec_rx_ready);
@@ -46,20 +45,8 @@
     .gated_clk   (bits_clk)
   );
 
-  // status bit 2 of beat 0 carries the frame's sequence bit
   always_ff @(posedge bits_clk) begin
     bits_q <= frame[48 * beat +: 48];
-    if (beat == 2'd0)
-      bits_q[2] <= sequence_q;
-  end
-
-  // The sequence bit changes as each beat 0 moves in, so the first frame
-  // after reset has 0 and every later one the inverse of the one before.
-  always_ff @(posedge clk) begin
-    if (reset)
-      sequence_q <= 1'b0;
-    else if (load & (beat == 2'd0))
-      sequence_q <= !sequence_q;
   end
 
   // the first-beat flag is a control output, so it is reset

# ----------------------------------------------------------------------------
# ready_gate.patch : result ready input out of the gate enables
# ----------------------------------------------------------------------------

--- a/rtl/swa_out.sv
+++ b/rtl/swa_out.sv
@@ -391,7 +391,9 @@
   logic                 beat_taken;
   logic                 head_free;
   logic                 head_load;
+  logic                 head_open;
   logic                 spare_load;
+  logic                 spare_open;
   logic                 head_clk;
   logic                 spare_clk;
   logic                 job_done_q;
@@ -411,6 +413,13 @@
   assign head_load         = (spare_valid_q & beat_taken & ~rst) | (~spare_valid_q & push & head_free);
   assign spare_load        = ~spare_valid_q & push & ~head_free;
 
+  // The gate enables are taken from registers only, since a gate is clocked
+  // ahead of the registers that the result link's input budget counts from.
+  // The ready input acts in the head register's data path, and a spare entry
+  // written while the head is taken is never read.
+  assign head_open  = spare_valid_q | tokens_full_q | abort_pending_q | rst_link;
+  assign spare_open = ~spare_valid_q & head_valid_q & (tokens_full_q | abort_pending_q);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       spare_valid_q <= 1'b0;
@@ -451,7 +460,7 @@
 
   swa_clk_gate u_head_gate (
     .clk         (clk),
-    .enable      (head_load | rst_link),
+    .enable      (head_open),
     .test_enable (test_enable),
     .gated_clk   (head_clk)
   );
@@ -461,16 +470,18 @@
     if (rst_link) begin
       head_q[BEAT_BITS-1:TOKEN_BITS] <= '0;
     end
-    else begin
+    else if (head_load) begin
       head_q[BEAT_BITS-1:TOKEN_BITS] <= spare_valid_q ? spare_q[BEAT_BITS-1:TOKEN_BITS]
                                                       : new_beat[BEAT_BITS-1:TOKEN_BITS];
     end
-    head_q[TOKEN_BITS-1:0] <= spare_valid_q ? spare_q[TOKEN_BITS-1:0] : new_beat[TOKEN_BITS-1:0];
+    if (head_load | rst_link) begin
+      head_q[TOKEN_BITS-1:0] <= spare_valid_q ? spare_q[TOKEN_BITS-1:0] : new_beat[TOKEN_BITS-1:0];
+    end
   end
 
   swa_clk_gate u_spare_gate (
     .clk         (clk),
-    .enable      (spare_load),
+    .enable      (spare_open),
     .test_enable (test_enable),
     .gated_clk   (spare_clk)
   );

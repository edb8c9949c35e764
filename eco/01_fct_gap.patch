diff --git a/rtl/sf_tx.sv b/rtl/sf_tx.sv
index 8908747..c4d0922 100644
--- a/rtl/sf_tx.sv
+++ b/rtl/sf_tx.sv
@@ -866,19 +866,21 @@ module sf_tx #(
   assign quiet = drained_q || drain_quiet;
 
   // The limit of one ACK or NACK and one FCT between frames applies while a
-  // frame waits. It is judged on the previous cycle, which keeps that
-  // decision off the control-word registers. A frame counts as waiting also
-  // in the cycle after an EDF, when frame_ready drops for the send position
-  // alone.
+  // frame waits. The waiting term leaves out the send-position and go-back
+  // qualifiers of frame_ready, so it holds through the whole gap. A frame
+  // that becomes ready in the cycle of a second control word must win that
+  // cycle, so the term of this cycle is used beside the registered one.
   logic frame_waiting;
+  logic gap_limited;
 
   assign frame_waiting = link_up && (retransmit_ready || new_frame_ready) && !drained_q && !drain_quiet;
+  assign gap_limited   = frame_waiting || frame_waiting_q;
 
   // The pending flags are a cycle old, and the values come from the receiver state of this cycle,
   // so a word is taken only while that state is still of the period recorded at UP.
-  assign control_nack = nack_pending && control_live && !(frame_waiting_q && gap_ack_sent);
-  assign control_ack  = ack_pending && control_live && !(frame_waiting_q && gap_ack_sent);
-  assign control_fct  = fct_any && control_live && !(frame_waiting_q && gap_fct_sent);
+  assign control_nack = nack_pending && control_live && !(gap_limited && gap_ack_sent);
+  assign control_ack  = ack_pending && control_live && !(gap_limited && gap_ack_sent);
+  assign control_fct  = fct_any && control_live && !(gap_limited && gap_fct_sent);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -899,7 +901,7 @@ module sf_tx #(
   logic       control_lrst_up;
 
   assign lrst_up_due     = control_live && far_lrst && (lrst_up_hold == 6'd0);
-  assign control_lrst_up = lrst_up_due && !(frame_waiting_q && gap_ack_sent);
+  assign control_lrst_up = lrst_up_due && !(gap_limited && gap_ack_sent);
 
   logic lrst_up_load;
   logic clk_lrst_up;
@@ -1081,6 +1083,10 @@ module sf_tx #(
       if (take_fct) begin
         gap_fct_sent <= 1'b1;
       end
+
+      // One ACK or NACK and one FCT between frames once a frame waits
+      assert (!(frame_waiting && gap_ack_sent && (take_ack || take_nack || take_lrst_up)));
+      assert (!(frame_waiting && gap_fct_sent && take_fct));
     end
   end
 

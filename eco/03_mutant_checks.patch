diff --git a/tb/far_end.sv b/tb/far_end.sv
index 90f95cb..5f1ee40 100644
--- a/tb/far_end.sv
+++ b/tb/far_end.sv
@@ -202,6 +202,14 @@ module far_end (
   int nacks_received               = 0;
   int fcts_received                = 0;
 
+  // FCTs that repeat the last limit of their VC
+  localparam int BLOCK_REFRESH = 1024;
+  localparam int RESEND_REACH  = 256;
+
+  int fct_repeat_cycle [NUM_VC][2] = '{default: '{default: -1}};
+  int fct_repeats                  = 0;
+  int sent_again_cycle             = -1_000_000;
+
   // ==========================================================================
   // Words and sequence numbers
   // ==========================================================================
@@ -255,6 +263,7 @@ module far_end (
       packet_length[v] = 0;
       return_limit[v] = 0;
       return_limit_seen[v] = 0;
+      fct_repeat_cycle[v] = '{-1, -1};
     end
   endfunction
 
@@ -556,6 +565,8 @@ module far_end (
           if (return_limit_seen[first] && ((second - return_limit[first]) & 255) >= 128)
             report_error($sformatf("far end: FCT of VC %0d went back from %0d to %0d", first,
                                    return_limit[first], second));
+          if (return_limit_seen[first] && second == return_limit[first])
+            fct_repeated(first, second);
           return_limit[first] = second;
           return_limit_seen[first] = 1;
         end
@@ -569,6 +580,21 @@ module far_end (
     endcase
   endfunction
 
+  // An unchanged limit is due again only after the block's refresh, a
+  // duplicate frame or the block going UP. Three repeats of one VC inside one
+  // refresh interval therefore need a frame that we sent again shortly before
+  // the first of them, which the block may have taken as a duplicate.
+  function automatic void fct_repeated(input int vc, input int value);
+    int oldest = 0;
+    oldest = fct_repeat_cycle[vc][0];
+    fct_repeats++;
+    if (oldest >= 0 && rx_cycle - oldest < BLOCK_REFRESH && sent_again_cycle < oldest - RESEND_REACH)
+      report_error($sformatf("far end: FCT of VC %0d repeated limit %0d three times in %0d cycles", vc, value,
+                             rx_cycle - oldest));
+    fct_repeat_cycle[vc][0] = fct_repeat_cycle[vc][1];
+    fct_repeat_cycle[vc][1] = rx_cycle;
+  endfunction
+
   // link-reset handshake word from the block: byte 1 holds the period in
   // bit 0 and up in bit 1, byte 2 the echo (2 for none)
   function automatic void link_reset_word(input logic [7:0] first, input logic [7:0] second, input logic [7:0] third);
@@ -887,6 +913,7 @@ module far_end (
         return 0;
       void'(script.pop_front());
       frame.disrupt = return_disrupt;
+      sent_again_cycle = rx_cycle;
       if (frame.forwarded) begin
         return_started[frame.vc] = (return_started[frame.vc] + 1) & 255;
         return_next_seq = (frame.seq + 1) & 255;
@@ -903,6 +930,7 @@ module far_end (
       if (resend_index >= unacked.size())
         resend_index = -1;
       return_frames_resent++;
+      sent_again_cycle = rx_cycle;
       return 1;
     end
     resend_index = -1;
@@ -1073,6 +1101,7 @@ module far_end (
     link_step();
     if (crafted_words.size() > 0 && !sending) begin
       {control, word} = crafted_words.pop_front();
+      sent_again_cycle = rx_cycle;
       is_data = 0;
       is_fct = 0;
     end else begin
diff --git a/tb/spb_tb.sv b/tb/spb_tb.sv
index bab8861..e3339b7 100644
--- a/tb/spb_tb.sv
+++ b/tb/spb_tb.sv
@@ -700,7 +700,8 @@ module spb_tb;
              u_far.frames_accepted, u_far.frames_full, u_far.frames_rejected, u_far.duplicates, u_far.eep_count);
     $display("SUMMARY words from the block: ACK %0d, NACK %0d, FCT %0d, LRST %0d, code errors %0d",
              u_far.acks_received, u_far.nacks_received, u_far.fcts_received, u_far.lrst_received, u_far.code_errors);
-    $display("SUMMARY gaps between frames judged for control words %0d", u_far.gaps_judged);
+    $display("SUMMARY gaps between frames judged for control words %0d, FCTs that repeat a limit %0d",
+             u_far.gaps_judged, u_far.fct_repeats);
     $display("SUMMARY return frames sent %0d, resent %0d, delivered %0d, with error %0d",
              u_far.return_frames_sent, u_far.return_frames_resent, u_far.return_delivered,
              u_far.return_errors_seen);
@@ -2264,6 +2265,60 @@ module spb_tb;
     traffic(1);
   endtask
 
+  // A core reset inside a clk_spw stop that finds every port between
+  // packets. The next packet of each port is offered during the stop, so its
+  // first N-Char is taken on the second edge after the restart, and each
+  // must arrive whole with no cut counted.
+  task automatic core_reset_in_idle_spw_stop();
+    logic [31:0] value     = 0;
+    int          delivered = 0;
+    int          errors    = 0;
+    real         start     = 0.0;
+    errors = error_count;
+    for (int p = 0; p < NUM_PORTS; p++)
+      traffic_on[p] = 0;
+    for (int p = 0; p < NUM_PORTS; p++)
+      wait_until_idle(p, 60_000.0);
+    #(10_000.0);
+
+    pm_stop_req[0] = 1'b1;
+    start = $realtime;
+    while (pm_stop_ack[0] !== 1'b1 && $realtime - start < 20_000.0)
+      #(5.0);
+    if (pm_stop_ack[0] !== 1'b1)
+      report_error("pm_stop_ack[0] not raised before the core reset");
+    #(400.0);
+    pulse_core_reset(6);
+    #(3000.0);
+
+    delivered = packets_delivered;
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      spw_gap_percent[p] = 0;
+      send_packet(p, good_packet(apids_of_port[p][0], p, 64));
+    end
+    #(10 * period_spw);
+    pm_stop_req[0] = 1'b0;
+    start = $realtime;
+    while (pm_stop_ack[0] !== 1'b0 && $realtime - start < 20_000.0)
+      #(5.0);
+    stops[0]++;
+
+    for (int p = 0; p < NUM_PORTS; p++)
+      wait_until_idle(p, 60_000.0);
+    #(10_000.0);
+    if (packets_delivered - delivered != NUM_PORTS)
+      report_error($sformatf("core reset in an idle clk_spw stop: %0d of %0d packets offered after it delivered",
+                             packets_delivered - delivered, NUM_PORTS));
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      ahb_read(REG_CUT_PKT + 16'(4 * p), value);
+      if (value[15:0] != 0)
+        report_error($sformatf("core reset in an idle clk_spw stop: CUT_PKT[%0d] reads %0d", p, value[15:0]));
+    end
+    if (error_count == errors)
+      note("core reset in an idle clk_spw stop: passed, every packet after it whole and no cut counted");
+    traffic(1);
+  endtask
+
   task automatic test_clock_stops();
     bit          acked = 0;
     logic [31:0] rdata = 0;
@@ -2311,6 +2366,7 @@ module spb_tb;
 
     core_reset_in_spw_stop(0);
     core_reset_in_spw_stop(1);
+    core_reset_in_idle_spw_stop();
 
     // second review case 5: loss of signal with frames unacknowledged
     u_far.hold_acks = 1;

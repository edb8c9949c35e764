--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -172,11 +172,6 @@
 
   assign restart = txf_flush | link_clear | link_restart;
 
-  always_comb begin
-    for (int c = 0; c < NUM_VC; c++) begin
-      credit_limit[c*8 +: 8] = limit[c];
-    end
-  end
 
   // ==========================================================================
   // Start after a core reset
@@ -260,6 +255,7 @@
   logic [7:0]        spent        [NUM_VC];
   logic [NUM_VC-1:0] tracking;
   logic [NUM_VC-1:0] credit_ok;
+  logic [NUM_VC-1:0] usable_next;
 
   // A limit counts only while the link is up and only when it was sent
   // after the fence that the transmitter went up with.
@@ -287,6 +283,18 @@
       end
       spent_base[c]  = tracking[c] ? started_next[c] : spent[c];
       credit_next[c] = limit_next[c] - spent_base[c];
+      usable_next[c] = seen_next[c] & fence_match_next[c] & link_up_next;
+    end
+  end
+
+  // CREDIT_LIMIT[v] shows the limit that the credit check takes at the same edge, and 0 while
+  // that check may not use it: before the first FCT of the current link period and while the
+  // link is down. An FCT of an earlier period (section 6.1 of the Specification) therefore never
+  // shows, and one of the current period that arrives before the transmitter is UP shows from
+  // the sample that brings UP. The core reset leaves all of it as it is.
+  always_comb begin
+    for (int c = 0; c < NUM_VC; c++) begin
+      credit_limit[c*8 +: 8] = usable_next[c] ? limit_next[c] : 8'd0;
     end
   end
 
@@ -353,8 +361,7 @@
     end else begin
       granted <= grant ? grant_onehot : '0;
       for (int c = 0; c < NUM_VC; c++) begin
-        credit_ok[c] <= seen_next[c] & fence_match_next[c] & link_up_next
-                      & (credit_next[c] != 8'd0) & ~credit_next[c][7];
+        credit_ok[c] <= usable_next[c] & (credit_next[c] != 8'd0) & ~credit_next[c][7];
         spent[c]     <= spent_base[c] + {7'd0, granted[c]};
         if (grant && grant_onehot[c]) begin
           tracking[c] <= 1'b0;

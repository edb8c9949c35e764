--- a/tb/spb_tb.sv
+++ b/tb/spb_tb.sv
@@ -1193,7 +1193,10 @@
       stress_losses();
       stress_core_resets();
     join
-    drain(40_000.0);
+    // A long packet that starts just before the traffic ends can take more than 40 us to pass its
+    // port while the channel's buffer holds it back (1,507 bytes took about 45 us), so the drain
+    // gives it 100 us, as the other runs' drains do. A packet that never arrives is still reported.
+    drain(100_000.0);
     check_cuts_counted(uncounted);
     fewest = stops[0];
     for (int i = 1; i < 4; i++)

diff --git a/tb/spb_tb.sv b/tb/spb_tb.sv
index e3339b7..8cbcc0a 100644
--- a/tb/spb_tb.sv
+++ b/tb/spb_tb.sv
@@ -330,9 +330,37 @@ module spb_tb;
     ahb_htrans = 2'b00;
     ahb_hwdata = wdata;
     ahb_data_phase(rdata, error);
+    if (!error && size == 3'd2 && address[1:0] == 2'b00)
+      check_wait_states(address, ahb_last_waits);
     ahb_busy = 0;
   endtask
 
+  // Wait states of an OKAY transfer. Each bound allows one more or one less for the phase
+  // between hclk and clk_core. A table access also waits up to three clk_core cycles for the
+  // lookup to let it start, which is up to two hclk cycles more.
+  int ahb_waits_judged = 0;
+  int ahb_table_waits_max = 0;
+
+  task automatic check_wait_states(input logic [15:0] address, input int waits);
+    int low;
+    int high;
+    if (address <= REG_CTRL) begin
+      low = 0;
+      high = 0;
+    end else if (address >= REG_APID) begin
+      low = 8;
+      high = 13;
+      if (waits > ahb_table_waits_max)
+        ahb_table_waits_max = waits;
+    end else begin
+      low = 6;
+      high = 8;
+    end
+    ahb_waits_judged++;
+    if (waits < low || waits > high)
+      report_error($sformatf("AHB access %04h took %0d wait states, not %0d to %0d", address, waits, low, high));
+  endtask
+
   task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
     logic [31:0] rdata = 0;
     bit          error = 0;
@@ -702,6 +730,8 @@ module spb_tb;
              u_far.acks_received, u_far.nacks_received, u_far.fcts_received, u_far.lrst_received, u_far.code_errors);
     $display("SUMMARY gaps between frames judged for control words %0d, FCTs that repeat a limit %0d",
              u_far.gaps_judged, u_far.fct_repeats);
+    $display("SUMMARY AHB transfers judged for wait states %0d, most on the table %0d", ahb_waits_judged,
+             ahb_table_waits_max);
     $display("SUMMARY return frames sent %0d, resent %0d, delivered %0d, with error %0d",
              u_far.return_frames_sent, u_far.return_frames_resent, u_far.return_delivered,
              u_far.return_errors_seen);
@@ -1982,6 +2012,13 @@ module spb_tb;
       for (int i = 0; i < 40; i++)
         for (int p = 0; p < NUM_PORTS; p++)
           send_packet(p, good_packet(neighbour[p], p, 7 + (i + p) % 4));
+
+      // Table reads while the lookups run back to back, each held back by a lookup for up to
+      // three clk_core cycles
+      for (int i = 0; i < 200; i++) begin
+        logic [31:0] entry = 0;
+        ahb_read(REG_APID + 16'(apids_of_port[i % NUM_PORTS][(i / NUM_PORTS) % NUM_VC] * 4), entry);
+      end
       for (int p = 0; p < NUM_PORTS; p++)
         wait_until_idle(p, 100_000.0);
       #(10_000.0);

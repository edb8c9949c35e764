diff --git a/rtl/sf_tx.sv b/rtl/sf_tx.sv
index c4d0922..1b72fba 100644
--- a/rtl/sf_tx.sv
+++ b/rtl/sf_tx.sv
@@ -1433,11 +1433,23 @@ module sf_tx #(
     end else begin
       sf_tx_symbol <= symbol_next;
       disparity    <= disparity ^ (^word_flip);
+    end
+  end
 
-      // The flips must agree with the encoders
+`ifndef SYNTHESIS
+  // The flips must agree with the encoders. The check waits for the first
+  // reset, because a simulation started from drawn values can clock this
+  // stage once before a reset that started low has acted.
+  bit disparity_reset_seen = 1'b0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      disparity_reset_seen <= 1'b1;
+    end else if (disparity_reset_seen) begin
       assert (disparity_out == {disparity_in[3] ^ word_flip[3], disparity_in[3:1]});
     end
   end
+`endif
 
   // ==========================================================================
   // State for the core
diff --git a/tb/spb_tb.sv b/tb/spb_tb.sv
index 9d10410..bab8861 100644
--- a/tb/spb_tb.sv
+++ b/tb/spb_tb.sv
@@ -130,7 +130,7 @@ module spb_tb;
 
   logic [2:0] pm_stop_req = 0;
   wire  [2:0]  pm_stop_ack;
-  logic       test_mode = 0;
+  logic       test_mode = 1;
   logic       scan_en   = 0;
   logic [7:0] scan_in   = 0;
   wire  [7:0]  scan_out;
@@ -404,15 +404,21 @@ module spb_tb;
   int los_detect_max = 0;
   int los_measured   = 0;
 
-  // The reset pins fall 1 ns after time 0, before the first clock edge, so
-  // the asynchronous resets act at once from any start value.
+  // Power-up. Test mode holds every reset net of the block high from time 0,
+  // and it falls with the reset pins 1 ns later, before the first clock
+  // edge. Every asynchronous clear then sees a falling edge, whatever the
+  // start values of the reset synchronizers and pipelines. A clear that
+  // starts low would act only at a clock edge in simulation, never behind
+  // a clock gate that stays off, while silicon clears at the level.
   initial begin
+    test_mode = 1'b1;
     rst_core_n = 1'b1;
     rst_sftx_n = 1'b1;
     rst_sfrx_n = 1'b1;
     rst_spw_n = 1'b1;
     hresetn = 1'b1;
     #(1.0);
+    test_mode = 1'b0;
     rst_core_n = 1'b0;
     rst_sftx_n = 1'b0;
     rst_sfrx_n = 1'b0;
@@ -422,7 +428,6 @@ module spb_tb;
 
   initial begin
     pm_stop_req = 3'b000;
-    test_mode = 1'b0;
     scan_en = 1'b0;
     scan_in = '0;
   end

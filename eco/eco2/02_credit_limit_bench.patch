--- a/tb/far_end.sv
+++ b/tb/far_end.sv
@@ -53,6 +53,7 @@
   int drop_sent           = 0;  // next return words not sent
   int drop_control_sent   = 0;  // next ACK, NACK or FCT not sent
   bit hold_acks           = 0;  // send no ACK for now
+  bit hold_fcts           = 0;  // send no FCT but those the test sends
   int code_error_sent     = 0;  // next return data words with an invalid character
   int code_error_position = 0;  // its character, 0 sent first
   bit lane_errors_allowed = 0;  // set by the tests around lane resets
@@ -156,6 +157,7 @@
   int up_peer_period   = 0;
   int seen_peer_period = 0;
   int link_ups         = 0;
+  int far_epoch        = 0;   // entries of our transmitter into RESET
   int drop_lrst_sent   = 0;
   int drop_lrst_received = 0;
   bit lrst_up_due        = 0;
@@ -271,6 +273,7 @@
   // our transmitter enters RESET: return frames not acknowledged are lost
   function automatic void transmitter_reset();
     tx_mode = TX_RESET;
+    far_epoch++;
     echo_sent = 0;
     lrst_up_due = 0;
     seen_peer_period = peer_period;
@@ -1073,7 +1076,7 @@
     end else begin
       word = {CHAR_IDLE, 24'hB5B5B5};
       for (int v = 0; v < NUM_VC; v++)
-        if (fct_pending[v]) begin
+        if (fct_pending[v] && !hold_fcts) begin
           fct_pending[v] = 0;
           word = control_word(CHAR_FCT, v[7:0], limit[v][7:0]);
           break;
@@ -1163,6 +1166,8 @@
       word[9] = ~word[9];
     end
     order_sent(word);
+    if (control == 4'b0001 && word[31:24] == CHAR_FCT && word[23:16] < NUM_VC)
+      fct_sent(word[23:16], word[15:8]);
     encode_word(word, control, tx_disparity, symbol);
 
     // primary 4b code 1110 in place of A7 0111, same ones count
@@ -1345,6 +1350,7 @@
         order_period = value[1][0];
         order_echoed = 0;
         order_running = 1;
+        block_link(0);
       end else if (value[1][0] != order_period) begin
         order_flips++;
         if (!order_blind || order_flips > 1)
@@ -1366,6 +1372,7 @@
     if (order_running) begin
       order_running = 0;
       order_up_period = order_period;
+      block_link(1);
       if (order_echo != sent_period
           && !(order_echo == sent_period_old && tx_cycle - sent_period_cycle < ORDER_WINDOW))
         report_error($sformatf("far end: block went UP (word %02h) after LRSTs that echo %0d, our period is %0d",
@@ -1480,4 +1487,33 @@
     return missing;
   endfunction
 
+  // ==========================================================================
+  // Link periods and FCTs, for the credit limits
+  // ==========================================================================
+
+  // Each FCT as it goes on the lane, with the period of our transmitter
+  real fct_time  [$];
+  int  fct_vc    [$];
+  int  fct_value [$];
+  int  fct_epoch [$];
+
+  function automatic void fct_sent(input int vc, input int value);
+    fct_time.push_back($realtime);
+    fct_vc.push_back(vc);
+    fct_value.push_back(value);
+    fct_epoch.push_back(far_epoch);
+  endfunction
+
+  // The block's transmitter going UP or leaving it, as its words show, and
+  // the period of ours at that time. A reset pin of the block logs a leave.
+  real link_time  [$];
+  bit  link_up    [$];
+  int  link_epoch [$];
+
+  function automatic void block_link(input bit up);
+    link_time.push_back($realtime);
+    link_up.push_back(up);
+    link_epoch.push_back(far_epoch);
+  endfunction
+
 endmodule
--- a/tb/spb_tb.sv
+++ b/tb/spb_tb.sv
@@ -250,6 +250,7 @@
   int ahb_transfers       = 0;
   int ahb_error_responses = 0;
   int ahb_last_waits      = 0;
+  real ahb_address_time   = 0.0;
 
   initial begin
     ahb_hsel = 1'b0;
@@ -317,8 +318,10 @@
     waits = 0;
     forever begin
       @(posedge hclk);
-      if (ahb_hreadyout === 1'b1)
+      if (ahb_hreadyout === 1'b1) begin
+        ahb_address_time = $realtime;
         break;
+      end
       waits++;
       if (waits > AHB_TIMEOUT) begin
         report_error("AHB address phase never accepted");
@@ -752,6 +755,7 @@
     $display("SUMMARY return frames sent %0d, resent %0d, delivered %0d, with error %0d",
              u_far.return_frames_sent, u_far.return_frames_resent, u_far.return_delivered,
              u_far.return_errors_seen);
+    $display("SUMMARY CREDIT_LIMIT reads judged against the link period %0d", credit_reads_judged);
     $display("SUMMARY core cycles %0d, core resets %0d, stops spw %0d sftx %0d hclk %0d sfrx %0d, held lanes judged %0d",
              core_cycles, core_resets, stops[0], stops[1], stops[2], stops[3], u_far.stops_judged);
     if (error_count == 0)
@@ -847,7 +851,7 @@
       #(attempt == 0 ? 2000.0 : 1024 * period_sfrx + 2000.0);
       wrong = 0;
       for (int v = 0; v < NUM_VC; v++) begin
-        ahb_read(REG_CREDIT_LIMIT + 16'(4 * v), value);
+        credit_read(v, "credit registers", value);
         newest = u_far.limit[v] & 255;
         if (((value[7:0] - expected[v]) & 255) > ((newest - expected[v]) & 255)) begin
           wrong = 1;
@@ -1019,7 +1023,7 @@
         @(negedge clk_sfrx);
       #(1000.0);
       for (int v = 0; v < NUM_VC; v++) begin
-        ahb_read(REG_CREDIT_LIMIT + 16'(4 * v), value);
+        credit_read(v, "FCT burst", value);
         if (value[7:0] != u_far.limit[v][7:0])
           report_error($sformatf("CREDIT_LIMIT[%0d] reads %0d after a burst of FCTs, the last one gave %0d", v,
                                  value[7:0], u_far.limit[v]));
@@ -1050,7 +1054,7 @@
     period_core = period;
     #(1000.0);
     for (int v = 0; v < NUM_VC; v++) begin
-      ahb_read(REG_CREDIT_LIMIT + 16'(4 * v), value);
+      credit_read(v, "FCTs into a full FIFO", value);
       if (value[7:0] != u_far.limit[v][7:0])
         report_error($sformatf("CREDIT_LIMIT[%0d] reads %0d after FCTs into a full FIFO, the last one gave %0d", v,
                                value[7:0], u_far.limit[v]));
@@ -1286,12 +1290,29 @@
     join
   endtask
 
+  // The first read that the core answers after its reset: the link state
+  // is kept, so a channel held at zero credit shows the same limit.
+  task automatic credit_after_core_reset(input int v, input logic [7:0] expected);
+    logic [31:0] value = 0;
+    bit          error = 1;
+    int          tries = 0;
+    while (error && tries < 40) begin
+      credit_access(v, "after a core reset", value, error);
+      tries++;
+    end
+    if (error)
+      report_error($sformatf("CREDIT_LIMIT[%0d] answered ERROR %0d times after a core reset", v, tries));
+    else if (value[7:0] !== expected)
+      report_error($sformatf("CREDIT_LIMIT[%0d] reads %0d after a core reset, %0d before it", v, value[7:0], expected));
+  endtask
+
   task automatic test_reset_core();
     real         start        = 0.0;
     logic [31:0] value        = 0;
     int          scratch      = 0;
     int          uncounted    = 0;
     logic [7:0]  entry_before = 0;
+    logic [7:0]  limit_before = 0;
     watchdog_ns = 400_000.0;
     scratch = 1999;
     calibrate_status_lag();
@@ -1313,9 +1334,13 @@
       note($sformatf("VC %0d open with %0d bytes, credit %0d", v, u_far.packet_length[v],
                      u_far.credit_left(v)));
 
-    // table read in flight
+    // table read in flight, CREDIT_LIMIT[2] read before and after it
+    credit_read(2, "before a core reset", value);
+    limit_before = value[7:0];
     reset_during_table_access(0, apid_of_vc[1], 0);
-    #(8000.0);
+    start = $realtime;
+    credit_after_core_reset(2, limit_before);
+    #(8000.0 - ($realtime - start));
     check_cut_counters();
     u_far.consume_hold[2] = 0;
     #(20_000.0);
@@ -1380,6 +1405,159 @@
   endtask
 
   // ==========================================================================
+  // Credit limits against the link period
+  // ==========================================================================
+
+  // CREDIT_LIMIT[v] reads 0 in a link period until the transmitter is UP in
+  // it and an FCT of that period for v is stored, then the last one stored.
+  // The far end logs each FCT as it goes on the lane with the period of its
+  // transmitter, and each UP of the block and each leave of UP as the block's
+  // words show them; a reset pin of the block logs a leave as it falls.
+  //
+  // A read may see the register as it stood from CREDIT_LATE_CYCLES clk_core
+  // cycles before its address phase to CREDIT_EARLY_CYCLES after its data
+  // phase, counted against these logs. An FCT reaches the register at most 9
+  // cycles after the pins (section 6.4 of the Specification), and the pins
+  // half a cycle after the far end drives it. The transmit state crosses in
+  // the held-data handshake of section 7.2, which takes a change at its next
+  // sample, at most one round (two synchronizers and a register each way,
+  // with phase 10 cycles) later, and delivers it 4 cycles after that sample.
+  // The lane shows the same change about 5 cycles after it is made, so the
+  // register follows the lane from 1 cycle before to 9 cycles after.
+  localparam int CREDIT_LATE_CYCLES  = 10;
+  localparam int CREDIT_EARLY_CYCLES = 2;
+
+  // An FCT sent while the receive side may be closed can be lost: from a few
+  // cycles before a lane reset pin falls or the recovered clock stops, until
+  // the FCT FIFO opens again, after clk_sfrx edge 280 of a lane reset and
+  // about edge 264 after the clock returns.
+  localparam int IN_FLIGHT_CYCLES   = 12;
+  localparam int REOPEN_SFRX_EDGES  = 290;
+
+  real closed_from [$];
+  real closed_to   [$];
+
+  function automatic bit receive_held();
+    return (!test_mode && (rst_sftx_n !== 1'b1 || rst_sfrx_n !== 1'b1)) || !run_sfrx;
+  endfunction
+
+  always @(negedge rst_sftx_n or negedge rst_sfrx_n or negedge run_sfrx or negedge test_mode)
+    if (receive_held()) begin
+      if (closed_to.size() == 0 || closed_to[$] < $realtime) begin
+        closed_from.push_back($realtime - IN_FLIGHT_CYCLES * period_core);
+        closed_to.push_back(1.0e12);
+      end else begin
+        closed_to[$] = 1.0e12;
+      end
+    end
+
+  always @(posedge rst_sftx_n or posedge rst_sfrx_n or posedge run_sfrx or posedge test_mode)
+    if (!receive_held() && closed_to.size() > 0 && closed_to[$] > $realtime)
+      closed_to[$] = $realtime + REOPEN_SFRX_EDGES * period_sfrx;
+
+  always @(negedge rst_sftx_n or negedge rst_sfrx_n)
+    if (!test_mode)
+      u_far.block_link(0);
+
+  function automatic bit fct_maybe_lost(input real sent);
+    for (int i = closed_from.size() - 1; i >= 0; i--) begin
+      if (sent >= closed_from[i] && sent <= closed_to[i])
+        return 1;
+      if (closed_to[i] < sent)
+        return 0;
+    end
+    return 0;
+  endfunction
+
+  function automatic void allow(ref int allowed [$], input int value);
+    foreach (allowed[i])
+      if (allowed[i] == value)
+        return;
+    allowed.push_back(value);
+  endfunction
+
+  // Limits of one far-end period that v can show between from and to: every
+  // FCT sent up to `to`, back to the last one before `from` that cannot have
+  // been lost, or 0 if there is none.
+  function automatic void limits_in_period(input int v, input int epoch, input real from, input real to,
+                                           ref int allowed [$]);
+    for (int k = u_far.fct_time.size() - 1; k >= 0; k--) begin
+      if (u_far.fct_epoch[k] < epoch)
+        break;
+      if (u_far.fct_epoch[k] != epoch || u_far.fct_vc[k] != v || u_far.fct_time[k] > to)
+        continue;
+      allow(allowed, u_far.fct_value[k]);
+      if (u_far.fct_time[k] <= from && !fct_maybe_lost(u_far.fct_time[k]))
+        return;
+    end
+    allow(allowed, 0);
+  endfunction
+
+  // the values that CREDIT_LIMIT[v] can hold from `first` to `last`
+  function automatic void credit_limits_allowed(input int v, input real first, input real last,
+                                                ref int allowed [$]);
+    real from = 0.0;
+    real to   = 0.0;
+    allowed.delete();
+    if (u_far.link_time.size() == 0 || u_far.link_time[0] > first)
+      allow(allowed, 0);
+    for (int i = 0; i < u_far.link_time.size(); i++) begin
+      from = u_far.link_time[i];
+      to = i + 1 < u_far.link_time.size() ? u_far.link_time[i + 1] : 1.0e12;
+      if (to < first || from > last)
+        continue;
+      if (!u_far.link_up[i])
+        allow(allowed, 0);
+      else
+        limits_in_period(v, u_far.link_epoch[i], from > first ? from : first, to < last ? to : last, allowed);
+    end
+  endfunction
+
+  int credit_reads_judged = 0;
+
+  // a read judged when it is answered OKAY
+  task automatic credit_access(input int v, input string name, output logic [31:0] value, output bit error);
+    int    allowed [$];
+    string list;
+    ahb_access(0, REG_CREDIT_LIMIT + 16'(4 * v), '0, 3'd2, value, error);
+    if (error || $isunknown(value[7:0]))
+      return;
+    credit_limits_allowed(v, ahb_address_time - CREDIT_LATE_CYCLES * period_core,
+                          $realtime + CREDIT_EARLY_CYCLES * period_core, allowed);
+    credit_reads_judged++;
+    foreach (allowed[i])
+      if (allowed[i] == value[7:0])
+        return;
+    list = "";
+    foreach (allowed[i])
+      list = {list, i == 0 ? "" : " or ", $sformatf("%0d", allowed[i])};
+    report_error($sformatf("%s: CREDIT_LIMIT[%0d] reads %0d, the link period allows %s", name, v, value[7:0], list));
+  endtask
+
+  task automatic credit_read(input int v, input string name, output logic [31:0] value);
+    bit error = 0;
+    credit_access(v, name, value, error);
+    if (error)
+      report_error($sformatf("AHB read %04h answered ERROR", REG_CREDIT_LIMIT + 16'(4 * v)));
+    if ($isunknown(value))
+      report_error($sformatf("AHB read %04h gave unknown bits %08h", REG_CREDIT_LIMIT + 16'(4 * v), value));
+  endtask
+
+  // every channel in turn, for a span or while credit_watch_on stays set
+  bit credit_watch_on = 0;
+
+  task automatic credit_watch(input string name, input real span_ns);
+    logic [31:0] value = 0;
+    int          v     = 0;
+    real         start = 0.0;
+    start = $realtime;
+    while (span_ns > 0.0 ? $realtime - start < span_ns : credit_watch_on) begin
+      credit_read(v, name, value);
+      v = (v + 1) % NUM_VC;
+    end
+  endtask
+
+  // ==========================================================================
   // Credit limits after a link reset
   // ==========================================================================
 
@@ -1388,6 +1566,7 @@
   localparam int CLOSED_SFRX_EDGES = 267;
 
   int credit_closed_reads = 0;
+  int release_edge        = 0;
 
   task automatic credit_limits_while_closed(input string name);
     logic [31:0] value = 0;
@@ -1395,9 +1574,10 @@
     int          judged = 0;
     int          v = 0;
     wait (rst_sftx_n === 1'b1 && rst_sfrx_n === 1'b1);
+    release_edge = sfrx_edges;
     open_edge = sfrx_edges + CLOSED_SFRX_EDGES;
     while (sfrx_edges < open_edge) begin
-      ahb_read(REG_CREDIT_LIMIT + 16'(4 * v), value);
+      credit_read(v, name, value);
       if (sfrx_edges < open_edge) begin
         judged++;
         if (value[7:0] !== 8'd0)
@@ -1412,6 +1592,66 @@
                              name, judged));
   endtask
 
+  // After a link reset the far end sends one FCT of the old period on each
+  // channel once the FCT FIFO is open, and holds its FCTs of the new period
+  // until the block is UP. Each channel then gets its first FCT during a
+  // read of its CREDIT_LIMIT, so that one read meets the edge at which the
+  // first limit of the period replaces the old one. The reads are 1.6 us
+  // apart, which keeps the phase of hclk to clk_core, and each FCT goes on
+  // the lane one recovered-clock cycle later against its read than the one
+  // before, so the six channels meet six successive clk_core edges.
+  localparam real FIRST_FCT_SPACING_NS = 1600.0;
+
+  task automatic first_fcts_held(input int trial, input int ups);
+    logic [31:0] value = 0;
+    string       name;
+    string       trials;
+    real         start = 0.0;
+    name = $sformatf("first FCTs after link reset %0d", trial);
+    while (sfrx_edges < release_edge + REOPEN_SFRX_EDGES)
+      @(posedge clk_sfrx);
+    // Eight above the far end's limit, so that the old limit differs from
+    // the window of the new period. The block is in RESET and grants nothing.
+    for (int v = 0; v < NUM_VC; v++)
+      u_far.send_fct_now(v, u_far.limit[v] + 8);
+    u_far.hold_fcts = 1;
+
+    credit_watch_on = 1;
+    fork
+      credit_watch(name, 0.0);
+      begin
+        start = $realtime;
+        while (!(u_far.link_ups > ups && u_far.link_up[$] && u_far.rx_mode == u_far.RX_UP)
+               && $realtime - start < 40_000.0)
+          #(200.0);
+        if (u_far.link_ups == ups || !u_far.link_up[$])
+          report_error($sformatf("%s: the link-reset handshake never ended", name));
+        #(NUM_VC * 250.0);
+        credit_watch_on = 0;
+      end
+    join
+
+    // The read's address phase is taken 1.5 hclk cycles after each start
+    trials = "";
+    @(negedge hclk);
+    start = $realtime;
+    for (int v = 0; v < NUM_VC; v++) begin
+      #(start + v * FIRST_FCT_SPACING_NS - $realtime);
+      fork
+        credit_read(v, name, value);
+        begin
+          repeat (v + 1)
+            @(posedge clk_sfrx);
+          u_far.send_fct_now(v, u_far.limit[v]);
+        end
+      join
+      trials = {trials, $sformatf(" %0.1f:%0d", u_far.fct_time[$] - ahb_address_time, value[7:0])};
+    end
+    note($sformatf("%s: FCT ns after the address phase and value read,%s", name, trials));
+    u_far.hold_fcts = 0;
+    credit_watch(name, 2000.0);
+  endtask
+
   // One FCT from the far end 1 to 4 clk_sfrx cycles ahead of a one-cycle
   // transmit lane reset. The word reaches the FCT FIFO about four cycles
   // after it is sent, so across the leads it is lost in the decoder, written
@@ -1432,10 +1672,7 @@
       pulse_sftx_reset(1);
       credit_limits_while_closed($sformatf("FCT %0d cycles before a link reset", lead));
 
-      start = $realtime;
-      while (!(u_far.link_ups > ups && u_far.tx_mode == u_far.TX_UP && u_far.rx_mode == u_far.RX_UP)
-             && $realtime - start < 40_000.0)
-        #(200.0);
+      first_fcts_held(lead - 1, ups);
       if (u_far.link_ups == ups)
         report_error($sformatf("FCT %0d cycles before a link reset: the link-reset handshake never ended", lead));
     end
@@ -1477,6 +1714,7 @@
       join
       released = $realtime;
       credit_limits_while_closed($sformatf("transmit lane reset %0d", round));
+      credit_watch($sformatf("transmit lane reset %0d", round), 15_000.0);
       #(40_000.0 - ($realtime - released));
       if (packets_delivered == delivered_before)
         report_error("no packet delivered after a transmit lane reset");
@@ -1523,7 +1761,8 @@
           ahb_access(0, REG_RX_FRAMES, 0, 3'd2, rdata, error);
         end
       join
-      #(40_000.0);
+      credit_watch($sformatf("receive lane reset %0d", round), 15_000.0);
+      #(25_000.0);
       if (packets_delivered == delivered_before)
         report_error("no packet delivered after a receive lane reset");
       if (u_far.return_delivered == returned_before)
@@ -1538,7 +1777,7 @@
       repeat (2 + round)
         @(negedge clk_sfrx);
       stop_recovered_clock(2500.0, 1);
-      #(15_000.0);
+      credit_watch($sformatf("loss of signal %0d", round), 15_000.0);
     end
 
     drain(100_000.0);
@@ -2646,6 +2885,17 @@
 
   // the link up again, then a packet and a return frame through
   task automatic expect_traffic(input string name);
+    credit_watch_on = 1;
+    fork
+      credit_watch(name, 0.0);
+      begin
+        traffic_back(name);
+        credit_watch_on = 0;
+      end
+    join
+  endtask
+
+  task automatic traffic_back(input string name);
     int  delivered_before = 0;
     int  returned_before  = 0;
     real start            = 0.0;
@@ -2759,6 +3009,17 @@
 
   // traffic both ways must come back after a link reset
   task automatic expect_recovery(input string name);
+    credit_watch_on = 1;
+    fork
+      credit_watch(name, 0.0);
+      begin
+        recovery(name);
+        credit_watch_on = 0;
+      end
+    join
+  endtask
+
+  task automatic recovery(input string name);
     int  delivered_before = 0;
     int  returned_before  = 0;
     real start            = 0.0;
@@ -3355,7 +3616,7 @@
       while (u_far.fence_count == fences && $realtime - start < 2000.0)
         @(u_far.fence_count or negedge clk_sftx);
       u_far.drop_lrst_sent = 1_000_000;
-      #(1000.0);
+      credit_watch($sformatf("new period %0d cycles before a stop", lead), 1000.0);
       @(negedge clk_sfrx);
       u_far.drop_lrst_sent = 0;
       u_far.far_new_period();

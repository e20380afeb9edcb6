diff -u a/tb/invar_emb_tb.sv b/tb/invar_emb_tb.sv
--- a/tb/invar_emb_tb.sv
+++ b/tb/invar_emb_tb.sv
@@ -451,6 +451,11 @@
     longint  read_hold_until    = 0;
     int      reset_release      = RESET_RELEASE;
     int      reset_assert       = RESET_ASSERT;
+    logic    reset_first        = 1'b0;
+    int      reset_pool_beats   = -1;
+    logic    reset_avail_before = 1'b0;
+    logic    reset_strobe_early = 1'b0;
+    int      reset_last_held    = 0;
 
     // figures
     int      latency_min_seen   = 1 << 30;
@@ -1114,6 +1119,7 @@
     int          stat_matched       = 0;
     int          stat_exact         = 0;
     int          stat_polled        = -1;
+    int          stat_pair_exact    = 0;
 
     function automatic longint sat16(input longint value);
         return value > STAT_MAX ? STAT_MAX : value;
@@ -1456,13 +1462,34 @@
         stat_finish_now = 1'b0;
 
         if (core_in_reset && cycle >= reset_fall + reset_assert) begin
-            if (west_id_ready || east_grad_ready || west_rreq_valid || west_sadd_valid
-                || east_pool_valid || east_pool_avail)
-                fail($sformatf("core outputs active in reset (id_ready %b grad_ready %b rreq %b sadd %b pool %b avail %b)",
+            if (west_id_ready || east_grad_ready || west_rreq_valid || west_sadd_valid || east_pool_valid)
+                fail($sformatf("core outputs active in reset (id_ready %b grad_ready %b rreq %b sadd %b pool %b)",
                                west_id_ready, east_grad_ready, west_rreq_valid, west_sadd_valid,
-                               east_pool_valid, east_pool_avail));
+                               east_pool_valid));
         end
 
+        // first cycle of a core reset
+        // The links are gated off from edge e0 + 1, but east_pool_last and
+        // east_pool_avail may keep their values until e0 + 2. A last flag
+        // here comes without valid and is not counted.
+        reset_first = reset_fall > reset_rise && cycle == reset_fall + reset_assert - 1;
+        if (reset_first) begin
+            if (west_id_ready || east_grad_ready || west_rreq_valid || west_sadd_valid || east_pool_valid)
+                fail($sformatf("core outputs active in the first cycle of a core reset (id_ready %b grad_ready %b rreq %b sadd %b pool %b)",
+                               west_id_ready, east_grad_ready, west_rreq_valid, west_sadd_valid,
+                               east_pool_valid));
+            reset_pool_beats   = pool_active ? pool_index : -1;
+            reset_avail_before = avail_prev;
+            reset_strobe_early = strobe_held && strobe_cycle < avail_cycle;
+            if (east_pool_last) reset_last_held++;
+        end
+
+        // pool flags low from edge e0 + 2 until the outputs may change at e1 + 2
+        if (cycle >= reset_fall + reset_assert && (reset_rise < reset_fall || cycle <= reset_rise + reset_release)
+            && (east_pool_last || east_pool_avail))
+            fail($sformatf("east_pool_last %b east_pool_avail %b in a core reset, cycle from edge e0 + %0d",
+                           east_pool_last, east_pool_avail, cycle - 1 - reset_fall));
+
         advance_head();
 
         // ------------------------------------------------ ID link
@@ -1589,7 +1616,7 @@
         end
 
         // ------------------------------------------------ availability
-        if (!core_in_reset) begin
+        if (!core_in_reset && !reset_first) begin
             if (east_pool_avail && !avail_prev) begin
                 if (!(head_forward() && batch_ids_done[head] && batch_rows_done[head] == batch_unique[head]
                       && !pool_active && avail_cycle < 0))
@@ -1609,7 +1636,7 @@
         avail_prev = east_pool_avail;
 
         // ------------------------------------------------ pooled output
-        if (!core_in_reset) begin
+        if (!core_in_reset && !reset_first) begin
             if (!pool_active && strobe_held && avail_cycle >= 0 && head_forward() && !east_pool_valid
                 && cycle >= (strobe_cycle > avail_cycle ? strobe_cycle : avail_cycle) + DRAIN_LATENCY)
                 fail($sformatf("batch %0d: no pooled beat %0d cycles after strobe (%0d) and avail (%0d)", head,
@@ -2065,14 +2092,31 @@
         id_limit = n_batches;
     endtask
 
-    task automatic core_reset_at(input int length, input int next_limit, input int rearm_wait);
+    typedef enum int {RESET_NOW, RESET_AT_LAST_BEAT, RESET_AT_AVAIL} reset_point_t;
+
+    // A request at the negedge after edge n drops rst_core_n after edge
+    // n + 1, so e0 is n + 2. With n = pool_first + 123, beat 127 (driven from
+    // edge pool_first + 126) is due in the first cycle of the reset. With n
+    // the edge that first shows east_pool_avail and a strobe already held,
+    // the first beat is due at e0 + 3, and the flag is high up to e0 + 2.
+    task automatic wait_reset_point(input reset_point_t point);
+        @(negedge clk_core);
+        case (point)
+            RESET_AT_LAST_BEAT: while (!(pool_active && cycle == pool_first + 123)) @(negedge clk_core);
+            RESET_AT_AVAIL:     while (!(avail_cycle >= 0 && cycle == avail_cycle)) @(negedge clk_core);
+            default: ;
+        endcase
+    endtask
+
+    task automatic core_reset_at(input int length, input int next_limit, input int rearm_wait,
+                                 input reset_point_t point = RESET_NOW);
         logic [31:0] stat_before;
         logic [31:0] stat_during;
         logic [31:0] stat_after;
         int          batches_at_reset;
         fabric_edge();
         ahb_read(REG_STAT_BATCH, stat_before);
-        @(negedge clk_core);
+        wait_reset_point(point);
         core_reset_request = length;
         while (!core_in_reset) @(negedge clk_core);
         batches_at_reset = expect_batches;
@@ -2115,9 +2159,13 @@
     endtask
 
     // The first reset waits long before the re-arm, to hold the senders off.
-    // The others re-arm at once, so that a short batch reaches translation
-    // inside the read hold.
+    // The others re-arm at once, so that after the resets in batches 5 and 8
+    // a short batch reaches translation inside the read hold. The resets in
+    // the drain and at east_pool_avail come before the one in batch 8, so
+    // that batches 9 to 11 still finish after the last reset in traffic.
     task automatic scenario_core_reset();
+        int reads_before;
+        int exact_before;
         strobe_mix = 1;
         run_traffic();
 
@@ -2128,14 +2176,39 @@
 
         // during the scatter-adds of batch 5
         while (!(batch_writes_seen[5] >= 100 || batch_finished[5])) core_cycles(1);
-        core_reset_at(20, 9, 0);
+        core_reset_at(20, 7, 0);
+
+        // with the last pooled beat of batch 6 due in its first cycle
+        core_reset_at(30, 8, 0, RESET_AT_LAST_BEAT);
+        if (reset_pool_beats != 127)
+            fail($sformatf("core reset after %0d pooled beats of batch 6, not 127 (scenario)", reset_pool_beats));
+
+        // as the sums of batch 7 complete, with the strobe of the last release held
+        core_reset_at(30, 9, 0, RESET_AT_AVAIL);
+        if (!reset_avail_before || !reset_strobe_early)
+            fail($sformatf("east_pool_avail %b and a strobe held from before it rose %b as the core reset of batch 7 began (scenario)",
+                           reset_avail_before, reset_strobe_early));
+        $display("east_pool_last without valid in %0d first cycles of a core reset", reset_last_held);
 
         // during the gradients of batch 8
         while (!(batch_grads[8] >= 40 || batch_finished[8])) core_cycles(1);
         core_reset_at(30, n_batches, 0);
+        reads_before = stat_reads;
+        exact_before = stat_exact;
 
-        // idle, with the synchronizer bypassed
+        // batches 9 to 11, each read once it has finished, the last after its refresh
         wait_settled();
+        while ($realtime < rec_shown[stat_rec - 1] + STAT_REFRESH_NS + 5.0) core_cycles(1);
+        stat_poll();
+        $display("after the core reset in batch 8: %0d batches finished, %0d status reads, %0d waits checked exactly",
+                 stat_epoch_count, stat_reads - reads_before, stat_exact - exact_before);
+        for (int b = 9; b < n_batches; b++)
+            if (!batch_finished[b]) fail($sformatf("batch %0d did not finish after the core reset in batch 8 (scenario)", b));
+        if (stat_epoch_count != n_batches - 9 || stat_reads - reads_before != stat_epoch_count)
+            fail($sformatf("%0d status reads for %0d batches finished after the core reset in batch 8 (scenario)",
+                           stat_reads - reads_before, stat_epoch_count));
+
+        // idle, with the synchronizer bypassed
         core_reset_bypassed(20);
     endtask
 
@@ -2417,12 +2490,132 @@
         stat_wait_read(ahb_q_rdata[5], "STAT_WAIT after a refresh");
         stat_read_pair("after batch 10");
 
-        // short batches back to back
+        // two masters on the short batches
         latency_min = 16;
         latency_max = 120;
         rreq_ready_percent = 80;
         sadd_ready_percent = 80;
-        id_limit = n_batches;
+        stat_two_masters();
+    endtask
+
+    // ---------------------------------------------------------------- two masters
+    // The interconnect serializes the transfers of two masters at the slave,
+    // so the one bench port plays master A and master B in turn.
+
+    // batch b finished and the copy refreshed since, with no read between
+    task automatic stat_wait_refreshed(input int b);
+        while (!(batch_finished[b] || batch_abandoned[b])) core_cycles(16);
+        while ($realtime < rec_shown[stat_rec - 1] + STAT_REFRESH_NS + 5.0) core_cycles(1);
+        fabric_edge();
+    endtask
+
+    task automatic master_read(input string master, input logic [11:0] addr, output logic [31:0] word);
+        realtime earliest;
+        string   what;
+        if (addr == REG_STAT_PERIOD) what = {"master ", master, ", STAT_PERIOD"};
+        else what = {"master ", master, ", STAT_WAIT"};
+        earliest = $realtime;
+        ahb_read(addr, word);
+        if (addr == REG_STAT_PERIOD) stat_period_read(word, earliest, $realtime, what);
+        else stat_wait_read(word, what);
+    endtask
+
+    // Sequence of the integration notes: the pair is read again while the
+    // batch fields differ. The pair it ends with must be the last finished
+    // batch, exact where the bench knows the wait exactly.
+    task automatic master_pair(input string master, input logic [31:0] period_first, input logic [31:0] wait_first,
+                               output int again);
+        logic [31:0] period_word;
+        logic [31:0] wait_word;
+        int          r;
+        period_word = period_first;
+        wait_word   = wait_first;
+        again       = 0;
+        while (period_word[31:16] != wait_word[31:16] && again < 3) begin
+            master_read(master, REG_STAT_PERIOD, period_word);
+            master_read(master, REG_STAT_WAIT, wait_word);
+            again++;
+        end
+        if (period_word[31:16] != wait_word[31:16]) begin
+            fail($sformatf("master %s: batch fields %0d and %0d still differ after %0d reads again", master,
+                           period_word[31:16], wait_word[31:16], again));
+            return;
+        end
+        $display("master %s: STAT_PERIOD %08h STAT_WAIT %08h after %0d reads again", master, period_word, wait_word, again);
+        r = stat_rec - 1;
+        if (period_word[31:16] != 16'(rec_tag[r]))
+            fail($sformatf("master %s: pair of batch %0d, the last finished is batch %0d", master, period_word[31:16],
+                           rec_tag[r]));
+        if (rec_hi[r] != 0 || rec_loose[r]) begin
+            $display("master %s: batch %0d wait %0d checked by bounds only", master, wait_word[31:16], wait_word[15:0]);
+            return;
+        end
+        stat_pair_exact++;
+        if (longint'(period_word[15:0]) != sat16(rec_period[r]) || longint'(wait_word[15:0]) != sat16(rec_ab[r]))
+            fail($sformatf("master %s: batch %0d period %0d wait %0d, expected %0d and %0d", master, period_word[31:16],
+                           period_word[15:0], wait_word[15:0], sat16(rec_period[r]), sat16(rec_ab[r])));
+    endtask
+
+    task automatic stat_two_masters();
+        logic [31:0] a_period;
+        logic [31:0] a_wait;
+        logic [31:0] b_period;
+        logic [31:0] b_wait;
+        int          again;
+
+        // B reads STAT_PERIOD between A's reads, after batch 12 has finished
+        stat_wait_refreshed(11);
+        master_read("A", REG_STAT_PERIOD, a_period);
+        id_limit = 13;
+        stat_wait_refreshed(12);
+        master_read("B", REG_STAT_PERIOD, b_period);
+        master_read("A", REG_STAT_WAIT, a_wait);
+        if (b_period[31:16] == a_period[31:16]) fail("master B read the batch that master A read (scenario)");
+        if (a_wait[31:16] != b_period[31:16] || a_wait[31:16] == a_period[31:16])
+            fail($sformatf("master A: STAT_WAIT names batch %0d after its STAT_PERIOD of batch %0d, expected master B's capture of batch %0d",
+                           a_wait[31:16], a_period[31:16], b_period[31:16]));
+        master_pair("A", a_period, a_wait, again);
+        if (again != 1) fail($sformatf("master A read the pair %0d times again, expected once", again));
+
+        // in turn on one copy
+        master_read("A", REG_STAT_PERIOD, a_period);
+        master_read("B", REG_STAT_PERIOD, b_period);
+        master_read("A", REG_STAT_WAIT, a_wait);
+        master_read("B", REG_STAT_WAIT, b_wait);
+        if (a_period[31:16] != b_period[31:16] || a_wait != b_wait || a_wait[31:16] != a_period[31:16])
+            fail($sformatf("in turn on one copy: STAT_PERIOD %08h and %08h, STAT_WAIT %08h and %08h", a_period, b_period,
+                           a_wait, b_wait));
+
+        // in turn, a refresh before the STAT_WAIT reads
+        master_read("A", REG_STAT_PERIOD, a_period);
+        master_read("B", REG_STAT_PERIOD, b_period);
+        id_limit = 14;
+        stat_wait_refreshed(13);
+        master_read("B", REG_STAT_WAIT, b_wait);
+        master_read("A", REG_STAT_WAIT, a_wait);
+        if (16'(rec_tag[stat_rec - 1]) == b_period[31:16]) fail("batch 13 not counted before the STAT_WAIT reads (scenario)");
+        if (a_wait != b_wait || b_wait[31:16] != b_period[31:16] || a_wait[31:16] != a_period[31:16])
+            fail($sformatf("in turn across a refresh: STAT_PERIOD %08h and %08h, STAT_WAIT %08h and %08h", a_period,
+                           b_period, a_wait, b_wait));
+
+        // in turn, batch 14 finishing between the STAT_PERIOD reads
+        master_read("A", REG_STAT_PERIOD, a_period);
+        id_limit = 15;
+        stat_wait_refreshed(14);
+        master_read("B", REG_STAT_PERIOD, b_period);
+        master_read("B", REG_STAT_WAIT, b_wait);
+        master_read("A", REG_STAT_WAIT, a_wait);
+        if (b_period[31:16] == a_period[31:16]) fail("master B read the batch that master A read (scenario)");
+        if (a_wait != b_wait || b_wait[31:16] != b_period[31:16])
+            fail($sformatf("in turn across a finish: STAT_WAIT %08h for A and %08h for B, expected B's capture of batch %0d",
+                           a_wait, b_wait, b_period[31:16]));
+        master_pair("B", b_period, b_wait, again);
+        if (again != 0) fail($sformatf("master B read the pair %0d times again, expected none", again));
+        master_pair("A", a_period, a_wait, again);
+        if (again != 1) fail($sformatf("master A read the pair %0d times again, expected once", again));
+
+        $display("two masters: %0d pairs checked exactly", stat_pair_exact);
+        if (stat_pair_exact != 3) fail($sformatf("two masters: %0d of 3 pairs known exactly (scenario)", stat_pair_exact));
     endtask
 
 

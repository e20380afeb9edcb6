diff --git a/tb/invar_emb_tb.sv b/tb/invar_emb_tb.sv
index 49cff20..2ef7bb8 100644
--- a/tb/invar_emb_tb.sv
+++ b/tb/invar_emb_tb.sv
@@ -47,6 +47,19 @@ module invar_emb_tb;
     localparam logic [11:0] REG_STAT_BATCH = 12'h008;
     localparam logic [11:0] REG_STAT_ERROR = 12'h00C;
     localparam logic [11:0] REG_DESC       = 12'h100;
+    localparam logic [11:0] REG_STAT_PERIOD = 12'h010;
+    localparam logic [11:0] REG_STAT_WAIT   = 12'h014;
+
+    // status registers
+    localparam int  STAT_MAX        = 65535;
+    localparam int  STAT_RECORDS    = 256;
+    localparam int  STAT_SNAPSHOTS  = 512;
+    localparam int  STAGING_ROWS    = 32;
+    localparam int  STAT_FREE_LAG   = 8;
+    localparam int  STAT_WINDOW     = 16;
+    localparam int  STAT_RAMP       = 64;
+    localparam int  STAT_LOOSE      = 256;
+    localparam real STAT_REFRESH_NS = 32 * 2.5;
 
     // ------------------------------------------------------------------------
     // Design under test
@@ -420,6 +433,10 @@ module invar_emb_tb;
     int      inject_duplicates  = 0;
     int      inject_idle        = 0;
     int      core_reset_request = 0;
+    int      stall_limit        = STALL_LIMIT;
+    int      round_trip_limit   = ROUND_TRIP_MAX;
+    logic    rreq_block         = 1'b0;
+    logic    strobe_block       = 1'b0;
 
     // enable and re-arm as written by the AHB master
     typedef enum int {ARM_NONE, ARM_WAIT_LOW, ARM_WAIT_HIGH, ARM_DONE} arm_state_t;
@@ -864,6 +881,7 @@ module invar_emb_tb;
         pend_unique[k] = read_index;
         pend_held[k]   = batch_script_len[b] > 0;
         batch_reads[b]++;
+        stat_unconsumed++;
         read_index++;
         if (pend_held[k] && batch_reads[b] == batch_unique[b]) begin
             script_batch = b;
@@ -917,7 +935,7 @@ module invar_emb_tb;
         longint deadline;
         for (int k = 0; k < PENDING; k++) begin
             if (!pend_valid[k] || pend_held[k] || pend_stale[k]) continue;
-            deadline = pend_start[k] + ROUND_TRIP_MAX;
+            deadline = pend_start[k] + round_trip_limit;
             due = 0;
             for (int j = 0; j < PENDING; j++) begin
                 if (pend_valid[j] && !pend_held[j] && !pend_stale[j] && pend_start[j] <= pend_start[k])
@@ -1036,6 +1054,385 @@ module invar_emb_tb;
         return head < n_batches && batch_pass[head] == 1;
     endfunction
 
+    // ---------------------------------------------------------------- status registers
+    // Wait condition (c), a forward read held back by a full staging buffer,
+    // is not visible at the ports. The bench counts (a) and (b) exactly and
+    // brackets (c). It cannot hold in a cycle in which fewer than 32 staging
+    // rows can be in use, counting reads of forward batches until 8 cycles
+    // after their sums are complete, plus a waiting request, anywhere within
+    // 16 cycles. Nor can it hold while a returned row of a later forward
+    // batch waits for the buffer's owner, 8 cycles after the row's last beat
+    // (an east-side stall). Where no cycle of an interval can meet (c),
+    // STAT_WAIT is checked exactly. The lower bound takes the cycles in which all 32 rows
+    // are out at memory while an all-unique forward batch has read some of
+    // its rows and has reads left, less a ramp of 64 cycles per spell.
+
+    // open interval
+    logic        stat_held          = 1'b0;
+    logic        stat_finish_now    = 1'b0;
+    int          stat_open          = 0;
+    longint      stat_period        = 0;
+    longint      stat_ab            = 0;
+    longint      stat_lo            = 0;
+    int          stat_ramp          = 0;
+    int          stat_row_waiting   = 0;
+    int          stat_unconsumed    = 0;
+    longint      stat_release_at    [8];
+    int          stat_release_rows  [8];
+    longint      stat_due_cycle     = -1;
+    logic        stat_due_loose     = 1'b0;
+    logic        stat_loose_next    = 1'b0;
+    int          stat_epoch_count   = 0;
+    int          stat_epoch_first   = 0;
+    int          stat_rec           = 0;
+    int          stat_hist_inuse    [32];
+    logic        stat_hist_counted  [32];
+    int          stat_hist_rec      [32];
+
+    // finished intervals
+    int          rec_tag            [STAT_RECORDS];
+    longint      rec_period         [STAT_RECORDS];
+    longint      rec_ab             [STAT_RECORDS];
+    longint      rec_lo             [STAT_RECORDS];
+    longint      rec_hi             [STAT_RECORDS];
+    logic        rec_loose          [STAT_RECORDS];
+    realtime     rec_shown          [STAT_RECORDS];
+
+    // values the fabric copy may show: a record, or zeros (-1)
+    int          snap_rec           [STAT_SNAPSHOTS];
+    logic        snap_fabric        [STAT_SNAPSHOTS];
+    realtime     snap_time          [STAT_SNAPSHOTS];
+    realtime     snap_due           [STAT_SNAPSHOTS];
+    int          snap_count         = 0;
+
+    // STAT_WAIT capture: record, zeros (-1) or unknown (-2)
+    int          capture_rec        = -1;
+    logic [15:0] capture_tag        = '0;
+    logic [15:0] capture_period     = '0;
+
+    int          stat_reads         = 0;
+    int          stat_matched       = 0;
+    int          stat_exact         = 0;
+    int          stat_polled        = -1;
+
+    function automatic longint sat16(input longint value);
+        return value > STAT_MAX ? STAT_MAX : value;
+    endfunction
+
+    function automatic void stat_snapshot(input int rec, input logic fabric, input realtime shown,
+                                          input realtime due);
+        if (snap_count >= STAT_SNAPSHOTS) begin
+            fail("status snapshot table full");
+            return;
+        end
+        snap_rec[snap_count]    = rec;
+        snap_fabric[snap_count] = fabric;
+        snap_time[snap_count]   = shown;
+        snap_due[snap_count]    = due;
+        snap_count++;
+    endfunction
+
+    function automatic void stat_new_record();
+        if (stat_rec < STAT_RECORDS - 1) stat_rec++;
+        else fail("status record table full");
+        rec_hi[stat_rec] = 0;
+        stat_period = 0;
+        stat_ab = 0;
+        stat_lo = 0;
+    endfunction
+
+    function automatic void stat_init();
+        for (int k = 0; k < 8; k++) stat_release_at[k] = -1;
+        for (int k = 0; k < 32; k++) begin
+            stat_hist_inuse[k] = 0;
+            stat_hist_counted[k] = 1'b0;
+            stat_hist_rec[k] = 0;
+        end
+        for (int r = 0; r < STAT_RECORDS; r++) rec_hi[r] = 0;
+        stat_snapshot(-1, 1'b0, 0, 0);
+    endfunction
+
+    // a batch finish at the given cycle, seen at the ports earlier
+    function automatic void stat_due(input longint at, input logic loose);
+        if (stat_due_cycle >= 0) fail("two backward batch finishes pending at once");
+        stat_due_cycle = at;
+        stat_due_loose = loose;
+    endfunction
+
+    // staging rows of a forward batch whose sums are complete
+    function automatic void stat_release(input int rows);
+        for (int k = 0; k < 8; k++) begin
+            if (stat_release_at[k] < 0) begin
+                stat_release_at[k] = cycle + STAT_FREE_LAG;
+                stat_release_rows[k] = rows;
+                return;
+            end
+        end
+        fail("status model: too many staging releases pending");
+    endfunction
+
+    function automatic void stat_core_reset();
+        stat_open = 0;
+        stat_unconsumed = 0;
+        stat_due_cycle = -1;
+        stat_loose_next = 1'b0;
+        for (int k = 0; k < 8; k++) stat_release_at[k] = -1;
+        stat_epoch_count = 0;
+        stat_new_record();
+        stat_epoch_first = stat_rec;
+        // zeros reach the copy within 32 fabric cycles of the reset's first edge
+        stat_snapshot(-1, 1'b0, $realtime - period_ns, $realtime - period_ns + STAT_REFRESH_NS);
+    endfunction
+
+    // the core-side value at the current time
+    function automatic int stat_core_value();
+        for (int k = snap_count - 1; k >= 0; k--)
+            if (!snap_fabric[k] && snap_time[k] <= $realtime) return snap_rec[k];
+        return -1;
+    endfunction
+
+    function automatic void stat_fabric_reset(input logic released);
+        if (!released) begin
+            stat_snapshot(-1, 1'b1, $realtime, $realtime + 2.5);
+            capture_rec = -1;
+            capture_tag = '0;
+            capture_period = '0;
+        end else begin
+            stat_snapshot(stat_core_value(), 1'b1, $realtime, $realtime + STAT_REFRESH_NS);
+        end
+    endfunction
+
+    // a returned row of a forward batch behind the owner of the partial-sum buffer
+    function automatic logic stat_row_behind();
+        if (head >= n_batches) return 1'b0;
+        for (int b = head + 1; b < n_batches; b++)
+            if (batch_pass[b] == 0 && !batch_abandoned[b] && batch_rows_done[b] > 0) return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // all staging rows out at memory while reads of an all-unique forward batch remain
+    function automatic logic stat_full();
+        int outstanding;
+        outstanding = 0;
+        for (int t = 0; t < 32; t++) if (tag_out[t]) outstanding++;
+        if (outstanding < STAGING_ROWS || west_rreq_valid) return 1'b0;
+        advance_read_batch();
+        if (read_batch >= n_batches || !batch_ids_done[read_batch] || read_index == 0) return 1'b0;
+        if (read_index >= batch_unique[read_batch] || batch_unique[read_batch] != batch_valid_ids[read_batch])
+            return 1'b0;
+        for (int b = head; b < read_batch; b++)
+            if (batch_pass[b] == 1 && !batch_finished[b] && !batch_abandoned[b]) return 1'b0;
+        return 1'b1;
+    endfunction
+
+    function automatic void stat_finish(input logic loose);
+        int r;
+        r = stat_rec;
+        stat_epoch_count++;
+        rec_tag[r]    = stat_epoch_count % 65536;
+        rec_period[r] = stat_period;
+        rec_ab[r]     = stat_ab;
+        rec_lo[r]     = stat_lo;
+        rec_loose[r]  = loose || stat_loose_next;
+        rec_shown[r]  = $realtime + 2 * period_ns;
+        stat_loose_next = loose;
+        stat_snapshot(r, 1'b0, rec_shown[r], rec_shown[r] + STAT_REFRESH_NS);
+        stat_new_record();
+        stat_open--;
+    endfunction
+
+    // one clk_core cycle of the counting rules
+    function automatic void stat_count();
+        logic   wait_ab;
+        logic   finish;
+        logic   loose;
+        int     slot;
+        int     peak;
+        int     past;
+        wait_ab = (west_rreq_valid && !west_rreq_ready) || (west_sadd_valid && !west_sadd_ready);
+        for (int k = 0; k < 8; k++) begin
+            if (stat_release_at[k] >= 0 && cycle >= stat_release_at[k]) begin
+                stat_unconsumed -= stat_release_rows[k];
+                stat_release_at[k] = -1;
+            end
+        end
+
+        // upper bound, two cycles late so that it sees a little ahead
+        stat_row_waiting = stat_row_behind() ? stat_row_waiting + 1 : 0;
+        slot = int'(cycle % 32);
+        stat_hist_inuse[slot]   = stat_unconsumed + (west_rreq_valid ? 1 : 0);
+        stat_hist_counted[slot] = stat_held && !wait_ab && stat_row_waiting <= STAT_FREE_LAG;
+        stat_hist_rec[slot]     = stat_rec;
+        if (cycle > STAT_WINDOW + 2) begin
+            past = int'((cycle - 2) % 32);
+            peak = 0;
+            for (int k = 0; k <= STAT_WINDOW + 2; k++)
+                if (stat_hist_inuse[int'((cycle - k) % 32)] > peak) peak = stat_hist_inuse[int'((cycle - k) % 32)];
+            if (stat_hist_counted[past] && peak >= STAGING_ROWS) rec_hi[stat_hist_rec[past]]++;
+        end
+
+        // held and wait cycles
+        if (stat_held) begin
+            stat_period++;
+            if (wait_ab) begin
+                stat_ab++;
+                stat_ramp = 0;
+            end else if (stat_full()) begin
+                stat_ramp++;
+                if (stat_ramp > STAT_RAMP) stat_lo++;
+            end else begin
+                stat_ramp = 0;
+            end
+        end else begin
+            stat_ramp = 0;
+        end
+
+        // at most one finish in a cycle
+        finish = stat_finish_now;
+        loose = 1'b0;
+        if (stat_due_cycle == cycle) begin
+            if (finish) fail("a forward and a backward batch finish in the same cycle");
+            finish = 1'b1;
+            loose = stat_due_loose;
+            stat_due_cycle = -1;
+        end
+        if (finish) stat_finish(loose);
+    endfunction
+
+    function automatic string stat_describe(input int rec);
+        string text;
+        if (rec < 0) return "zeros";
+        text = $sformatf("batch %0d period %0d wait %0d..%0d", rec_tag[rec], sat16(rec_period[rec]),
+                         sat16(rec_ab[rec] + rec_lo[rec]), sat16(rec_ab[rec] + rec_hi[rec]));
+        if (rec_loose[rec]) text = {text, " (finish not seen exactly)"};
+        return text;
+    endfunction
+
+    // a snapshot may be shown from its time until a later one is due
+    function automatic logic stat_candidate(input int k, input realtime earliest, input realtime latest);
+        if (snap_time[k] > latest) return 1'b0;
+        for (int j = k + 1; j < snap_count; j++) if (snap_due[j] <= earliest) return 1'b0;
+        return 1'b1;
+    endfunction
+
+    function automatic void stat_period_read(input logic [31:0] word, input realtime earliest, input realtime latest,
+                                             input string what);
+        int    match;
+        int    r;
+        string options;
+        longint slack;
+        match = -2;
+        options = "";
+        for (int k = 0; k < snap_count; k++) begin
+            if (!stat_candidate(k, earliest, latest)) continue;
+            options = {options, options == "" ? "" : ", ", stat_describe(snap_rec[k])};
+            if (snap_rec[k] < 0) begin
+                if (word == 32'h0) match = -1;
+            end else if (word[31:16] == 16'(rec_tag[snap_rec[k]])) begin
+                match = snap_rec[k];
+            end
+        end
+        stat_reads++;
+        capture_rec = match;
+        capture_tag = word[31:16];
+        capture_period = word[15:0];
+        if (match == -2) begin
+            fail($sformatf("%s: STAT_PERIOD %08h is none of the values the block may show now (%s)", what, word,
+                           options));
+            return;
+        end
+        stat_matched++;
+        if (match < 0) return;
+        r = match;
+        slack = rec_loose[r] ? STAT_LOOSE : 0;
+        if (rec_loose[r])
+            $display("%s: batch %0d period %0d, %0d with the nominal finish of a batch without scatter-adds", what,
+                     word[31:16], word[15:0], sat16(rec_period[r]));
+        if (longint'(word[15:0]) < sat16(rec_period[r]) - slack || longint'(word[15:0]) > sat16(rec_period[r]) + slack)
+            fail($sformatf("%s: STAT_PERIOD batch %0d period %0d, expected %0d", what, word[31:16], word[15:0],
+                           sat16(rec_period[r])));
+    endfunction
+
+    function automatic void stat_wait_read(input logic [31:0] word, input string what);
+        int     r;
+        longint low;
+        longint high;
+        longint slack;
+        if (word[31:16] != capture_tag)
+            fail($sformatf("%s: STAT_WAIT %08h names batch %0d, the STAT_PERIOD read before it batch %0d", what, word,
+                           word[31:16], capture_tag));
+        if (word[15:0] > capture_period)
+            fail($sformatf("%s: STAT_WAIT wait %0d above the period %0d", what, word[15:0], capture_period));
+        if (capture_rec == -1 && word != 32'h0)
+            fail($sformatf("%s: STAT_WAIT %08h, expected 0", what, word));
+        if (capture_rec < 0) return;
+        r = capture_rec;
+        slack = rec_loose[r] ? STAT_LOOSE : 0;
+        if (rec_hi[r] == 0 && slack == 0) begin
+            stat_exact++;
+            if (longint'(word[15:0]) != sat16(rec_ab[r]))
+                fail($sformatf("%s: STAT_WAIT batch %0d wait %0d, expected exactly %0d", what, word[31:16], word[15:0],
+                               sat16(rec_ab[r])));
+        end else begin
+            low  = sat16(rec_ab[r] + rec_lo[r]) - slack;
+            high = sat16(rec_ab[r] + rec_hi[r]) + slack;
+            if (longint'(word[15:0]) < low || longint'(word[15:0]) > high)
+                fail($sformatf("%s: STAT_WAIT batch %0d wait %0d, expected %0d to %0d", what, word[31:16], word[15:0],
+                               low, high));
+        end
+    endfunction
+
+    // STAT_PERIOD, then STAT_WAIT; the caller must be at a falling edge of clk_fabric
+    task automatic stat_read_words(input string what, output logic [31:0] period_word, output logic [31:0] wait_word);
+        realtime earliest;
+        earliest = $realtime;
+        ahb_queue(1'b0, REG_STAT_PERIOD, '0);
+        ahb_queue(1'b0, REG_STAT_WAIT, '0);
+        ahb_run();
+        period_word = ahb_q_rdata[0];
+        wait_word = ahb_q_rdata[1];
+        if (ahb_q_error[0] || ahb_q_error[1]) fail($sformatf("%s: STAT_PERIOD or STAT_WAIT read got ERROR", what));
+        stat_period_read(period_word, earliest, $realtime, what);
+        stat_wait_read(wait_word, what);
+    endtask
+
+    task automatic stat_read_pair(input string what);
+        logic [31:0] period_word;
+        logic [31:0] wait_word;
+        fabric_edge();
+        stat_read_words(what, period_word, wait_word);
+    endtask
+
+    // read each new record, every other one at once and the rest after its refresh
+    task automatic stat_poll();
+        int r;
+        if (stat_epoch_count == 0) return;
+        r = stat_rec - 1;
+        if (r == stat_polled) return;
+        if (rec_tag[r] % 2 == 1 && $realtime < rec_shown[r] + STAT_REFRESH_NS + 5.0) return;
+        stat_polled = r;
+        stat_read_pair($sformatf("batch %0d finished", rec_tag[r]));
+    endtask
+
+    task automatic stat_check_settled();
+        logic [31:0] batches;
+        logic [31:0] period_word;
+        logic [31:0] wait_word;
+        repeat (40) fabric_edge();
+        ahb_read(REG_STAT_BATCH, batches);
+        fabric_edge();
+        stat_read_words("end of run", period_word, wait_word);
+        if (period_word[31:16] != batches[15:0])
+            fail($sformatf("end of run: STAT_PERIOD names batch %0d, STAT_BATCH counts %0d", period_word[31:16],
+                           batches[15:0]));
+        if (stat_epoch_count > 0 && capture_rec != stat_rec - 1)
+            fail("end of run: STAT_PERIOD does not show the last finished batch");
+        $display("status registers: %0d batches finished since the last core reset, %0d reads, %0d matched, %0d waits checked exactly",
+                 stat_epoch_count, stat_reads, stat_matched, stat_exact);
+        if (stat_epoch_count > 0 && stat_matched == 0) fail("no STAT_PERIOD read matched a finished batch");
+    endtask
+
+
     // ---------------------------------------------------------------- one core cycle
     always @(posedge clk_core) begin
         cycle++;
@@ -1047,6 +1444,7 @@ module invar_emb_tb;
         if (!core_in_reset && reset_fall > reset_rise && cycle == reset_fall + reset_assert) begin
             core_in_reset = 1'b1;
             abandon_all();
+            stat_core_reset();
         end
         if (core_in_reset && reset_rise > reset_fall && cycle == reset_rise + reset_release) begin
             core_in_reset = 1'b0;
@@ -1054,6 +1452,8 @@ module invar_emb_tb;
         end
         if (stale_next && !core_in_reset) expect_stale++;
         stale_next = 1'b0;
+        stat_held = stat_open > 0;
+        stat_finish_now = 1'b0;
 
         if (core_in_reset && cycle >= reset_fall + reset_assert) begin
             if (west_id_ready || east_grad_ready || west_rreq_valid || west_sadd_valid
@@ -1086,6 +1486,7 @@ module invar_emb_tb;
             end else begin
                 if (id_position == 0) begin
                     batch_opened[id_batch] = 1'b1;
+                    stat_open++;
                     batch_open_cycle[id_batch] = cycle;
                     if (batch_pass[id_batch] == 0)
                         for (int s = 0; s < 32; s++)
@@ -1126,7 +1527,10 @@ module invar_emb_tb;
             if (east_grad_last != (batch_grads[head] == 127)) expect_framing++;
             batch_grads[head]++;
             grad_presenting = 1'b0;
-            if (batch_grads[head] == 128 && batch_unique[head] == 0) finish_batch(head);
+            if (batch_grads[head] == 128 && batch_unique[head] == 0) begin
+                finish_batch(head);
+                stat_due(cycle + 5, 1'b1);
+            end
         end
 
         // ------------------------------------------------ scatter-add writes
@@ -1169,6 +1573,7 @@ module invar_emb_tb;
                         fail($sformatf("batch %0d scatter-add digest %08h, model %08h", head,
                                        batch_digest_seen[head], batch_wdigest[head]));
                     finish_batch(head);
+                    stat_due(cycle + 2, 1'b0);
                 end
             end
         end
@@ -1190,6 +1595,7 @@ module invar_emb_tb;
                       && !pool_active && avail_cycle < 0))
                     fail($sformatf("east_pool_avail rose while batch %0d is not a complete forward batch", head));
                 avail_cycle = cycle;
+                stat_release(batch_reads[head]);
                 if (!later_reads(head) && pend_count == 0) begin
                     fresh_mode = 1'b1;
                     fresh_next = 0;
@@ -1251,6 +1657,7 @@ module invar_emb_tb;
                             fail($sformatf("batch %0d pooled digest %08h, model %08h", head, pool_digest,
                                            batch_pdigest[head]));
                         finish_batch(head);
+                        stat_finish_now = 1'b1;
                     end
                 end
             end else if (pool_active) begin
@@ -1260,11 +1667,14 @@ module invar_emb_tb;
             end
         end
 
+        // ------------------------------------------------ status counters
+        stat_count();
+
         advance_head();
 
         // ------------------------------------------------ watchdog
-        if (cycle - last_progress > STALL_LIMIT) begin
-            fail($sformatf("watchdog: no transfer for %0d cycles (head batch %0d, ID batch %0d)", STALL_LIMIT,
+        if (cycle - last_progress > stall_limit) begin
+            fail($sformatf("watchdog: no transfer for %0d cycles (head batch %0d, ID batch %0d)", stall_limit,
                            head, id_batch));
             $finish;
         end
@@ -1330,7 +1740,7 @@ module invar_emb_tb;
         end
 
         // read and scatter-add readiness
-        west_rreq_ready <= !force_rreq_low && (core_in_reset || percent(rreq_ready_percent));
+        west_rreq_ready <= !force_rreq_low && !rreq_block && (core_in_reset || percent(rreq_ready_percent));
         west_sadd_ready <= core_in_reset || percent(sadd_ready_percent);
 
         // tensor core: strobes
@@ -1341,7 +1751,7 @@ module invar_emb_tb;
             east_drain_strobe <= 1'b1;
             strobe_after_last = 1'b0;
         end else if (!core_in_reset && head_forward() && batch_opened[head]) begin
-            if (!strobe_held && !pool_active) begin
+            if (!strobe_held && !pool_active && !strobe_block) begin
                 if ((strobe_policy == 0 && cycle >= strobe_at)
                     || (strobe_policy == 1 && avail_cycle >= 0)
                     || (strobe_policy == 2 && avail_cycle >= 0 && cycle >= avail_cycle + (strobe_at % 40)))
@@ -1403,7 +1813,10 @@ module invar_emb_tb;
     endfunction
 
     task automatic wait_settled();
-        while (!all_settled()) core_cycles(16);
+        while (!all_settled()) begin
+            core_cycles(16);
+            stat_poll();
+        end
         core_cycles(200);
     endtask
 
@@ -1481,8 +1894,10 @@ module invar_emb_tb;
         ahb_hresetn = 1'b0;
         ctrl_enable = 1'b0;
         ctrl_change_time = $realtime;
+        stat_fabric_reset(1'b0);
         repeat (6) fabric_edge();
         ahb_hresetn = 1'b1;
+        stat_fabric_reset(1'b1);
     endtask
 
     task automatic set_enable(input logic value);
@@ -1501,6 +1916,7 @@ module invar_emb_tb;
     task automatic finish_run();
         wait_settled();
         check_counters("end of run");
+        stat_check_settled();
         set_enable(1'b0);
         wait_status_idle();
         for (int b = 0; b < n_batches; b++) begin
@@ -1508,8 +1924,8 @@ module invar_emb_tb;
         end
         $display("drains %0d, drain latency %0d..%0d, longest read round trip %0d cycles, %0d read tags checked in order",
                  drains_seen, latency_min_seen, latency_max_seen, round_trip_max, fresh_checked);
-        if (round_trip_max > ROUND_TRIP_MAX)
-            fail($sformatf("memory model round trip %0d exceeds %0d", round_trip_max, ROUND_TRIP_MAX));
+        if (round_trip_max > round_trip_limit)
+            fail($sformatf("memory model round trip %0d exceeds %0d", round_trip_max, round_trip_limit));
         if (failures == 0) $display("BENCH PASS");
         else $display("BENCH FAIL: %0d failures", failures);
         $finish;
@@ -1686,6 +2102,7 @@ module invar_emb_tb;
         ahb_read(REG_STAT_BATCH, stat_after);
         if (stat_after[15:0] != 0 && (stat_after[15:0] < stat_before[15:0] || stat_after[15:0] > 16'(batches_at_reset)))
             fail($sformatf("STAT_BATCH %08h read after a core reset is neither the old nor a new snapshot", stat_after));
+        stat_read_pair("after a core reset");
 
         // stale beats, then the re-arm; the senders hold their transfers meanwhile
         while (pend_count != 0) core_cycles(1);
@@ -1788,6 +2205,227 @@ module invar_emb_tb;
         run_traffic();
     endtask
 
+    // ---------------------------------------------------------------- memory_wait
+    task automatic stat_wait_finished(input int b);
+        while (!(batch_finished[b] || batch_abandoned[b])) begin
+            core_cycles(16);
+            stat_poll();
+        end
+    endtask
+
+    // read of the new registers in the first clk_fabric cycle that starts
+    // after the core reset ends (edge e1 + 1)
+    task automatic stat_core_reset_read(input int length, input string what);
+        logic [31:0] period_word;
+        logic [31:0] wait_word;
+        @(negedge clk_core);
+        core_reset_request = length;
+        while (!core_in_reset) @(negedge clk_core);
+        while (!(rst_core_n && reset_rise > reset_fall && cycle >= reset_rise + 1)) @(negedge clk_core);
+        fabric_edge();
+        stat_read_words(what, period_word, wait_word);
+        $display("%s: STAT_PERIOD %08h STAT_WAIT %08h", what, period_word, wait_word);
+        if (length * period_ns > STAT_REFRESH_NS + 10.0 && (period_word != 32'h0 || wait_word != 32'h0))
+            fail($sformatf("%s: STAT_PERIOD %08h STAT_WAIT %08h, expected zeros", what, period_word, wait_word));
+
+        // stale beats, then the re-arm
+        while (pend_count != 0) core_cycles(1);
+        check_counters(what);
+        fabric_edge();
+        ahb_queue(1'b1, REG_CTRL, 32'h0);
+        ahb_queue(1'b1, REG_CTRL, 32'h1);
+        ahb_run();
+    endtask
+
+    // fabric reset in the wait state of a STAT_PERIOD read
+    task automatic stat_fabric_reset_in_read();
+        fabric_edge();
+        ahb_hsel   = 1'b1;
+        ahb_htrans = 2'b10;
+        ahb_haddr  = REG_STAT_PERIOD;
+        ahb_hwrite = 1'b0;
+        ahb_hsize  = 3'b010;
+        fabric_edge();
+        if (ahb_hreadyout) fail("STAT_PERIOD read without its wait state");
+        ahb_hsel   = 1'b0;
+        ahb_htrans = 2'b00;
+        ahb_hresetn = 1'b0;
+        ctrl_enable = 1'b0;
+        ctrl_change_time = $realtime;
+        stat_fabric_reset(1'b0);
+        repeat (6) fabric_edge();
+        ahb_hresetn = 1'b1;
+        stat_fabric_reset(1'b1);
+    endtask
+
+    task automatic scenario_memory_wait();
+        logic [31:0] period_word;
+        logic [31:0] wait_word;
+        logic [31:0] data;
+        realtime     earliest;
+        int          r;
+        int          count;
+
+        stall_limit      = 100000;
+        round_trip_limit = 700;
+        set_enable(1'b1);
+        check_status(3'b111, "STATUS while enabled");
+
+        // long round trip: 48 unique rows keep all 32 staging rows out
+        latency_min = 500;
+        latency_max = 560;
+        sadd_ready_percent = 50;
+        id_limit = 2;
+        while (!batch_finished[0]) core_cycles(16);
+        repeat (40) fabric_edge();
+        stat_read_words("long round trip", period_word, wait_word);
+        r = stat_epoch_first;
+        $display("long round trip: STAT_PERIOD %08h STAT_WAIT %08h, bench wait %0d + %0d..%0d", period_word, wait_word,
+                 rec_ab[r], rec_lo[r], rec_hi[r]);
+        if (rec_ab[r] != 0 || rec_lo[r] == 0) fail("long round trip: the staging rows were not all out with the ports free");
+        if (period_word[31:16] != 16'd1 || wait_word[15:0] == 16'd0)
+            fail($sformatf("long round trip: STAT_WAIT %08h, expected batch 1 with a wait above 0", wait_word));
+
+        // wait saturates: read requests refused for over 65,536 cycles
+        stat_wait_finished(1);
+        latency_min = 16;
+        latency_max = 100;
+        id_limit = 3;
+        while (!batch_ids_done[2]) core_cycles(1);
+        rreq_block = 1'b1;
+        while (!west_rreq_valid) core_cycles(1);
+        core_cycles(66000);
+        rreq_block = 1'b0;
+        while (!batch_finished[2]) core_cycles(16);
+        repeat (40) fabric_edge();
+        stat_read_words("saturated wait", period_word, wait_word);
+        $display("saturated wait: STAT_PERIOD %08h STAT_WAIT %08h, bench %s", period_word, wait_word,
+                 stat_describe(capture_rec));
+        if (period_word[15:0] != 16'hFFFF || wait_word[15:0] != 16'hFFFF)
+            fail($sformatf("saturated wait: STAT_PERIOD %08h STAT_WAIT %08h, expected both fields at 65535", period_word,
+                           wait_word));
+
+        // period saturates alone: drain strobe withheld, while the 64 rows of
+        // batch 5 fill the staging buffer behind it (an east-side stall)
+        rreq_ready_percent = 70;
+        strobe_block = 1'b1;
+        id_limit = 6;
+        while (!(head == 4 && avail_cycle >= 0)) core_cycles(16);
+        core_cycles(66000);
+        strobe_block = 1'b0;
+        while (!batch_finished[4]) core_cycles(16);
+        repeat (40) fabric_edge();
+        stat_read_words("saturated period", period_word, wait_word);
+        $display("saturated period: STAT_PERIOD %08h STAT_WAIT %08h, bench %s", period_word, wait_word,
+                 stat_describe(capture_rec));
+        if (period_word[15:0] != 16'hFFFF || wait_word[15:0] == 16'hFFFF)
+            fail($sformatf("saturated period: STAT_PERIOD %08h STAT_WAIT %08h, expected the period alone at 65535",
+                           period_word, wait_word));
+        if (batch_rows_done[5] < STAGING_ROWS) fail("batch 5 did not fill the staging buffer (scenario)");
+
+        // core reset in the reads of batch 5, long enough that zeros must show
+        rreq_ready_percent = 100;
+        latency_min = 300;
+        latency_max = 400;
+        wait_batch_reads(5, 40);
+        stat_core_reset_read(300, "first cycle after a long core reset");
+
+        // short core reset in the gradients of batch 7: old copy or zeros
+        latency_min = 16;
+        latency_max = 100;
+        sadd_ready_percent = 60;
+        id_limit = 8;
+        stat_wait_finished(6);
+        while (!(batch_grads[7] >= 40 || batch_finished[7])) core_cycles(1);
+        stat_core_reset_read(20, "first cycle after a short core reset");
+
+        // batch 8 again with a long round trip, so the copies and the capture hold a batch
+        latency_min = 400;
+        latency_max = 480;
+        id_limit = 9;
+        stat_wait_finished(8);
+        repeat (40) fabric_edge();
+        stat_read_words("before the fabric resets", period_word, wait_word);
+        if (period_word == 32'h0 || wait_word[31:16] == 16'h0) fail("no batch shown before the fabric resets (scenario)");
+        ahb_queue(1'b0, 12'h018, '0);
+        ahb_queue(1'b0, 12'h01C, '0);
+        ahb_run();
+        if (ahb_q_rdata[0] != 32'h0 || ahb_q_rdata[1] != 32'h0)
+            fail($sformatf("unmapped offsets 018 and 01C read %08h and %08h, expected 0", ahb_q_rdata[0], ahb_q_rdata[1]));
+
+        // fabric reset in the gradients of batch 9 and in a STAT_PERIOD read
+        latency_min = 16;
+        latency_max = 100;
+        sadd_ready_percent = 40;
+        id_limit = 10;
+        while (!(batch_grads[9] >= 40 || batch_finished[9])) core_cycles(1);
+        stat_fabric_reset_in_read();
+        earliest = $realtime;
+        ahb_queue(1'b0, REG_STAT_WAIT, '0);
+        ahb_queue(1'b0, REG_STAT_PERIOD, '0);
+        ahb_queue(1'b0, REG_STAT_WAIT, '0);
+        ahb_run();
+        if (ahb_q_error[0] || ahb_q_rdata[0] != 32'h0)
+            fail($sformatf("STAT_WAIT %08h in the first cycle after a fabric reset, expected 0", ahb_q_rdata[0]));
+        stat_wait_read(ahb_q_rdata[0], "STAT_WAIT after a fabric reset");
+        stat_period_read(ahb_q_rdata[1], earliest, $realtime, "STAT_PERIOD after a fabric reset");
+        stat_wait_read(ahb_q_rdata[2], "STAT_WAIT after a fabric reset");
+        repeat (40) fabric_edge();
+        stat_read_pair("core values after a fabric reset");
+        set_enable(1'b1);
+
+        // fabric reset in the scatter-adds of batch 9
+        while (!(batch_writes_seen[9] >= 40 || batch_finished[9])) core_cycles(1);
+        if (batch_finished[9]) fail("batch 9 finished before its second fabric reset (scenario)");
+        fabric_reset();
+        ahb_queue(1'b0, REG_STAT_PERIOD, '0);
+        ahb_queue(1'b0, REG_STAT_WAIT, '0);
+        ahb_run();
+        if (ahb_q_error[0] || ahb_q_error[1] || ahb_q_rdata[0] != 32'h0 || ahb_q_rdata[1] != 32'h0)
+            fail($sformatf("STAT_PERIOD %08h STAT_WAIT %08h in the first cycle after a fabric reset, expected 0",
+                           ahb_q_rdata[0], ahb_q_rdata[1]));
+        stat_period_read(ahb_q_rdata[0], $realtime, $realtime, "STAT_PERIOD after a fabric reset");
+        stat_wait_read(ahb_q_rdata[1], "STAT_WAIT after a fabric reset");
+        set_enable(1'b1);
+
+        // back-pressure and a long round trip on both passes; the capture
+        // outlives a refresh, a refused narrow read and writes
+        latency_min = 200;
+        latency_max = 400;
+        rreq_ready_percent = 60;
+        sadd_ready_percent = 50;
+        id_limit = 12;
+        stat_wait_finished(9);
+        fabric_edge();
+        stat_read_words("before batch 10 finishes", period_word, wait_word);
+        count = stat_epoch_count;
+        while (!batch_finished[10]) core_cycles(16);
+        repeat (40) fabric_edge();
+        ahb_queue(1'b0, REG_STAT_PERIOD, '0, 3'b001);
+        ahb_queue(1'b1, REG_STAT_PERIOD, 32'hFFFF_FFFF);
+        ahb_queue(1'b1, REG_STAT_WAIT, 32'hFFFF_FFFF);
+        ahb_queue(1'b0, REG_STAT_BATCH, '0);
+        ahb_queue(1'b0, 12'h018, '0);
+        ahb_queue(1'b0, REG_STAT_WAIT, '0);
+        ahb_run();
+        if (!ahb_q_error[0]) fail("halfword read of STAT_PERIOD without ERROR");
+        if (ahb_q_error[1] || ahb_q_error[2]) fail("write to STAT_PERIOD or STAT_WAIT got ERROR");
+        if (stat_epoch_count == count) fail("no batch finished between the two reads (scenario)");
+        if (ahb_q_rdata[5] != wait_word)
+            fail($sformatf("STAT_WAIT %08h after a refresh, a narrow read, writes and other reads, expected the capture %08h",
+                           ahb_q_rdata[5], wait_word));
+        stat_wait_read(ahb_q_rdata[5], "STAT_WAIT after a refresh");
+        stat_read_pair("after batch 10");
+
+        // short batches back to back
+        latency_min = 16;
+        latency_max = 120;
+        rreq_ready_percent = 80;
+        sadd_ready_percent = 80;
+        id_limit = n_batches;
+    endtask
+
+
     // ------------------------------------------------------------------------
     // Main sequence
     // ------------------------------------------------------------------------
@@ -1813,6 +2451,7 @@ module invar_emb_tb;
             batch_done_cycle[b] = 0;
         end
         for (int k = 0; k < PENDING; k++) pend_valid[k] = 1'b0;
+        stat_init();
         for (int t = 0; t < 32; t++) begin
             tag_out[t] = 1'b0;
             tag_beats[t] = '0;
@@ -1841,6 +2480,7 @@ module invar_emb_tb;
             end
             "descriptor_lock": scenario_descriptor_lock();
             "core_reset":      scenario_core_reset();
+            "memory_wait":     scenario_memory_wait();
             "backpressure":    scenario_backpressure();
             "invalid_ids":     scenario_invalid_ids();
             "unique", "repeats", "hot_id", "bwd_then_fwd", "beat_order", "batch_order":

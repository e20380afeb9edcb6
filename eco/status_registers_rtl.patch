diff -ruN a/rtl/emb_ahb_slave.sv b/rtl/emb_ahb_slave.sv
--- a/rtl/emb_ahb_slave.sv
+++ b/rtl/emb_ahb_slave.sv
@@ -37,6 +37,8 @@
     localparam logic [5:0] WORD_STATUS     = 6'h01;
     localparam logic [5:0] WORD_STAT_BATCH = 6'h02;
     localparam logic [5:0] WORD_STAT_ERROR = 6'h03;
+    localparam logic [5:0] WORD_STAT_PERIOD = 6'h04;
+    localparam logic [5:0] WORD_STAT_WAIT  = 6'h05;
     localparam logic [1:0] FIELD_ROW_BASE  = 2'd0;
     localparam logic [1:0] FIELD_GRAD_BASE = 2'd1;
     localparam logic [1:0] FIELD_ROWS      = 2'd2;
@@ -57,6 +59,7 @@
     logic                       write_ok;
     logic                       read_ok;
     logic [31:0]                read_value;
+    logic [31:0]                wait_capture;
 
     logic                       active_sync;
     logic                       arm_pending;
@@ -247,11 +250,23 @@
                 WORD_STATUS:     read_value = {29'd0, lock, active_sync, enable};
                 WORD_STAT_BATCH: read_value = status[31:0];
                 WORD_STAT_ERROR: read_value = status[63:32];
+                WORD_STAT_PERIOD: read_value = {status[111:96], status[79:64]};
+                WORD_STAT_WAIT:  read_value = wait_capture;
                 default:         read_value = 32'd0;
             endcase
         end
     end
 
+    // A read of STAT_PERIOD takes STAT_WAIT from the same status copy, so
+    // that the pair describes one batch whatever refresh falls between them.
+    always_ff @(posedge clk) begin
+        if (!resetn) begin
+            wait_capture <= 32'd0;
+        end else if (read_ok && request_addr[11:2] == {PAGE_CONTROL, WORD_STAT_PERIOD}) begin
+            wait_capture <= {status[111:96], status[95:80]};
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (!resetn) begin
             ahb_hrdata <= 32'd0;
diff -ruN a/rtl/emb_back.sv b/rtl/emb_back.sv
--- a/rtl/emb_back.sv
+++ b/rtl/emb_back.sv
@@ -31,6 +31,7 @@
     output logic         strobe_ignored,
     output logic         grad_framing_error,
     output logic         back_busy,
+    output logic [2:0]   memory_stall,
 
     // west links
     output logic         west_rreq_valid,
@@ -131,6 +132,7 @@
     logic         alloc_single;
     logic         rreq_space;
     logic         rreq_push;
+    logic         rreq_ready_to_issue;
     logic [32:0]  rreq_addr;
     logic [4:0]   rreq_tag;
     logic         stream_valid;
@@ -168,6 +170,7 @@
         .alloc_single        (alloc_single),
         .rreq_space          (rreq_space),
         .rreq_push           (rreq_push),
+        .rreq_ready_to_issue (rreq_ready_to_issue),
         .rreq_addr           (rreq_addr),
         .rreq_tag            (rreq_tag),
         .stream_valid        (stream_valid),
@@ -436,4 +439,22 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Memory stalls for STAT_WAIT
+    // ------------------------------------------------------------------------
+
+    // Each stall is registered beside its source, so the west ready inputs
+    // see one flop and no route across the back end. A staging stall counts
+    // only while no completed row waits for the adder array, to leave out
+    // stalls that a held drain strobe causes.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            memory_stall <= 3'b000;
+        end else begin
+            memory_stall[0] <= west_rreq_valid && !west_rreq_ready;
+            memory_stall[1] <= west_sadd_valid && !west_sadd_ready;
+            memory_stall[2] <= rreq_ready_to_issue && !alloc_valid && !row_ready;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/emb_control.sv b/rtl/emb_control.sv
--- a/rtl/emb_control.sv
+++ b/rtl/emb_control.sv
@@ -33,7 +33,8 @@
     input  logic                    stale_beat,
     input  logic                    strobe_ignored,
     input  logic                    grad_framing_error,
-    input  logic                    back_busy
+    input  logic                    back_busy,
+    input  logic [2:0]              memory_stall
 );
 
     localparam int                           QUEUE_COUNT_WIDTH = PASS_POINTER_WIDTH + 1;
@@ -73,6 +74,21 @@
     logic [7:0]                    strobes_ignored;
     logic [7:0]                    framing_errors;
 
+    localparam logic [STAT_COUNT_WIDTH-1:0] COUNT_FULL = '1;
+
+    logic                          held_delay;
+    logic                          finish_delay;
+    logic                          held_late;
+    logic                          finish_late;
+    logic                          wait_late;
+    logic [STAT_COUNT_WIDTH-1:0]   period_count;
+    logic [STAT_COUNT_WIDTH-1:0]   wait_count;
+    logic [STAT_COUNT_WIDTH-1:0]   period_step;
+    logic [STAT_COUNT_WIDTH-1:0]   wait_step;
+    logic [STAT_COUNT_WIDTH-1:0]   last_period;
+    logic [STAT_COUNT_WIDTH-1:0]   last_wait;
+    logic [15:0]                   last_batch;
+
     // ------------------------------------------------------------------------
     // Enable and re-arm
     // ------------------------------------------------------------------------
@@ -234,6 +250,61 @@
         end
     end
 
-    assign status_counters = {framing_errors, strobes_ignored, stale_beats, ids_dropped, batches_finished};
+    // ------------------------------------------------------------------------
+    // Batch period and memory wait
+    // ------------------------------------------------------------------------
+
+    // The stalls come registered from the back end, so held and finish are
+    // delayed to match and the counters run two cycles behind the events.
+    // By then batches_finished already counts the batch that ends, and it
+    // becomes the tag of the published pair.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            held_delay   <= 1'b0;
+            finish_delay <= 1'b0;
+            held_late    <= 1'b0;
+            finish_late  <= 1'b0;
+            wait_late    <= 1'b0;
+        end else begin
+            held_delay   <= batch_open || (queue_count != '0);
+            finish_delay <= queue_pop;
+            held_late    <= held_delay;
+            finish_late  <= finish_delay;
+            wait_late    <= held_delay && (memory_stall != 3'b000);
+        end
+    end
+
+    always_comb begin
+        period_step = period_count;
+        wait_step   = wait_count;
+        if (held_late && period_count != COUNT_FULL) begin
+            period_step = period_count + 1'b1;
+        end
+        if (wait_late && wait_count != COUNT_FULL) begin
+            wait_step = wait_count + 1'b1;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            period_count <= '0;
+            wait_count   <= '0;
+            last_period  <= '0;
+            last_wait    <= '0;
+            last_batch   <= '0;
+        end else if (finish_late) begin
+            period_count <= '0;
+            wait_count   <= '0;
+            last_period  <= period_step;
+            last_wait    <= wait_step;
+            last_batch   <= batches_finished;
+        end else begin
+            period_count <= period_step;
+            wait_count   <= wait_step;
+        end
+    end
+
+    assign status_counters = {last_batch, last_wait, last_period,
+                              framing_errors, strobes_ignored, stale_beats, ids_dropped, batches_finished};
 
 endmodule
diff -ruN a/rtl/emb_pkg.sv b/rtl/emb_pkg.sv
--- a/rtl/emb_pkg.sv
+++ b/rtl/emb_pkg.sv
@@ -34,6 +34,7 @@
     localparam int PASS_POINTER_WIDTH  = 2;
     localparam int RREQ_HOLD_CYCLES    = 1024;
     localparam int RREQ_HOLD_WIDTH     = 10;
-    localparam int STATUS_WIDTH        = 64;
+    localparam int STATUS_WIDTH        = 112;
+    localparam int STAT_COUNT_WIDTH    = 16;
 
 endpackage
diff -ruN a/rtl/emb_translation.sv b/rtl/emb_translation.sv
--- a/rtl/emb_translation.sv
+++ b/rtl/emb_translation.sv
@@ -33,6 +33,7 @@
     // row read requests
     input  logic         rreq_space,
     output logic         rreq_push,
+    output logic         rreq_ready_to_issue,
     output logic [32:0]  rreq_addr,
     output logic [4:0]   rreq_tag,
 
@@ -175,6 +176,9 @@
         end
     end
 
+    // A forward read that only a free staging row holds back
+    assign rreq_ready_to_issue = head_valid && !pass && head_first && rreq_space && !rreq_hold;
+
     assign alloc_slot   = head_index[8:0];
     assign alloc_sample = walk_sample[walk_read];
     assign alloc_single = head_last;
diff -ruN a/rtl/invar_emb.sv b/rtl/invar_emb.sv
--- a/rtl/invar_emb.sv
+++ b/rtl/invar_emb.sv
@@ -112,6 +112,7 @@
     logic                                strobe_ignored;
     logic                                grad_framing_error;
     logic                                back_busy;
+    logic [2:0]                          memory_stall;
 
     // ------------------------------------------------------------------------
     // Scan
@@ -196,7 +197,8 @@
         .stale_beat          (stale_beat),
         .strobe_ignored      (strobe_ignored),
         .grad_framing_error  (grad_framing_error),
-        .back_busy           (back_busy)
+        .back_busy           (back_busy),
+        .memory_stall        (memory_stall)
     );
 
     // ------------------------------------------------------------------------
@@ -277,6 +279,7 @@
         .strobe_ignored      (strobe_ignored),
         .grad_framing_error  (grad_framing_error),
         .back_busy           (back_busy),
+        .memory_stall        (memory_stall),
         .map_rd_en           (map_rd_en),
         .map_rd_addr         (map_rd_addr),
         .map_rd_data         (map_rd_data)

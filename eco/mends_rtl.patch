diff -ruN a/rtl/emb_ahb_slave.sv b/rtl/emb_ahb_slave.sv
--- a/rtl/emb_ahb_slave.sv
+++ b/rtl/emb_ahb_slave.sv
@@ -21,6 +21,7 @@
     output logic [31:0]                       ahb_hrdata,
 
     input  logic                              core_active,
+    input  logic                              enable_ack,
     input  logic [STATUS_WIDTH-1:0]           status,
     output logic                              enable,
 
@@ -59,6 +60,9 @@
     logic [31:0]                read_value;
 
     logic                       active_sync;
+    logic                       ack_sync;
+    logic                       ctrl_write;
+    logic                       arm_set;
     logic                       arm_pending;
     logic [TRAIL_CYCLES-1:0]    enable_trail;
     logic                       enable_trailing;
@@ -133,15 +137,32 @@
         .sync_out (active_sync)
     );
 
+    emb_sync #(
+        .WIDTH (1)
+    ) u_ack_sync (
+        .clk      (clk),
+        .async_in (enable_ack),
+        .sync_out (ack_sync)
+    );
+
+    assign ctrl_write = write_ok & (request_addr[11:2] == {PAGE_CONTROL, WORD_CTRL});
+    assign arm_set    = ctrl_write & ahb_hwdata[0] & !enable;
+
+    always_ff @(posedge clk) begin
+        if (!resetn) begin
+            enable <= 1'b0;
+        end else if (ctrl_write) begin
+            enable <= ahb_hwdata[0];
+        end
+    end
+
+    // The returned enable can be high for a single cycle, so its clear
+    // must not wait behind a CTRL write. A new setting write wins.
     always_ff @(posedge clk) begin
         if (!resetn) begin
-            enable      <= 1'b0;
-            arm_pending <= 1'b0;
-        end else if (write_ok && request_addr[11:2] == {PAGE_CONTROL, WORD_CTRL}) begin
-            enable      <= ahb_hwdata[0];
-            arm_pending <= arm_pending | (ahb_hwdata[0] & !enable);
-        end else if (active_sync) begin
             arm_pending <= 1'b0;
+        end else begin
+            arm_pending <= arm_set | (arm_pending & !ack_sync);
         end
     end
 
diff -ruN a/rtl/emb_control.sv b/rtl/emb_control.sv
--- a/rtl/emb_control.sv
+++ b/rtl/emb_control.sv
@@ -10,6 +10,7 @@
 
     input  logic                    fabric_enable,
     output logic                    core_active,
+    output logic                    enable_ack,
     output logic [STATUS_WIDTH-1:0] status_counters,
 
     output logic                    id_accept_en,
@@ -85,6 +86,13 @@
         .sync_out (enable_sync)
     );
 
+    // The fabric keeps the lock up for an enable set by software until
+    // the core returns it. The return has no reset, so an enable that a
+    // core reset hides from the links still comes back.
+    always_ff @(posedge clk) begin
+        enable_ack <= enable_sync;
+    end
+
     // After a core reset the links stay closed until the enable has been
     // seen low and then high, so senders restart at a batch boundary.
     assign armed_next = armed | (enable_seen_low & enable_sync);
diff -ruN a/rtl/emb_fp32_add.sv b/rtl/emb_fp32_add.sv
--- a/rtl/emb_fp32_add.sv
+++ b/rtl/emb_fp32_add.sv
@@ -4,6 +4,7 @@
 
 module emb_fp32_add (
     input  logic        clk,
+    input  logic        keep_nan,
     input  logic [31:0] operand_a,
     input  logic [31:0] operand_b,
     output logic [31:0] sum
@@ -50,6 +51,7 @@
     logic        s0_nan;
     logic        s0_inf;
     logic        s0_inf_sign;
+    logic        s0_nan_kept;
 
     // A shift of 27 already moves every bit into the sticky bit
     always_ff @(posedge clk) begin
@@ -63,9 +65,10 @@
         s0_exp_equal     <= (operand_a[30:23] == operand_b[30:23]);
         s0_shift_ab      <= (exp_diff_ab > 9'd26) ? 5'd27 : exp_diff_ab[4:0];
         s0_shift_ba      <= (exp_diff_ba > 9'd26) ? 5'd27 : exp_diff_ba[4:0];
-        s0_nan           <= nan_a || nan_b || (inf_a && inf_b && (operand_a[31] != operand_b[31]));
+        s0_nan           <= (nan_a && !keep_nan) || nan_b || (inf_a && inf_b && (operand_a[31] != operand_b[31]));
         s0_inf           <= inf_a || inf_b;
         s0_inf_sign      <= inf_a ? operand_a[31] : operand_b[31];
+        s0_nan_kept      <= nan_a && keep_nan;
     end
 
     // ------------------------------------------------------------------------
@@ -128,6 +131,7 @@
     logic        s1_nan;
     logic        s1_inf;
     logic        s1_inf_sign;
+    logic        s1_nan_kept;
 
     // The smaller addend is inverted here for a subtraction, and the
     // carry-in that completes its negation is added in stage 2.
@@ -141,6 +145,7 @@
         s1_nan          <= s0_nan;
         s1_inf          <= s0_inf;
         s1_inf_sign     <= s0_inf_sign;
+        s1_nan_kept     <= s0_nan_kept;
     end
 
     // ------------------------------------------------------------------------
@@ -217,6 +222,7 @@
     logic        s2_nan;
     logic        s2_inf;
     logic        s2_inf_sign;
+    logic        s2_nan_kept;
 
     // An exact zero sum is +0.0 unless both operands were zeros of one sign
     always_ff @(posedge clk) begin
@@ -230,6 +236,7 @@
         s2_nan           <= s1_nan;
         s2_inf           <= s1_inf;
         s2_inf_sign      <= s1_inf_sign;
+        s2_nan_kept      <= s1_nan_kept;
     end
 
     // ------------------------------------------------------------------------
@@ -322,7 +329,10 @@
         endcase
     end
 
-    assign overflow = !underflow && (round_carry ? overflow_carry : overflow_plain);
+    // With keep_nan operand b is a zero, so a NaN in operand a comes
+    // through the datapath as its own bits, with exponent 255 and no
+    // rounding. The overflow check would take it for infinity.
+    assign overflow = !underflow && !s2_nan_kept && (round_carry ? overflow_carry : overflow_plain);
 
     // Special results first
     always_comb begin
diff -ruN a/rtl/emb_psum_slice.sv b/rtl/emb_psum_slice.sv
--- a/rtl/emb_psum_slice.sv
+++ b/rtl/emb_psum_slice.sv
@@ -36,8 +36,9 @@
     localparam logic [1:0] A_WRITTEN = 2'd2;
     localparam logic [1:0] A_ZERO    = 2'd3;
 
-    localparam logic [1:0] B_STAGING = 2'd0;
-    localparam logic [1:0] B_WRITE   = 2'd1;
+    localparam logic [1:0] B_STAGING    = 2'd0;
+    localparam logic [1:0] B_WRITE      = 2'd1;
+    localparam logic [1:0] B_MINUS_ZERO = 2'd2;
 
     // ------------------------------------------------------------------------
     // Partial-sum macro
@@ -70,6 +71,7 @@
     logic [63:0] operand_a;
     logic [63:0] operand_b;
     logic [63:0] staging_wide;
+    logic        first_gradient;
 
     // Every slice keeps its own select registers, which synthesis would
     // otherwise merge into one pair driving all eight slices' muxes.
@@ -92,7 +94,8 @@
             A_ZERO:    operand_a = 64'd0;
         endcase
 
-        // Minus zero starts a combine sum, since -0 + x is x for every x
+        // Minus zero starts a combine sum, since -0 + x is x for every
+        // x but a NaN. The adders keep a first gradient's NaN as it is.
         case (select_b_q)
             B_STAGING: operand_b = staging_wide;
             B_WRITE:   operand_b = sum_pair;
@@ -100,12 +103,15 @@
         endcase
     end
 
+    assign first_gradient = (select_b_q == B_MINUS_ZERO);
+
     // ------------------------------------------------------------------------
     // Adders, one per lane
     // ------------------------------------------------------------------------
 
     emb_fp32_add u_add_low (
         .clk       (clk),
+        .keep_nan  (first_gradient),
         .operand_a (operand_a[31:0]),
         .operand_b (operand_b[31:0]),
         .sum       (sum_pair[31:0])
@@ -113,6 +119,7 @@
 
     emb_fp32_add u_add_high (
         .clk       (clk),
+        .keep_nan  (first_gradient),
         .operand_a (operand_a[63:32]),
         .operand_b (operand_b[63:32]),
         .sum       (sum_pair[63:32])
diff -ruN a/rtl/invar_emb.sv b/rtl/invar_emb.sv
--- a/rtl/invar_emb.sv
+++ b/rtl/invar_emb.sv
@@ -75,6 +75,7 @@
 
     logic                                fabric_enable;
     logic                                core_active;
+    logic                                core_enable_ack;
     logic [STATUS_WIDTH-1:0]             core_status;
     logic [STATUS_WIDTH-1:0]             fabric_status;
 
@@ -150,6 +151,7 @@
         .ahb_hresp      (ahb_hresp),
         .ahb_hrdata     (ahb_hrdata),
         .core_active    (core_active),
+        .enable_ack     (core_enable_ack),
         .status         (fabric_status),
         .enable         (fabric_enable),
         .desc_valid     (desc_valid),
@@ -175,6 +177,7 @@
         .rst                 (rst),
         .fabric_enable       (fabric_enable),
         .core_active         (core_active),
+        .enable_ack          (core_enable_ack),
         .status_counters     (core_status),
         .id_accept_en        (id_accept_en),
         .id_last_slot        (id_last_slot),

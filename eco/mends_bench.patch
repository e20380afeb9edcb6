diff --git a/model/emb_case.py b/model/emb_case.py
index bdcb182..a769dd4 100644
--- a/model/emb_case.py
+++ b/model/emb_case.py
@@ -202,6 +202,12 @@ def attach(case, batches):
                            for _ in range(model.POOL_BEATS)]
             for beat, value in spec.get("grad_values", {}).items():
                 batch.grads[number(beat)] = [number(value)] * model.LANES
+
+            # lane j of beat k takes entry (k + j) mod n
+            if "grad_lanes" in spec:
+                values = [number(v) for v in spec["grad_lanes"]]
+                batch.grads = [[values[(k + j) % len(values)] for j in range(model.LANES)]
+                               for k in range(model.POOL_BEATS)]
             continue
         order = spec.get("order")
         if order is None:
diff --git a/tb/invar_emb_tb.sv b/tb/invar_emb_tb.sv
index 49cff20..6731ba1 100644
--- a/tb/invar_emb_tb.sv
+++ b/tb/invar_emb_tb.sv
@@ -30,6 +30,12 @@ module invar_emb_tb;
     localparam int BYPASS_ASSERT  = 1;
     localparam int ROUND_TRIP_MAX = 128;
     localparam int ENABLE_SLACK   = 8;
+    // lock gone 6 cycles after the clear's address phase (pending enable and four-cycle hold), 2 spare
+    localparam int LOCK_FALL_MAX  = 8;
+    // one pulse each 32 fabric cycles moves the clk_core phase by 8 ps at 1.111 ns
+    localparam int SWEEP_SLOT     = 32;
+    localparam int SWEEP_PULSES   = 160;
+    localparam int PHASE_BINS     = 40;
     localparam int HELD_MAX       = 4;
     localparam int READY_LAG      = 0;
     localparam int STALL_LIMIT    = 40000;
@@ -453,9 +459,12 @@ module invar_emb_tb;
     logic [2:0]  ahb_q_size  [AHB_MAX];
     logic [31:0] ahb_q_rdata [AHB_MAX];
     logic        ahb_q_error [AHB_MAX];
+    longint      ahb_q_cycle [AHB_MAX];
+    real         ahb_q_phase [AHB_MAX];
     int          ahb_q_count = 0;
     logic        ahb_prev_ready = 1'b1;
     logic        ahb_prev_resp  = 1'b0;
+    longint      fabric_cycle   = 0;
 
     function automatic void ahb_queue(input logic write, input logic [11:0] addr,
                                       input logic [31:0] data, input logic [2:0] size = 3'b010);
@@ -499,6 +508,7 @@ module invar_emb_tb;
             ready = ahb_hreadyout;
             if (data_index >= 0) begin
                 phase_cycles++;
+                if (phase_cycles == 1) ahb_q_phase[data_index] = fabric_phase;
                 if (phase_cycles == 1 && (ready || ahb_hresp))
                     fail($sformatf("AHB transfer at %03h without its wait state", ahb_q_addr[data_index]));
                 if (phase_cycles == 2 && !ready && !ahb_hresp)
@@ -516,6 +526,7 @@ module invar_emb_tb;
                 data_index = -1;
             end
             if (ready && address_index < ahb_q_count) begin
+                ahb_q_cycle[address_index] = fabric_cycle;
                 data_index = address_index;
                 address_index++;
                 phase_cycles = 0;
@@ -575,10 +586,19 @@ module invar_emb_tb;
         return value & 32'h87FF_FFFF;
     endfunction
 
+    // time of each clk_fabric rise after the last clk_core rise
+    realtime core_rise_time = 0;
+    real     fabric_phase   = 0;
+
+    always @(posedge clk_core) core_rise_time = $realtime;
+
     // AHB-Lite keeps HREADYOUT high through reset, once the reset has had an edge to act
     int fabric_reset_edges = 0;
 
     always @(posedge clk_fabric) begin
+        fabric_cycle++;
+        fabric_phase = $realtime - core_rise_time;
+        if (fabric_phase >= period_ns) fabric_phase -= period_ns;
         if (ahb_hresetn) begin
             fabric_reset_edges = 0;
         end else begin
@@ -744,6 +764,21 @@ module invar_emb_tb;
         return data;
     endfunction
 
+    function automatic string gradient_note(input int b, input int index, input int lane);
+        int    u_global;
+        int    ids;
+        int    sample;
+        string count;
+        u_global = batch_uniq_start[b] + index / 4;
+        ids = 0;
+        for (int p = 0; p < unique_pairs[u_global]; p++) ids += pair_count[unique_pair_at[u_global] + p];
+        if (ids == 1) count = "1 ID";
+        else count = $sformatf("%0d IDs", ids);
+        sample = pair_sample[unique_pair_at[u_global]];
+        return $sformatf("row with %s, first gradient %04h", count,
+                         grad_beat[batch_grad_start[b] + 4*sample + index % 4][16*lane +: 16]);
+    endfunction
+
     // ---------------------------------------------------------------- reset handling
     function automatic void abandon_all();
         for (int b = 0; b < n_batches; b++) begin
@@ -1153,8 +1188,9 @@ module invar_emb_tb;
                                    34'(west_sadd_addr), address));
                 for (int lane = 0; lane < 16; lane++) begin
                     if (west_sadd_data[32*lane +: 32] != expected[32*lane +: 32]) begin
-                        fail($sformatf("batch %0d write %0d lane %0d: %08h, expected %08h", head, index, lane,
-                                       west_sadd_data[32*lane +: 32], expected[32*lane +: 32]));
+                        fail($sformatf("batch %0d write %0d lane %0d: %08h, expected %08h (%s)", head, index, lane,
+                                       west_sadd_data[32*lane +: 32], expected[32*lane +: 32],
+                                       gradient_note(head, index, lane)));
                         break;
                     end
                 end
@@ -1539,6 +1575,336 @@ module invar_emb_tb;
         $display("FIGURE drain_latency_min %0d", latency_min_seen);
     endtask
 
+    // ---------------------------------------------------------------- lock fall and hold
+    int lock_fall_latest = -1;
+    int lock_fall_cases  = 0;
+    int lock_fell_cases  = 0;
+
+    // STATUS is read back to back from the clearing write until 16 reads
+    // after the core reset ends. Every read from LOCK_FALL_MAX cycles on
+    // must be 0, and a lock that has fallen must stay down. A descriptor
+    // write then gets OKAY and reads back.
+    task automatic check_lock_fall(input string what, input longint cleared);
+        logic [31:0] data;
+        logic [31:0] first_late;
+        logic [31:0] probe;
+        longint      age;
+        longint      first_age;
+        longint      fell_at;
+        int          late;
+        int          judged;
+        int          relocked;
+        int          after;
+        string       faults;
+
+        // status reads
+        late = 0;
+        judged = 0;
+        relocked = 0;
+        after = 0;
+        fell_at = -1;
+        first_age = -1;
+        first_late = '0;
+        while (after < 16) begin
+            if (!core_in_reset) after++;
+            ahb_queue(1'b0, REG_STATUS, '0);
+            ahb_run();
+            data = ahb_q_rdata[0];
+            age = ahb_q_cycle[0] - cleared;
+            if (fell_at >= 0 && data[2]) relocked++;
+            if (fell_at < 0 && !data[2]) fell_at = age;
+            if (age >= LOCK_FALL_MAX) begin
+                judged++;
+                if (data != 32'h0) begin
+                    if (late == 0) begin
+                        first_late = data;
+                        first_age = age;
+                    end
+                    late++;
+                end
+            end
+        end
+        lock_fall_cases++;
+        if (fell_at >= 0) lock_fell_cases++;
+        if (fell_at > lock_fall_latest) lock_fall_latest = int'(fell_at);
+
+        // descriptor write and read back
+        probe = 32'h600D_0000 | 32'(cleared & 16'hFFFF);
+        ahb_queue(1'b1, desc_addr(15, 0), probe);
+        ahb_queue(1'b0, desc_addr(15, 0), '0);
+        ahb_run();
+
+        // one message a case, ages in fabric cycles from the clearing write's address phase
+        faults = "";
+        if (late > 0)
+            faults = {faults, $sformatf("; STATUS %08h at +%0d, and %0d of %0d reads from +%0d not 0",
+                                        first_late, first_age, late, judged, LOCK_FALL_MAX)};
+        if (relocked > 0)
+            faults = {faults, $sformatf("; lock set again in %0d reads after it fell at +%0d", relocked, fell_at)};
+        if (ahb_q_error[0])
+            faults = {faults, "; descriptor write got ERROR"};
+        else if (ahb_q_rdata[1] != probe)
+            faults = {faults, $sformatf("; descriptor reads %08h after writing %08h", ahb_q_rdata[1], probe)};
+        if (faults != "") fail({what, ": ", faults.substr(2, faults.len() - 1)});
+        if (!ahb_q_error[0]) ahb_write(desc_addr(15, 0), desc_row_base[15]);
+
+        // a stuck lock is cleared by the enable with the core running, so the next case stands alone
+        if (data[2]) begin
+            set_enable(1'b1);
+            set_enable(1'b0);
+            wait_status_idle();
+        end
+    endtask
+
+    // While the batch is held every STATUS read must show the lock, and
+    // from LOCK_FALL_MAX cycles after the clear also active. A descriptor
+    // write halfway must get ERROR.
+    task automatic check_lock_held(input string what, input longint cleared, input int reads);
+        logic [31:0] data;
+        longint      age;
+        int          wrong;
+        logic [31:0] first_wrong;
+        longint      first_age;
+        wrong = 0;
+        first_wrong = '0;
+        first_age = -1;
+        for (int k = 0; k < reads; k++) begin
+            ahb_queue(1'b0, REG_STATUS, '0);
+            ahb_run();
+            data = ahb_q_rdata[0];
+            age = ahb_q_cycle[0] - cleared;
+            if (!data[2] || (age >= LOCK_FALL_MAX && data != 32'h6)) begin
+                if (wrong == 0) begin
+                    first_wrong = data;
+                    first_age = age;
+                end
+                wrong++;
+            end
+            if (k == reads / 2) ahb_write(desc_addr(15, 0), 32'h0BAD_0005, 1'b1);
+        end
+        if (wrong > 0)
+            fail($sformatf("%s: STATUS %08h at +%0d fabric cycles after the clear, %0d of %0d reads without lock and active",
+                           what, first_wrong, first_age, wrong, reads));
+    endtask
+
+    task automatic enable_pulses_in_reset();
+        longint cleared;
+        longint set_cycle;
+
+        // enable pulse inside a core reset, which ends 20 or 300 core cycles after the clear
+        for (int k = 0; k < 4; k++) begin
+            @(negedge clk_core);
+            core_reset_request = 1000;
+            while (!core_in_reset) @(negedge clk_core);
+            core_cycles(10 + k);
+            fabric_edge();
+            ahb_queue(1'b1, REG_CTRL, 32'h1);
+            ahb_queue(1'b1, REG_CTRL, 32'h0);
+            ahb_run();
+            if (ahb_q_error[0] || ahb_q_error[1]) fail("CTRL write in a core reset got ERROR");
+            cleared = ahb_q_cycle[1];
+            reset_length = k % 2 == 0 ? 20 : 300;
+            check_lock_fall($sformatf("enable pulse %0d in a core reset, rst_core_n released %0d core cycles after the clear",
+                                      k, reset_length), cleared);
+        end
+
+        // The set takes effect about 6 ns after its address phase. The
+        // reset is requested 0 to 11 core cycles after that phase, so it
+        // takes effect before the set, just after it, or after the core
+        // has seen the enable. The second pass meets other clock phases.
+        for (int k = 0; k < 24; k++) begin
+            fabric_edge();
+            fork
+                begin
+                    ahb_write(REG_CTRL, 32'h1);
+                    set_cycle = cycle;
+                end
+                begin
+                    core_cycles(k % 12);
+                    core_reset_request = 200;
+                end
+            join
+            while (!core_in_reset) @(negedge clk_core);
+            core_cycles(4);
+            fabric_edge();
+            ahb_queue(1'b1, REG_CTRL, 32'h0);
+            ahb_run();
+            cleared = ahb_q_cycle[0];
+            check_lock_fall($sformatf("enable set %0d, core reset in force %0d core cycles after the write ended, cleared in the reset",
+                                      k, reset_fall + 1 - set_cycle), cleared);
+        end
+        $display("lock fell in %0d of %0d cases, read 0 from at most %0d fabric cycles after the clearing write",
+                 lock_fell_cases, lock_fall_cases, lock_fall_latest);
+    endtask
+
+    // CTRL is written 1, 0, 0 or 1, 0, 1, 0, 0 back to back, a pattern each
+    // SWEEP_SLOT fabric cycles, so the first address phase drifts through
+    // every clk_core phase. After the shortest pulse the returned enable can
+    // reach the fabric for a single cycle, which may be the data phase of the
+    // last CTRL write. Each pulse must leave STATUS at 0 from LOCK_FALL_MAX
+    // cycles after its clearing write, and a descriptor write must get OKAY.
+    task automatic enable_pulse_sweep(input string state);
+        logic [31:0] data;
+        logic [31:0] probe;
+        longint      base;
+        longint      cleared;
+        longint      age;
+        longint      fell_at;
+        real         phase;
+        int          pattern;
+        int          bin;
+        int          late;
+        int          relocked;
+        string       fault;
+        string       name        [2];
+        int          pulses      [2];
+        int          bad         [2];
+        int          fall_latest [2];
+        real         bad_low     [2];
+        real         bad_high    [2];
+        string       first_fault [2];
+        logic        bin_hit     [2][PHASE_BINS];
+        int          phases_met  [2];
+
+        name[0] = "1, 0, 0";
+        name[1] = "1, 0, 1, 0, 0";
+        for (int k = 0; k < 2; k++) begin
+            pulses[k] = 0;
+            bad[k] = 0;
+            fall_latest[k] = -1;
+            bad_low[k] = period_ns;
+            bad_high[k] = 0;
+            first_fault[k] = "";
+            for (int b = 0; b < PHASE_BINS; b++) bin_hit[k][b] = 1'b0;
+        end
+
+        fabric_edge();
+        base = fabric_cycle;
+        for (int slot = 0; slot < SWEEP_PULSES; slot++) begin
+            while ((fabric_cycle - base) % SWEEP_SLOT != 0) fabric_edge();
+            pattern = slot % 2;
+
+            // pulse
+            ahb_queue(1'b1, REG_CTRL, 32'h1);
+            ahb_queue(1'b1, REG_CTRL, 32'h0);
+            if (pattern == 1) begin
+                ahb_queue(1'b1, REG_CTRL, 32'h1);
+                ahb_queue(1'b1, REG_CTRL, 32'h0);
+            end
+            ahb_queue(1'b1, REG_CTRL, 32'h0);
+            ahb_run();
+            phase = ahb_q_phase[0];
+            cleared = ahb_q_cycle[pattern == 1 ? 3 : 1];
+
+            // status reads
+            late = 0;
+            relocked = 0;
+            fell_at = -1;
+            fault = "";
+            do begin
+                ahb_queue(1'b0, REG_STATUS, '0);
+                ahb_run();
+                data = ahb_q_rdata[0];
+                age = ahb_q_cycle[0] - cleared;
+                if (fell_at >= 0 && data[2]) relocked++;
+                if (fell_at < 0 && !data[2]) fell_at = age;
+                if (age >= LOCK_FALL_MAX && data != 32'h0) begin
+                    if (late == 0) fault = $sformatf("STATUS %08h at +%0d", data, age);
+                    late++;
+                end
+            end while (age < LOCK_FALL_MAX + 2);
+            if (relocked > 0 && fault == "") fault = $sformatf("lock set again after it fell at +%0d", fell_at);
+
+            // descriptor write and read back
+            probe = 32'h600D_0000 | 32'(slot);
+            ahb_queue(1'b1, desc_addr(15, 0), probe);
+            ahb_queue(1'b0, desc_addr(15, 0), '0);
+            ahb_run();
+            if (fault == "" && ahb_q_error[0]) fault = "descriptor write got ERROR";
+            if (fault == "" && ahb_q_rdata[1] != probe)
+                fault = $sformatf("descriptor reads %08h after writing %08h", ahb_q_rdata[1], probe);
+
+            // tally by pattern and phase
+            bin = int'($floor(phase / period_ns * PHASE_BINS));
+            if (bin >= PHASE_BINS) bin = PHASE_BINS - 1;
+            bin_hit[pattern][bin] = 1'b1;
+            pulses[pattern]++;
+            if (fell_at > fall_latest[pattern]) fall_latest[pattern] = int'(fell_at);
+            if (fault != "") begin
+                if (bad[pattern] == 0) first_fault[pattern] = $sformatf("%s at phase %0.3f ns", fault, phase);
+                bad[pattern]++;
+                if (phase < bad_low[pattern]) bad_low[pattern] = phase;
+                if (phase > bad_high[pattern]) bad_high[pattern] = phase;
+            end
+
+            // A fabric reset clears a lock left set, so the next pulse stands alone
+            if (data[2] || ahb_q_error[0]) begin
+                fabric_reset();
+                fabric_edge();
+            end
+            last_progress = cycle;
+        end
+        ahb_write(desc_addr(15, 0), desc_row_base[15]);
+
+        // one verdict a pattern
+        for (int k = 0; k < 2; k++) begin
+            phases_met[k] = 0;
+            for (int b = 0; b < PHASE_BINS; b++) if (bin_hit[k][b]) phases_met[k]++;
+            $display("enable pulses %s %s: %0d pulses, %0d failed, phase in %0d of %0d bins of %0.1f ps, %s",
+                     name[k], state, pulses[k], bad[k], phases_met[k], PHASE_BINS, 1000.0 * period_ns / PHASE_BINS,
+                     fall_latest[k] < 0 ? "lock never read 0"
+                                        : $sformatf("lock read 0 from at most +%0d", fall_latest[k]));
+            if (bad[k] > 0)
+                fail($sformatf("enable pulses %s %s: %0d of %0d left the lock or refused the descriptor, at phases %0.3f to %0.3f ns, first: %s",
+                               name[k], state, bad[k], pulses[k], bad_low[k], bad_high[k], first_fault[k]));
+            if (phases_met[k] < PHASE_BINS)
+                fail($sformatf("enable pulses %s %s met only %0d of %0d clk_core phase bins", name[k], state, phases_met[k], PHASE_BINS));
+        end
+    endtask
+
+    // An enable pulse takes part of batch first, and the enable is cleared
+    // at the first ID of the next batch. Neither may be open on entry.
+    task automatic enable_pulses_with_ids(input int first);
+        longint cleared;
+
+        // an enable pulse that takes IDs at once keeps the lock while the batch is held
+        id_limit = first + 1;
+        core_cycles(8);
+        fabric_edge();
+        ahb_queue(1'b1, REG_CTRL, 32'h1);
+        ahb_queue(1'b1, REG_CTRL, 32'h0);
+        ahb_queue(1'b1, desc_addr(0, 0), 32'h0BAD_0006);
+        ahb_run();
+        cleared = ahb_q_cycle[1];
+        if (!ahb_q_error[2]) fail("descriptor write right after an enable pulse that took IDs was not refused");
+        if (!batch_opened[first]) fail($sformatf("the enable pulse took no ID of batch %0d", first));
+        $display("the enable pulse took %0d of the %0d IDs of batch %0d", id_position, batch_count[first], first);
+        check_lock_held($sformatf("enable pulse with batch %0d partly taken", first), cleared, 40);
+        set_enable(1'b1);
+        while (!batch_finished[first]) core_cycles(16);
+        set_enable(1'b0);
+        wait_status_idle();
+        check_descriptors("descriptor after the enable pulse that took IDs");
+
+        // enable cleared and a descriptor written as soon as the first ID is taken
+        id_limit = first + 2;
+        fabric_edge();
+        ahb_write(REG_CTRL, 32'h1);
+        while (!batch_opened[first + 1]) @(negedge clk_core);
+        fabric_edge();
+        ahb_queue(1'b1, REG_CTRL, 32'h0);
+        ahb_queue(1'b1, desc_addr(1, 1), 32'h0BAD_0007);
+        ahb_run();
+        cleared = ahb_q_cycle[0];
+        if (!ahb_q_error[1]) fail($sformatf("descriptor write right after the first ID of batch %0d was not refused", first + 1));
+        check_lock_held($sformatf("enable cleared at the first ID of batch %0d", first + 1), cleared, 40);
+        set_enable(1'b1);
+        while (!batch_finished[first + 1]) core_cycles(16);
+        set_enable(1'b0);
+        wait_status_idle();
+        check_descriptors("descriptor after the enable was cleared at the first ID");
+    endtask
+
     task automatic scenario_descriptor_lock();
         logic [31:0] data;
         logic [31:0] spare;
@@ -1560,7 +1926,7 @@ module invar_emb_tb;
             if (!ahb_q_error[k]) fail($sformatf("narrow or unaligned transfer %0d without ERROR", k));
         ahb_expect(desc_addr(15, 0), desc_row_base[15], "descriptor after refused narrow writes");
 
-        // an enable set while the core is in reset stays pending, so the lock holds
+        // an enable pulse inside a core reset leaves no lock behind
         @(negedge clk_core);
         core_reset_request = 300;
         while (!core_in_reset) @(negedge clk_core);
@@ -1569,21 +1935,37 @@ module invar_emb_tb;
         ahb_queue(1'b1, REG_CTRL, 32'h0);
         ahb_run();
         repeat (8) fabric_edge();
-        ahb_expect(REG_STATUS, 32'h4, "STATUS with an enable pending in a core reset");
-        ahb_write(desc_addr(15, 0), 32'h0BAD_0003, 1'b1);
+        ahb_expect(REG_STATUS, 32'h0, "STATUS after an enable pulse in a core reset");
+        ahb_write(desc_addr(15, 0), 32'h600D_0003);
+        ahb_expect(desc_addr(15, 0), 32'h600D_0003, "descriptor written after an enable pulse in a core reset");
+        ahb_write(desc_addr(15, 0), desc_row_base[15]);
         while (core_in_reset) @(negedge clk_core);
-        check_status(3'b100, "STATUS with an enable still pending after the core reset");
+        check_status(3'b000, "STATUS after the core reset with the enable pulse");
         set_enable(1'b1);
         check_status(3'b111, "STATUS after the enable is set again");
         set_enable(1'b0);
         wait_status_idle();
-        ahb_expect(desc_addr(15, 0), desc_row_base[15], "descriptor after a refused write");
+        ahb_expect(desc_addr(15, 0), desc_row_base[15], "descriptor restored after the core reset");
+
+        // enable pulses around and inside core resets
+        enable_pulses_in_reset();
+
+        // shortest enable pulses at every clock phase, in a core reset and out of it with no ID taken
+        @(negedge clk_core);
+        core_reset_request = 100000;
+        while (!core_in_reset) @(negedge clk_core);
+        enable_pulse_sweep("in a core reset");
+        reset_length = 20;
+        while (core_in_reset) @(negedge clk_core);
+        enable_pulse_sweep("out of reset");
+        if (batch_opened[0]) fail("an ID was taken during the enable pulses");
 
         // writes refused while enabled and busy
         set_enable(1'b1);
         check_status(3'b111, "STATUS while enabled");
         id_limit = 1;
         wait_batch_reads(0, 8);
+        fabric_edge();
         ahb_write(desc_addr(0, 0), ~desc_row_base[0], 1'b1);
         ahb_write(desc_addr(0, 1), ~desc_grad_base[0], 1'b1);
         ahb_write(desc_addr(0, 2), 32'h8000_0001, 1'b1);
@@ -1646,9 +2028,58 @@ module invar_emb_tb;
         if (ahb_q_error[2] || ahb_q_rdata[3] != 32'h1) fail("CTRL write in the second cycle after a fabric reset failed");
         desc_row_base[15] = spare;
         check_descriptors("descriptor kept through fabric resets");
+        while (!batch_finished[2]) core_cycles(16);
+        set_enable(1'b0);
+        wait_status_idle();
+
+        // lock held by batches 3 and 4 after short enables
+        enable_pulses_with_ids(3);
+        set_enable(1'b1);
         id_limit = n_batches;
     endtask
 
+    // ---------------------------------------------------------------- first_grad_nan
+    // The case must hold lanes in which a single-ID row passes a NaN with a
+    // payload, and lanes in which such a NaN meets an add in a row of several
+    // IDs, or the run would pass a design that treats every NaN alike.
+    task automatic scenario_first_grad_nan();
+        logic [511:0] expected;
+        logic [31:0]  total;
+        logic [31:0]  gradient;
+        int           u_global;
+        int           sample;
+        int           ids;
+        logic         payload;
+        int           passed;
+        int           added;
+        passed = 0;
+        added = 0;
+        for (int b = 0; b < n_batches; b++) begin
+            if (batch_pass[b] != 1) continue;
+            for (int index = 0; index < 4 * batch_unique[b]; index++) begin
+                expected = write_expected(b, index);
+                u_global = batch_uniq_start[b] + index / 4;
+                ids = 0;
+                for (int p = 0; p < unique_pairs[u_global]; p++) ids += pair_count[unique_pair_at[u_global] + p];
+                for (int lane = 0; lane < 16; lane++) begin
+                    total = expected[32*lane +: 32];
+                    payload = 1'b0;
+                    for (int p = 0; p < unique_pairs[u_global]; p++) begin
+                        sample = pair_sample[unique_pair_at[u_global] + p];
+                        gradient = bf16_widen(grad_beat[batch_grad_start[b] + 4*sample + index % 4][16*lane +: 16]);
+                        if (fp32_is_nan(gradient) && gradient != QNAN32) payload = 1'b1;
+                    end
+                    if (ids == 1 && fp32_is_nan(total) && total != QNAN32) passed++;
+                    if (ids > 1 && payload && total == QNAN32) added++;
+                end
+            end
+        end
+        $display("NaN lanes: %0d passed with their payload by single-ID rows, %0d made canonical by an add", passed, added);
+        if (passed == 0) fail("the case has no single-ID row lane that passes a NaN payload");
+        if (added == 0) fail("the case has no lane in which a NaN payload meets an add");
+        scenario_directed();
+    endtask
+
     task automatic core_reset_at(input int length, input int next_limit, input int rearm_wait);
         logic [31:0] stat_before;
         logic [31:0] stat_during;
@@ -1840,6 +2271,7 @@ module invar_emb_tb;
                 scenario_workload();
             end
             "descriptor_lock": scenario_descriptor_lock();
+            "first_grad_nan":  scenario_first_grad_nan();
             "core_reset":      scenario_core_reset();
             "backpressure":    scenario_backpressure();
             "invalid_ids":     scenario_invalid_ids();
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 510ebf6..889625e 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -10,7 +10,7 @@ BUILD="${BENCH_BUILD:-build/tb}"
 PERIOD_NS=1.111
 THREADS=4
 RUNS=(workload unique repeats hot_id bwd_then_fwd beat_order batch_order
-      descriptor_lock core_reset backpressure invalid_ids)
+      descriptor_lock core_reset backpressure invalid_ids first_grad_nan)
 CASES=(fp_ops "${RUNS[@]}")
 
 # ---------------------------------------------------------------- vectors

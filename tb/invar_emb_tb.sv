// ----------------------------------------------------------------------------
// invar_emb_tb.sv   self-checking top-level testbench of invar_emb
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module invar_emb_tb;

    import emb_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Sizes and rules
    // ------------------------------------------------------------------------

    localparam int MAX_BATCHES    = 64;
    localparam int MAX_WORDS      = 16384;
    localparam int MAX_UNIQUE     = 16384;
    localparam int MAX_PAIRS      = 16384;
    localparam int MAX_GRAD_BEATS = 32 * 128;
    localparam int MAX_SCRIPT     = 4096;
    localparam int VECTOR_WORDS   = 1 << 20;
    localparam int PSUM_SLOTS     = 8;
    localparam int PENDING        = 64;

    localparam int DRAIN_LATENCY  = 6;
    localparam int READ_HOLD      = 1024;
    localparam int RESET_RELEASE  = 2;
    localparam int RESET_ASSERT   = 3;
    localparam int BYPASS_RELEASE = 0;
    localparam int BYPASS_ASSERT  = 1;
    localparam int ROUND_TRIP_MAX = 128;
    localparam int ENABLE_SLACK   = 8;
    localparam int HELD_MAX       = 4;
    localparam int READY_LAG      = 0;
    localparam int STALL_LIMIT    = 40000;
    localparam int CYCLE_LIMIT    = 400000;

    // printed as the sort_lanes figure: the design default, as no run overrides it
    localparam int SORT_LANES     = emb_pkg::DEFAULT_SORT_LANES;

    localparam logic [31:0] VECTOR_MAGIC = 32'h454D4256;
    localparam logic [31:0] VECTOR_END   = 32'h454E4421;
    localparam logic [31:0] ARITH_MAGIC  = 32'h46503332;

    localparam logic [11:0] REG_CTRL       = 12'h000;
    localparam logic [11:0] REG_STATUS     = 12'h004;
    localparam logic [11:0] REG_STAT_BATCH = 12'h008;
    localparam logic [11:0] REG_STAT_ERROR = 12'h00C;
    localparam logic [11:0] REG_DESC       = 12'h100;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic           clk_core = 1'b0;
    logic           clk_fabric = 1'b0;
    logic           rst_core_n = 1'b0;

    logic           west_id_valid = 1'b0;
    logic           west_id_ready;
    logic [63:0]    west_id_data = '0;
    logic           west_id_last = 1'b0;

    logic           west_rreq_valid;
    logic           west_rreq_ready = 1'b0;
    logic [39:7]    west_rreq_addr;
    logic [4:0]     west_rreq_tag;

    logic           west_rrsp_valid = 1'b0;
    logic [255:0]   west_rrsp_data = '0;
    logic [6:0]     west_rrsp_tag = '0;

    logic           west_sadd_valid;
    logic           west_sadd_ready = 1'b0;
    logic [39:6]    west_sadd_addr;
    logic [511:0]   west_sadd_data;

    logic           east_pool_valid;
    logic [255:0]   east_pool_data;
    logic           east_pool_last;
    logic           east_pool_avail;
    logic           east_drain_strobe = 1'b0;

    logic           east_grad_valid = 1'b0;
    logic           east_grad_ready;
    logic [255:0]   east_grad_data = '0;
    logic           east_grad_last = 1'b0;

    logic           ahb_hresetn = 1'b0;
    logic           ahb_hsel = 1'b0;
    logic [11:0]    ahb_haddr = '0;
    logic [1:0]     ahb_htrans = '0;
    logic           ahb_hwrite = 1'b0;
    logic [2:0]     ahb_hsize = 3'b010;
    logic [31:0]    ahb_hwdata = '0;
    logic           ahb_hreadyout;
    logic           ahb_hresp;
    logic [31:0]    ahb_hrdata;

    logic           scan_mode = 1'b0;
    logic           scan_en = 1'b0;
    logic [7:0]     scan_in = '0;
    logic [7:0]     scan_out;

    invar_emb dut (
        .clk_core          (clk_core),
        .clk_fabric        (clk_fabric),
        .rst_core_n        (rst_core_n),
        .west_id_valid     (west_id_valid),
        .west_id_ready     (west_id_ready),
        .west_id_data      (west_id_data),
        .west_id_last      (west_id_last),
        .west_rreq_valid   (west_rreq_valid),
        .west_rreq_ready   (west_rreq_ready),
        .west_rreq_addr    (west_rreq_addr),
        .west_rreq_tag     (west_rreq_tag),
        .west_rrsp_valid   (west_rrsp_valid),
        .west_rrsp_data    (west_rrsp_data),
        .west_rrsp_tag     (west_rrsp_tag),
        .west_sadd_valid   (west_sadd_valid),
        .west_sadd_ready   (west_sadd_ready),
        .west_sadd_addr    (west_sadd_addr),
        .west_sadd_data    (west_sadd_data),
        .east_pool_valid   (east_pool_valid),
        .east_pool_data    (east_pool_data),
        .east_pool_last    (east_pool_last),
        .east_pool_avail   (east_pool_avail),
        .east_drain_strobe (east_drain_strobe),
        .east_grad_valid   (east_grad_valid),
        .east_grad_ready   (east_grad_ready),
        .east_grad_data    (east_grad_data),
        .east_grad_last    (east_grad_last),
        .ahb_hresetn       (ahb_hresetn),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hreadyout),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run control and failures
    // ------------------------------------------------------------------------

    string   test_name     = "workload";
    real     period_ns     = 1.111;
    int      seed          = 1;
    int      failures      = 0;
    longint  cycle         = 0;
    longint  last_progress = 0;

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (failures >= 20) begin
            $display("BENCH FAIL: too many failures, stopping");
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [31:0] vector [VECTOR_WORDS];
    int          vector_at;

    int          n_batches;
    logic [31:0] desc_row_base  [16];
    logic [31:0] desc_grad_base [16];
    logic [31:0] desc_rows      [16];

    int          batch_pass       [MAX_BATCHES];
    int          batch_count      [MAX_BATCHES];
    int          batch_framing    [MAX_BATCHES];
    int          batch_dropped    [MAX_BATCHES];
    int          batch_valid_ids  [MAX_BATCHES];
    int          batch_source     [MAX_BATCHES];
    int          batch_word_start [MAX_BATCHES];
    int          batch_unique     [MAX_BATCHES];
    int          batch_uniq_start [MAX_BATCHES];
    int          batch_grad_start [MAX_BATCHES];
    int          batch_writes     [MAX_BATCHES];
    logic [31:0] batch_wdigest    [MAX_BATCHES];
    int          batch_script_len [MAX_BATCHES];
    int          batch_script_at  [MAX_BATCHES];
    logic [31:0] batch_pdigest    [MAX_BATCHES];

    logic [63:0] id_word       [MAX_WORDS];
    logic [32:0] unique_read   [MAX_UNIQUE];
    logic [33:0] unique_grad   [MAX_UNIQUE];
    int          unique_pairs  [MAX_UNIQUE];
    int          unique_pair_at[MAX_UNIQUE];
    int          pair_sample   [MAX_PAIRS];
    int          pair_count    [MAX_PAIRS];
    logic [255:0] grad_beat    [MAX_GRAD_BEATS];
    int          script_entry  [MAX_SCRIPT];
    logic [255:0] memory_given [logic [34:0]];

    function automatic logic [31:0] next_word();
        next_word = vector[vector_at];
        vector_at++;
    endfunction

    task automatic load_arithmetic();
        int          records;
        int          mismatches;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] total;
        logic [31:0] rounded;
        for (int i = 0; i < 4; i++) vector[i] = '0;
        $readmemh("tests/cases/fp_ops.vec", vector);
        vector_at = 0;
        if (next_word() != ARITH_MAGIC) begin
            fail("tests/cases/fp_ops.vec is missing or not an arithmetic vector file");
            return;
        end
        records = int'(next_word());
        mismatches = 0;
        for (int k = 0; k < records; k++) begin
            a       = next_word();
            b       = next_word();
            total   = next_word();
            rounded = next_word();
            if (fp32_add(a, b) != total || bf16_round(total) != rounded[31:16]
                || bf16_round(a) != rounded[15:0]) begin
                mismatches++;
                if (mismatches <= 5)
                    fail($sformatf("arithmetic: %08h + %08h gives %08h/%04h, model %08h/%04h",
                                   a, b, fp32_add(a, b), bf16_round(fp32_add(a, b)), total, rounded[31:16]));
            end
        end
        if (next_word() != VECTOR_END) fail("fp_ops.vec has no end marker");
        $display("arithmetic vectors: %0d records, %0d mismatches", records, mismatches);
    endtask

    task automatic load_case(input string path);
        int words_at;
        int uniques_at;
        int pairs_at;
        int grads_at;
        int script_at;
        int given;
        logic [32:0] address;
        for (int i = 0; i < 4; i++) vector[i] = '0;
        $readmemh(path, vector);
        vector_at = 0;
        if (next_word() != VECTOR_MAGIC || next_word() != 32'd2) begin
            fail($sformatf("%s is missing or has the wrong format", path));
            $finish;
        end
        for (int t = 0; t < 16; t++) begin
            desc_row_base[t]  = next_word();
            desc_grad_base[t] = next_word();
            desc_rows[t]      = next_word();
        end
        n_batches = int'(next_word());
        words_at = 0;
        uniques_at = 0;
        pairs_at = 0;
        grads_at = 0;
        script_at = 0;
        for (int b = 0; b < n_batches; b++) begin
            batch_pass[b]      = int'(next_word());
            batch_count[b]     = int'(next_word());
            batch_framing[b]   = int'(next_word());
            batch_dropped[b]   = int'(next_word());
            batch_valid_ids[b] = int'(next_word());
            batch_source[b]    = int'(next_word());
            if (batch_source[b] == b) begin
                batch_word_start[b] = words_at;
                for (int k = 0; k < batch_count[b]; k++) begin
                    id_word[words_at][31:0]  = next_word();
                    id_word[words_at][63:32] = next_word();
                    words_at++;
                end
            end else begin
                batch_word_start[b] = batch_word_start[batch_source[b]];
            end
            batch_unique[b] = int'(next_word());
            if (batch_source[b] == b) begin
                batch_uniq_start[b] = uniques_at;
                for (int u = 0; u < batch_unique[b]; u++) begin
                    unique_read[uniques_at][31:0]  = next_word();
                    unique_read[uniques_at][32]    = next_word() != 0;
                    unique_grad[uniques_at][31:0]  = next_word();
                    unique_grad[uniques_at][33:32] = 2'(next_word());
                    unique_pairs[uniques_at]   = int'(next_word());
                    unique_pair_at[uniques_at] = pairs_at;
                    for (int p = 0; p < unique_pairs[uniques_at]; p++) begin
                        logic [31:0] pair;
                        pair = next_word();
                        pair_sample[pairs_at] = int'(pair[7:0]);
                        pair_count[pairs_at]  = int'(pair[31:8]);
                        pairs_at++;
                    end
                    uniques_at++;
                end
            end else begin
                batch_uniq_start[b] = batch_uniq_start[batch_source[b]];
            end
            if (batch_pass[b] == 1) begin
                batch_grad_start[b] = grads_at;
                for (int k = 0; k < 128; k++) begin
                    for (int w = 0; w < 8; w++) grad_beat[grads_at][32*w +: 32] = next_word();
                    grads_at++;
                end
                batch_writes[b]  = int'(next_word());
                batch_wdigest[b] = next_word();
                batch_script_len[b] = 0;
            end else begin
                batch_script_len[b] = int'(next_word());
                batch_script_at[b]  = script_at;
                for (int k = 0; k < batch_script_len[b]; k++) begin
                    script_entry[script_at] = int'(next_word());
                    script_at++;
                end
                batch_pdigest[b] = next_word();
            end
        end
        given = int'(next_word());
        for (int k = 0; k < given; k++) begin
            address[31:0] = next_word();
            address[32]   = next_word() != 0;
            for (int beat = 0; beat < 4; beat++) begin
                logic [255:0] data;
                for (int w = 0; w < 8; w++) data[32*w +: 32] = next_word();
                memory_given[{address, 2'(beat)}] = data;
            end
        end
        if (next_word() != VECTOR_END) begin
            fail($sformatf("%s has no end marker", path));
            $finish;
        end
        $display("case %s: %0d batches, %0d ID words, %0d unique rows", path, n_batches, words_at, uniques_at);
    endtask

    function automatic logic [63:0] batch_id(input int b, input int k);
        logic [63:0] word;
        word = id_word[batch_word_start[b] + k];
        if (batch_source[b] != b) word[63] = batch_pass[b][0];
        return word;
    endfunction

    function automatic logic [255:0] memory_data(input logic [32:0] address, input int beat);
        if (memory_given.exists({address, 2'(beat)})) return memory_given[{address, 2'(beat)}];
        return memory_beat(address, beat);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real core_high;
    real core_low;

    initial begin
        #0.2;
        forever begin
            #(core_low) clk_core = 1'b1;
            #(core_high) clk_core = 1'b0;
        end
    end

    initial begin
        #0.77;
        forever begin
            #1.25 clk_fabric = 1'b1;
            #1.25 clk_fabric = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Bench state of the agents
    // ------------------------------------------------------------------------

    // batches
    logic        batch_opened       [MAX_BATCHES];
    logic        batch_ids_done     [MAX_BATCHES];
    logic        batch_finished     [MAX_BATCHES];
    logic        batch_abandoned    [MAX_BATCHES];
    longint      batch_done_cycle   [MAX_BATCHES];
    longint      batch_open_cycle   [MAX_BATCHES];
    int          batch_reads        [MAX_BATCHES];
    int          batch_rows_done    [MAX_BATCHES];
    int          batch_grads        [MAX_BATCHES];
    int          batch_writes_seen  [MAX_BATCHES];
    logic [31:0] batch_digest_seen  [MAX_BATCHES];
    int          batch_grad_framing [MAX_BATCHES];
    logic [31:0] psum               [PSUM_SLOTS][32][64];

    // expected counters, cleared with the core
    int     expect_batches;
    int     expect_dropped;
    int     expect_stale;
    int     expect_strobes;
    int     expect_framing;

    // policies set by the scenario
    int      id_limit           = 0;
    int      id_gap_percent     = 0;
    int      rreq_ready_percent = 100;
    int      sadd_ready_percent = 100;
    int      grad_gap_percent   = 0;
    int      latency_min        = 16;
    int      latency_max        = 100;
    int      strobe_mix         = 0;
    int      double_strobes     = 0;
    int      boundary_strobes   = 0;
    int      inject_duplicates  = 0;
    int      inject_idle        = 0;
    int      core_reset_request = 0;

    // enable and re-arm as written by the AHB master
    typedef enum int {ARM_NONE, ARM_WAIT_LOW, ARM_WAIT_HIGH, ARM_DONE} arm_state_t;
    logic       ctrl_enable      = 1'b0;
    realtime    ctrl_change_time = 0;
    arm_state_t arm_state        = ARM_NONE;

    // reset window, starting with the power-on reset
    longint  reset_fall         = 1;
    longint  reset_rise         = -1;
    logic    core_in_reset      = 1'b1;
    longint  read_hold_until    = 0;
    int      reset_release      = RESET_RELEASE;
    int      reset_assert       = RESET_ASSERT;

    // figures
    int      latency_min_seen   = 1 << 30;
    int      latency_max_seen   = -1;
    int      round_trip_max     = 0;
    int      drains_seen        = 0;

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------

    localparam int AHB_MAX = 16;

    logic        ahb_q_write [AHB_MAX];
    logic [11:0] ahb_q_addr  [AHB_MAX];
    logic [31:0] ahb_q_wdata [AHB_MAX];
    logic [2:0]  ahb_q_size  [AHB_MAX];
    logic [31:0] ahb_q_rdata [AHB_MAX];
    logic        ahb_q_error [AHB_MAX];
    int          ahb_q_count = 0;
    logic        ahb_prev_ready = 1'b1;
    logic        ahb_prev_resp  = 1'b0;

    function automatic void ahb_queue(input logic write, input logic [11:0] addr,
                                      input logic [31:0] data, input logic [2:0] size = 3'b010);
        ahb_q_write[ahb_q_count] = write;
        ahb_q_addr[ahb_q_count]  = addr;
        ahb_q_wdata[ahb_q_count] = data;
        ahb_q_size[ahb_q_count]  = size;
        ahb_q_count++;
    endfunction

    // Transfers go back to back, the next address phase overlapping the
    // current data phase. The master drives and samples at the falling edge
    // of clk_fabric, because inputs changed by a suspended process at the
    // rising edge race the design's flops in Verilator. The caller must be
    // at a falling edge.
    task automatic ahb_run();
        int     address_index;
        int     data_index;
        int     waited;
        int     phase_cycles;
        logic   ready;
        address_index = 0;
        data_index = -1;
        waited = 0;
        phase_cycles = 0;
        while (address_index < ahb_q_count || data_index >= 0) begin
            if (address_index < ahb_q_count) begin
                ahb_hsel   = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr  = ahb_q_addr[address_index];
                ahb_hwrite = ahb_q_write[address_index];
                ahb_hsize  = ahb_q_size[address_index];
            end else begin
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwrite = 1'b0;
            end
            if (data_index >= 0) ahb_hwdata = ahb_q_wdata[data_index];

            // this cycle's response
            ready = ahb_hreadyout;
            if (data_index >= 0) begin
                phase_cycles++;
                if (phase_cycles == 1 && (ready || ahb_hresp))
                    fail($sformatf("AHB transfer at %03h without its wait state", ahb_q_addr[data_index]));
                if (phase_cycles == 2 && !ready && !ahb_hresp)
                    fail($sformatf("AHB transfer at %03h with a second wait state", ahb_q_addr[data_index]));
                if (phase_cycles == 3 && !(ready && ahb_hresp))
                    fail($sformatf("AHB ERROR at %03h not ended in its third cycle", ahb_q_addr[data_index]));
            end
            if (data_index >= 0 && ready) begin
                ahb_q_rdata[data_index] = ahb_hrdata;
                ahb_q_error[data_index] = ahb_hresp;
                if (ahb_hresp && (ahb_prev_ready || !ahb_prev_resp))
                    fail($sformatf("AHB ERROR at %03h without the first cycle of a two-cycle response",
                                   ahb_q_addr[data_index]));
                ahb_fabric_effect(data_index);
                data_index = -1;
            end
            if (ready && address_index < ahb_q_count) begin
                data_index = address_index;
                address_index++;
                phase_cycles = 0;
            end
            ahb_prev_ready = ready;
            ahb_prev_resp  = ahb_hresp;
            waited++;
            if (waited > 64 * AHB_MAX) begin
                fail("AHB transfer never completed");
                break;
            end
            @(negedge clk_fabric);
        end
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_q_count = 0;
    endtask

    // enable and re-arm bookkeeping for a completed CTRL write
    function automatic void ahb_fabric_effect(input int k);
        if (!ahb_q_write[k] || ahb_q_error[k] || ahb_q_addr[k] != REG_CTRL) return;
        if (ahb_q_wdata[k][0] != ctrl_enable) begin
            ctrl_enable = ahb_q_wdata[k][0];
            ctrl_change_time = $realtime;
            if (!ctrl_enable && arm_state == ARM_WAIT_LOW) arm_state = ARM_WAIT_HIGH;
            if (ctrl_enable && arm_state == ARM_WAIT_HIGH) arm_state = ARM_DONE;
        end
    endfunction

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error = 1'b0);
        ahb_queue(1'b1, addr, data);
        ahb_run();
        if (ahb_q_error[0] != expect_error)
            fail($sformatf("AHB write %03h=%08h: response %s, expected %s", addr, data,
                           ahb_q_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
        ahb_queue(1'b0, addr, '0);
        ahb_run();
        data = ahb_q_rdata[0];
        if (ahb_q_error[0]) fail($sformatf("AHB read %03h got ERROR", addr));
    endtask

    task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        ahb_read(addr, data);
        if (data != expected) fail($sformatf("%s: read %03h = %08h, expected %08h", what, addr, data, expected));
    endtask

    function automatic logic [11:0] desc_addr(input int t, input int field);
        return REG_DESC + 12'(16 * t + 4 * field);
    endfunction

    function automatic logic [31:0] rows_readback(input logic [31:0] value);
        return value & 32'h87FF_FFFF;
    endfunction

    // AHB-Lite keeps HREADYOUT high through reset, once the reset has had an edge to act
    int fabric_reset_edges = 0;

    always @(posedge clk_fabric) begin
        if (ahb_hresetn) begin
            fabric_reset_edges = 0;
        end else begin
            if (fabric_reset_edges >= 1 && (!ahb_hreadyout || ahb_hresp))
                fail("ahb_hreadyout low or ahb_hresp high during fabric reset");
            fabric_reset_edges++;
        end
    end

    // ------------------------------------------------------------------------
    // Core-domain agents and checkers
    // ------------------------------------------------------------------------

    // core reset sequence
    logic         rst_prev               = 1'b0;
    int           reset_length           = 0;
    int           reset_count            = 0;

    // ID source
    int           id_batch               = 0;
    int           id_position            = 0;
    logic         id_presenting          = 1'b0;
    int           held_reported          = -1;
    longint       held_full_since        = -1;

    // memory model
    logic         pend_valid             [PENDING];
    int           pend_tag               [PENDING];
    int           pend_batch             [PENDING];
    int           pend_unique            [PENDING];
    logic [32:0]  pend_addr              [PENDING];
    longint       pend_start             [PENDING];
    longint       pend_ready             [PENDING][4];
    logic [3:0]   pend_done              [PENDING];
    logic         pend_stale             [PENDING];
    logic         pend_held              [PENDING];
    int           pend_count             = 0;
    int           script_batch           = -1;
    int           script_position        = 0;
    logic         stale_next             = 1'b0;
    logic         force_rreq_low;
    logic         sent;

    // staging view
    logic         tag_out                [32];
    logic [3:0]   tag_beats              [32];
    logic         fresh_mode             = 1'b1;
    int           fresh_next             = 0;
    int           fresh_checked          = 0;
    longint       first_read_after_reset = -1;

    // read sequence
    int           read_batch             = 0;
    int           read_index             = 0;

    // tensor core
    int           head                   = 0;
    int           head_seen              = -1;
    int           strobe_policy          = 0;
    longint       strobe_at              = 0;
    logic         strobe_held            = 1'b0;
    longint       strobe_cycle           = 0;
    longint       avail_cycle            = -1;
    logic         avail_prev             = 1'b0;
    logic         pool_active            = 1'b0;
    int           pool_index             = 0;
    longint       pool_first             = 0;
    logic [31:0]  pool_digest;
    logic         boundary_strobe_done   = 1'b0;
    logic         strobe_after_last      = 1'b0;
    logic         strobe_after_avail     = 1'b0;
    logic         grad_presenting        = 1'b0;

    // port history for stability checks
    logic         rreq_waiting           = 1'b0;
    logic [39:7]  rreq_addr_held;
    logic [4:0]   rreq_tag_held;
    logic         sadd_waiting           = 1'b0;
    logic [39:6]  sadd_addr_held;
    logic [511:0] sadd_data_held;

    function automatic logic percent(input int p);
        return $urandom_range(99) < p;
    endfunction

    function automatic int slot_of(input int b);
        return b % PSUM_SLOTS;
    endfunction

    function automatic logic enable_seen();
        return ctrl_enable || ($realtime - ctrl_change_time) < ENABLE_SLACK * period_ns;
    endfunction

    function automatic logic armed_seen();
        return arm_state == ARM_DONE || arm_state == ARM_NONE;
    endfunction

    // the next cycle is the given number of cycles after rst_core_n rose
    // from a reset in mid-traffic
    function automatic logic releasing(input int offset);
        return reset_count > 0 && reset_rise > reset_fall && cycle + 1 == reset_rise + offset;
    endfunction

    // ---------------------------------------------------------------- finish
    function automatic void finish_batch(input int b);
        batch_finished[b] = 1'b1;
        batch_done_cycle[b] = cycle;
        expect_batches++;
        last_progress = cycle;
    endfunction

    // ---------------------------------------------------------------- forward sums
    function automatic void add_row(input int b, input int u_global);
        int slot;
        int sample;
        logic [255:0] data;
        slot = slot_of(b);
        for (int beat = 0; beat < 4; beat++) begin
            data = memory_data(unique_read[u_global], beat);
            for (int p = 0; p < unique_pairs[u_global]; p++) begin
                sample = pair_sample[unique_pair_at[u_global] + p];
                for (int c = 0; c < pair_count[unique_pair_at[u_global] + p]; c++) begin
                    for (int lane = 0; lane < 16; lane++) begin
                        psum[slot][sample][16*beat + lane] =
                            fp32_add(psum[slot][sample][16*beat + lane], bf16_widen(data[16*lane +: 16]));
                    end
                end
            end
        end
    endfunction

    function automatic logic [255:0] pooled_expected(input int b, input int index);
        logic [255:0] data;
        for (int lane = 0; lane < 16; lane++)
            data[16*lane +: 16] = bf16_round(psum[slot_of(b)][index / 4][16*(index % 4) + lane]);
        return data;
    endfunction

    // ---------------------------------------------------------------- backward sums
    function automatic logic [511:0] write_expected(input int b, input int index);
        logic [511:0] data;
        int           u_global;
        int           beat;
        int           sample;
        logic         first;
        logic [31:0]  total;
        logic [31:0]  gradient;
        u_global = batch_uniq_start[b] + index / 4;
        beat = index % 4;
        for (int lane = 0; lane < 16; lane++) begin
            first = 1'b1;
            total = '0;
            for (int p = 0; p < unique_pairs[u_global]; p++) begin
                sample = pair_sample[unique_pair_at[u_global] + p];
                gradient = bf16_widen(grad_beat[batch_grad_start[b] + 4*sample + beat][16*lane +: 16]);
                for (int c = 0; c < pair_count[unique_pair_at[u_global] + p]; c++) begin
                    total = first ? fp32_flush(gradient) : fp32_add(total, gradient);
                    first = 1'b0;
                end
            end
            data[32*lane +: 32] = total;
        end
        return data;
    endfunction

    // ---------------------------------------------------------------- reset handling
    function automatic void abandon_all();
        for (int b = 0; b < n_batches; b++) begin
            if (batch_opened[b] && !batch_finished[b]) batch_abandoned[b] = 1'b1;
        end
        if (id_batch < n_batches && id_position > 0) begin
            id_batch++;
            id_position = 0;
        end
        for (int k = 0; k < PENDING; k++) begin
            if (pend_valid[k]) pend_stale[k] = 1'b1;
        end
        for (int t = 0; t < 32; t++) begin
            tag_out[t] = 1'b0;
            tag_beats[t] = '0;
        end
        script_batch = -1;
        pool_active = 1'b0;
        strobe_held = 1'b0;
        strobe_after_last = 1'b0;
        avail_cycle = -1;
        head_seen = -1;
        grad_presenting = 1'b0;
        rreq_waiting = 1'b0;
        sadd_waiting = 1'b0;
    endfunction

    function automatic void restart_after_reset();
        expect_batches = 0;
        expect_dropped = 0;
        expect_stale = 0;
        expect_strobes = 0;
        expect_framing = 0;
        fresh_mode = 1'b1;
        fresh_next = 0;
        arm_state = ctrl_enable ? ARM_WAIT_LOW : ARM_WAIT_HIGH;
        read_hold_until = reset_rise + reset_release + READ_HOLD;
        first_read_after_reset = -1;
    endfunction

    // ---------------------------------------------------------------- read sequence
    function automatic void advance_read_batch();
        while (read_batch < n_batches &&
               (batch_pass[read_batch] == 1 || batch_abandoned[read_batch] ||
                read_index >= batch_unique[read_batch])) begin
            read_batch++;
            read_index = 0;
        end
    endfunction

    function automatic logic later_reads(input int b);
        for (int k = b + 1; k < n_batches; k++) if (batch_reads[k] > 0) return 1'b1;
        return 1'b0;
    endfunction

    // ---------------------------------------------------------------- memory model
    function automatic void accept_read();
        int          k;
        int          b;
        int          u_global;
        int          tag;
        logic [32:0] address;
        address = 33'(west_rreq_addr);
        tag = int'(west_rreq_tag);
        last_progress = cycle;
        k = -1;
        for (int j = PENDING - 1; j >= 0; j--) if (!pend_valid[j]) k = j;
        if (k < 0) begin
            fail("memory model overflow: more than 64 reads outstanding");
            return;
        end
        pend_valid[k]  = 1'b1;
        pend_tag[k]    = tag;
        pend_addr[k]   = address;
        pend_start[k]  = cycle;
        pend_done[k]   = '0;
        pend_stale[k]  = 1'b0;
        pend_held[k]   = 1'b0;
        pend_batch[k]  = -1;
        pend_unique[k] = -1;
        pend_count++;
        for (int beat = 0; beat < 4; beat++)
            pend_ready[k][beat] = cycle + longint'($urandom_range(latency_max, latency_min));

        if (core_in_reset) begin
            pend_stale[k] = 1'b1;
            return;
        end

        // expected address in map order
        advance_read_batch();
        if (read_batch >= n_batches) begin
            fail($sformatf("unexpected read of %09h tag %0d", address, tag));
            pend_stale[k] = 1'b1;
            return;
        end
        b = read_batch;
        u_global = batch_uniq_start[b] + read_index;
        if (!batch_ids_done[b]) fail($sformatf("read for batch %0d before all its IDs were taken", b));
        if (address != unique_read[u_global])
            fail($sformatf("batch %0d read %0d: address %09h, expected %09h", b, read_index, address,
                           unique_read[u_global]));
        if (tag_out[tag])
            fail($sformatf("read tag %0d reused while its row has beats outstanding", tag));
        if (fresh_mode) begin
            if (tag != fresh_next)
                fail($sformatf("read tag %0d, expected %0d (lowest free staging row)", tag, fresh_next));
            fresh_next++;
            fresh_checked++;
        end
        if (reset_rise >= 0 && first_read_after_reset < 0) begin
            first_read_after_reset = cycle - reset_rise - reset_release;
            $display("first read %0d cycles after the core reset", first_read_after_reset);
        end
        tag_out[tag]   = 1'b1;
        tag_beats[tag] = '0;
        pend_batch[k]  = b;
        pend_unique[k] = read_index;
        pend_held[k]   = batch_script_len[b] > 0;
        batch_reads[b]++;
        read_index++;
        if (pend_held[k] && batch_reads[b] == batch_unique[b]) begin
            script_batch = b;
            script_position = 0;
        end
    endfunction

    // bookkeeping of a beat driven for the next cycle
    function automatic void deliver_beat(input int k, input int beat);
        int tag;
        int b;
        pend_done[k][beat] = 1'b1;
        if (pend_stale[k]) begin
            stale_next = 1'b1;
        end else begin
            tag = pend_tag[k];
            b = pend_batch[k];
            tag_beats[tag][beat] = 1'b1;
            if (tag_beats[tag] == 4'hF) begin
                tag_out[tag] = 1'b0;
                fresh_mode = 1'b0;
                add_row(b, batch_uniq_start[b] + pend_unique[k]);
                batch_rows_done[b]++;
            end
            if (!pend_held[k] && cycle + 1 - pend_start[k] > longint'(round_trip_max))
                round_trip_max = int'(cycle + 1 - pend_start[k]);
        end
        if (pend_done[k] == 4'hF) begin
            pend_valid[k] = 1'b0;
            pend_count--;
        end
    endfunction

    task automatic drive_beat(input int tag, input int beat, input logic [255:0] data);
        west_rrsp_valid <= 1'b1;
        west_rrsp_tag   <= {5'(tag), 2'(beat)};
        west_rrsp_data  <= data;
    endtask

    task automatic drive_bogus_beat();
        west_rrsp_valid <= 1'b1;
        west_rrsp_tag   <= 7'($urandom);
        west_rrsp_data  <= {8{$urandom}};
    endtask

    // Beats are due ROUND_TRIP_MAX cycles after their read. When the beats due
    // by some deadline fill the cycles left before it, readiness is ignored
    // and the earliest deadline goes next, so no read exceeds the bound.
    function automatic logic memory_urgent();
        int     due;
        longint deadline;
        for (int k = 0; k < PENDING; k++) begin
            if (!pend_valid[k] || pend_held[k] || pend_stale[k]) continue;
            deadline = pend_start[k] + ROUND_TRIP_MAX;
            due = 0;
            for (int j = 0; j < PENDING; j++) begin
                if (pend_valid[j] && !pend_held[j] && !pend_stale[j] && pend_start[j] <= pend_start[k])
                    due += 4 - $countones(pend_done[j]);
            end
            if (deadline - cycle - 1 <= longint'(due)) return 1'b1;
        end
        return 1'b0;
    endfunction

    // the scripted batch first, else the earliest deadline among ready beats
    task automatic memory_drive();
        int     best_k;
        int     best_beat;
        longint best_start;
        int     ties;
        int     entry;
        logic   sent;
        logic   urgent;

        if (script_batch >= 0 && percent(80)) begin
            entry = script_entry[batch_script_at[script_batch] + script_position];
            sent = 1'b0;
            for (int k = 0; k < PENDING; k++) begin
                if (!sent && pend_valid[k] && !pend_stale[k] && pend_batch[k] == script_batch
                    && pend_unique[k] == entry / 4) begin
                    drive_beat(pend_tag[k], entry % 4, memory_data(pend_addr[k], entry % 4));
                    deliver_beat(k, entry % 4);
                    sent = 1'b1;
                end
            end
            if (!sent) fail($sformatf("scripted beat %0d of batch %0d has no read", script_position, script_batch));
            script_position++;
            if (script_position == batch_script_len[script_batch]) script_batch = -1;
            return;
        end

        urgent = memory_urgent();
        best_k = -1;
        best_beat = 0;
        best_start = 0;
        ties = 0;
        for (int k = 0; k < PENDING; k++) begin
            if (!pend_valid[k] || pend_held[k]) continue;
            for (int beat = 0; beat < 4; beat++) begin
                if (pend_done[k][beat] || (pend_ready[k][beat] > cycle && !urgent)) continue;
                if (best_k < 0 || pend_start[k] < best_start) begin
                    best_k = k;
                    best_beat = beat;
                    best_start = pend_start[k];
                    ties = 1;
                end else if (pend_start[k] == best_start) begin
                    ties++;
                    if ($urandom_range(ties - 1) == 0) begin
                        best_k = k;
                        best_beat = beat;
                    end
                end
            end
        end
        if (best_k < 0) begin
            west_rrsp_valid <= 1'b0;
            west_rrsp_tag   <= 7'($urandom);
            west_rrsp_data  <= {8{$urandom}};
            return;
        end
        drive_beat(pend_tag[best_k], best_beat, memory_data(pend_addr[best_k], best_beat));
        deliver_beat(best_k, best_beat);
    endtask

    // a second copy of a beat whose row still has beats outstanding
    task automatic memory_duplicate(output logic sent);
        sent = 1'b0;
        for (int k = 0; k < PENDING; k++) begin
            if (!sent && pend_valid[k] && !pend_stale[k] && pend_done[k] != 0 && pend_done[k] != 4'hF) begin
                for (int beat = 0; beat < 4; beat++) begin
                    if (!sent && pend_done[k][beat]) begin
                        drive_beat(pend_tag[k], beat, {8{$urandom}});
                        stale_next = 1'b1;
                        sent = 1'b1;
                    end
                end
            end
        end
    endtask

    // ---------------------------------------------------------------- head of the batch order
    function automatic void advance_head();
        while (head < n_batches && (batch_finished[head] || batch_abandoned[head])) head++;
        if (head != head_seen && head < n_batches) begin
            head_seen = head;
            avail_cycle = -1;
            boundary_strobe_done = 1'b0;
            strobe_policy = strobe_mix == 0 ? 0 : $urandom_range(2);
            if (strobe_after_avail && batch_pass[head] == 0) begin
                strobe_policy = 1;
                strobe_after_avail = 1'b0;
            end
            strobe_at = cycle + longint'(strobe_mix == 0 ? 0 : $urandom_range(60));
        end
    endfunction

    function automatic int held_batches();
        int held;
        held = 0;
        for (int b = 0; b < n_batches; b++)
            if (batch_opened[b] && !batch_abandoned[b] && !batch_finished[b]) held++;
        return held;
    endfunction

    function automatic logic head_forward();
        return head < n_batches && batch_pass[head] == 0;
    endfunction

    function automatic logic head_backward();
        return head < n_batches && batch_pass[head] == 1;
    endfunction

    // ---------------------------------------------------------------- one core cycle
    always @(posedge clk_core) begin
        cycle++;

        // ------------------------------------------------ reset tracking
        if (rst_prev && !rst_core_n) reset_fall = cycle;
        if (!rst_prev && rst_core_n && reset_count == 0) reset_rise = cycle;
        rst_prev = rst_core_n;
        if (!core_in_reset && reset_fall > reset_rise && cycle == reset_fall + reset_assert) begin
            core_in_reset = 1'b1;
            abandon_all();
        end
        if (core_in_reset && reset_rise > reset_fall && cycle == reset_rise + reset_release) begin
            core_in_reset = 1'b0;
            restart_after_reset();
        end
        if (stale_next && !core_in_reset) expect_stale++;
        stale_next = 1'b0;

        if (core_in_reset && cycle >= reset_fall + reset_assert) begin
            if (west_id_ready || east_grad_ready || west_rreq_valid || west_sadd_valid
                || east_pool_valid || east_pool_avail)
                fail($sformatf("core outputs active in reset (id_ready %b grad_ready %b rreq %b sadd %b pool %b avail %b)",
                               west_id_ready, east_grad_ready, west_rreq_valid, west_sadd_valid,
                               east_pool_valid, east_pool_avail));
        end

        advance_head();

        // ------------------------------------------------ ID link
        if (held_batches() < HELD_MAX) held_full_since = -1;
        else if (held_full_since < 0) held_full_since = cycle;

        if (west_id_ready && !core_in_reset) begin
            if (!enable_seen()) fail("west_id_ready high while the enable is clear");
            if (held_full_since >= 0 && cycle - held_full_since > READY_LAG && held_reported != id_batch) begin
                fail($sformatf("west_id_ready high while four batches are held (batches %0d to %0d, %0d cycles after the first ID of the last)",
                               head, id_position == 0 ? id_batch - 1 : id_batch,
                               cycle - batch_open_cycle[id_position == 0 ? id_batch - 1 : id_batch]));
                held_reported = id_batch;
            end
            if (!armed_seen()) fail("west_id_ready high before the re-arm after a core reset");
        end
        if (west_id_valid && west_id_ready && !core_in_reset) begin
            last_progress = cycle;
            if (id_batch >= n_batches) begin
                fail("ID accepted beyond the stream");
            end else begin
                if (id_position == 0) begin
                    batch_opened[id_batch] = 1'b1;
                    batch_open_cycle[id_batch] = cycle;
                    if (batch_pass[id_batch] == 0)
                        for (int s = 0; s < 32; s++)
                            for (int e = 0; e < 64; e++) psum[slot_of(id_batch)][s][e] = 32'h0;
                end
                id_position++;
                if (id_position == batch_count[id_batch]) begin
                    batch_ids_done[id_batch] = 1'b1;
                    expect_dropped += batch_dropped[id_batch];
                    expect_framing += batch_framing[id_batch];
                    id_batch++;
                    id_position = 0;
                end
            end
        end

        // ------------------------------------------------ read requests
        if (rreq_waiting && !core_in_reset) begin
            if (!west_rreq_valid || west_rreq_addr != rreq_addr_held || west_rreq_tag != rreq_tag_held)
                fail("read request changed before it was accepted");
        end
        if (west_rreq_valid && !core_in_reset && cycle < read_hold_until)
            fail($sformatf("read request %0d cycles after the core reset, inside the %0d-cycle hold",
                           cycle - reset_rise - reset_release, READ_HOLD));
        rreq_waiting   = west_rreq_valid && !west_rreq_ready;
        rreq_addr_held = west_rreq_addr;
        rreq_tag_held  = west_rreq_tag;
        if (west_rreq_valid && west_rreq_ready) accept_read();

        // ------------------------------------------------ gradients
        if (east_grad_ready && !core_in_reset) begin
            if (!armed_seen()) fail("east_grad_ready high before the re-arm after a core reset");
            if (!(head_backward() && batch_opened[head] && batch_grads[head] < 128))
                fail($sformatf("east_grad_ready high while batch %0d does not wait for gradients", head));
        end
        if (east_grad_valid && east_grad_ready && !core_in_reset && head_backward()) begin
            last_progress = cycle;
            if (east_grad_last != (batch_grads[head] == 127)) expect_framing++;
            batch_grads[head]++;
            grad_presenting = 1'b0;
            if (batch_grads[head] == 128 && batch_unique[head] == 0) finish_batch(head);
        end

        // ------------------------------------------------ scatter-add writes
        if (sadd_waiting && !core_in_reset) begin
            if (!west_sadd_valid || west_sadd_addr != sadd_addr_held || west_sadd_data != sadd_data_held)
                fail("scatter-add write changed before it was accepted");
        end
        sadd_waiting   = west_sadd_valid && !west_sadd_ready;
        sadd_addr_held = west_sadd_addr;
        sadd_data_held = west_sadd_data;
        if (west_sadd_valid && west_sadd_ready && !core_in_reset) begin
            last_progress = cycle;
            if (!(head_backward() && batch_grads[head] == 128 && batch_writes_seen[head] < 4 * batch_unique[head])) begin
                fail($sformatf("scatter-add write %09h while batch %0d expects none", 34'(west_sadd_addr), head));
            end else begin
                int           index;
                logic [33:0]  address;
                logic [511:0] expected;
                index    = batch_writes_seen[head];
                address  = unique_grad[batch_uniq_start[head] + index / 4] + 34'(index % 4);
                expected = write_expected(head, index);
                if (34'(west_sadd_addr) != address)
                    fail($sformatf("batch %0d write %0d: address %09h, expected %09h", head, index,
                                   34'(west_sadd_addr), address));
                for (int lane = 0; lane < 16; lane++) begin
                    if (west_sadd_data[32*lane +: 32] != expected[32*lane +: 32]) begin
                        fail($sformatf("batch %0d write %0d lane %0d: %08h, expected %08h", head, index, lane,
                                       west_sadd_data[32*lane +: 32], expected[32*lane +: 32]));
                        break;
                    end
                end
                if (index == 0) batch_digest_seen[head] = DIGEST_SEED;
                batch_digest_seen[head] = digest_update(batch_digest_seen[head], west_sadd_addr[37:6]);
                batch_digest_seen[head] = digest_update(batch_digest_seen[head], 32'(west_sadd_addr[39:38]));
                for (int w = 0; w < 16; w++)
                    batch_digest_seen[head] = digest_update(batch_digest_seen[head], west_sadd_data[32*w +: 32]);
                batch_writes_seen[head]++;
                if (batch_writes_seen[head] == 4 * batch_unique[head]) begin
                    if (4 * batch_unique[head] != batch_writes[head] || batch_digest_seen[head] != batch_wdigest[head])
                        fail($sformatf("batch %0d scatter-add digest %08h, model %08h", head,
                                       batch_digest_seen[head], batch_wdigest[head]));
                    finish_batch(head);
                end
            end
        end

        // ------------------------------------------------ drain strobes
        if (east_drain_strobe && !core_in_reset) begin
            if (strobe_held || pool_active) begin
                expect_strobes++;
            end else begin
                strobe_held = 1'b1;
                strobe_cycle = cycle;
            end
        end

        // ------------------------------------------------ availability
        if (!core_in_reset) begin
            if (east_pool_avail && !avail_prev) begin
                if (!(head_forward() && batch_ids_done[head] && batch_rows_done[head] == batch_unique[head]
                      && !pool_active && avail_cycle < 0))
                    fail($sformatf("east_pool_avail rose while batch %0d is not a complete forward batch", head));
                avail_cycle = cycle;
                if (!later_reads(head) && pend_count == 0) begin
                    fresh_mode = 1'b1;
                    fresh_next = 0;
                end
            end
            if (!east_pool_avail && avail_prev && !(east_pool_valid && !pool_active))
                fail("east_pool_avail fell in a cycle without the first pooled beat");
            if (east_pool_avail && pool_active)
                fail("east_pool_avail high during a drain");
        end
        avail_prev = east_pool_avail;

        // ------------------------------------------------ pooled output
        if (!core_in_reset) begin
            if (!pool_active && strobe_held && avail_cycle >= 0 && head_forward() && !east_pool_valid
                && cycle >= (strobe_cycle > avail_cycle ? strobe_cycle : avail_cycle) + DRAIN_LATENCY)
                fail($sformatf("batch %0d: no pooled beat %0d cycles after strobe (%0d) and avail (%0d)", head,
                               DRAIN_LATENCY, strobe_cycle, avail_cycle));
            if (east_pool_valid) begin
                last_progress = cycle;
                if (!pool_active) begin
                    longint start;
                    if (!(head_forward() && avail_cycle >= 0 && strobe_held)) begin
                        fail($sformatf("pooled beat without a strobed, complete forward batch (head %0d)", head));
                    end else begin
                        start = strobe_cycle > avail_cycle ? strobe_cycle : avail_cycle;
                        if (cycle - start != DRAIN_LATENCY)
                            fail($sformatf("batch %0d: first pooled beat %0d cycles after strobe/avail, expected %0d",
                                           head, cycle - start, DRAIN_LATENCY));
                        if (int'(cycle - start) > latency_max_seen) latency_max_seen = int'(cycle - start);
                        if (int'(cycle - start) < latency_min_seen) latency_min_seen = int'(cycle - start);
                    end
                    pool_active = 1'b1;
                    pool_index = 0;
                    pool_first = cycle;
                    pool_digest = DIGEST_SEED;
                    strobe_held = 1'b0;
                end
                if (head_forward()) begin
                    logic [255:0] expected;
                    expected = pooled_expected(head, pool_index);
                    for (int lane = 0; lane < 16; lane++) begin
                        if (east_pool_data[16*lane +: 16] != expected[16*lane +: 16]) begin
                            fail($sformatf("batch %0d pooled beat %0d lane %0d: %04h, expected %04h", head,
                                           pool_index, lane, east_pool_data[16*lane +: 16], expected[16*lane +: 16]));
                            break;
                        end
                    end
                    for (int w = 0; w < 8; w++) pool_digest = digest_update(pool_digest, east_pool_data[32*w +: 32]);
                end
                if (east_pool_last != (pool_index == 127))
                    fail($sformatf("east_pool_last is %b on beat %0d", east_pool_last, pool_index));
                pool_index++;
                if (pool_index == 128) begin
                    pool_active = 1'b0;
                    drains_seen++;
                    if (head_forward()) begin
                        if (batch_script_len[head] > 0 && pool_digest != batch_pdigest[head])
                            fail($sformatf("batch %0d pooled digest %08h, model %08h", head, pool_digest,
                                           batch_pdigest[head]));
                        finish_batch(head);
                    end
                end
            end else if (pool_active) begin
                fail($sformatf("pooled output paused at beat %0d", pool_index));
            end else if (east_pool_last) begin
                fail("east_pool_last without east_pool_valid");
            end
        end

        advance_head();

        // ------------------------------------------------ watchdog
        if (cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf("watchdog: no transfer for %0d cycles (head batch %0d, ID batch %0d)", STALL_LIMIT,
                           head, id_batch));
            $finish;
        end
        if (cycle > CYCLE_LIMIT) begin
            fail("watchdog: run exceeded its cycle limit");
            $finish;
        end

        // ================================================ drive the next cycle
        force_rreq_low = 1'b0;

        // core reset
        if (core_reset_request > 0 && rst_core_n) begin
            rst_core_n <= 1'b0;
            reset_length = core_reset_request;
            core_reset_request = 0;
            reset_count++;
        end else if (!rst_core_n && reset_count > 0 && reset_length > 0) begin
            reset_length--;
            if (reset_length == 0) begin
                rst_core_n <= 1'b1;
                reset_rise = cycle + 1;
            end
        end

        // ID source, which keeps its word up through a reset
        if (id_batch < id_limit && id_batch < n_batches && (id_presenting || !percent(id_gap_percent))) begin
            west_id_valid <= 1'b1;
            west_id_data  <= batch_id(id_batch, id_position);
            west_id_last  <= batch_framing[id_batch] == 0 && id_position == batch_count[id_batch] - 1;
            id_presenting = 1'b1;
        end else begin
            west_id_valid <= 1'b0;
            west_id_data  <= {$urandom, $urandom};
            west_id_last  <= 1'($urandom);
            id_presenting = 1'b0;
        end

        // memory model
        if (releasing(reset_release)) begin
            // first cycle out of reset, for a row that is not outstanding
            drive_bogus_beat();
            stale_next = 1'b1;
        end else if (releasing(0)) begin
            // first cycle after rst_core_n rises, still inside the synchronizer
            drive_bogus_beat();
        end else if (core_in_reset) begin
            west_rrsp_valid <= 1'b0;
        end else begin
            sent = 1'b0;
            if (inject_duplicates > 0 && percent(3)) begin
                memory_duplicate(sent);
                if (sent) inject_duplicates--;
            end
            if (!sent && inject_idle > 0 && pend_count == 0 && !west_rreq_valid && percent(2)) begin
                drive_bogus_beat();
                stale_next = 1'b1;
                inject_idle--;
                force_rreq_low = 1'b1;
                sent = 1'b1;
            end
            if (!sent) memory_drive();
        end

        // read and scatter-add readiness
        west_rreq_ready <= !force_rreq_low && (core_in_reset || percent(rreq_ready_percent));
        west_sadd_ready <= core_in_reset || percent(sadd_ready_percent);

        // tensor core: strobes
        east_drain_strobe <= 1'b0;
        if (releasing(0) || releasing(reset_release) || releasing(reset_release + 1)) begin
            east_drain_strobe <= 1'b1;
        end else if (strobe_after_last && !core_in_reset) begin
            east_drain_strobe <= 1'b1;
            strobe_after_last = 1'b0;
        end else if (!core_in_reset && head_forward() && batch_opened[head]) begin
            if (!strobe_held && !pool_active) begin
                if ((strobe_policy == 0 && cycle >= strobe_at)
                    || (strobe_policy == 1 && avail_cycle >= 0)
                    || (strobe_policy == 2 && avail_cycle >= 0 && cycle >= avail_cycle + (strobe_at % 40)))
                    east_drain_strobe <= 1'b1;
            end else if (pool_active && boundary_strobes > 0 && !boundary_strobe_done
                         && cycle + 1 == pool_first + 127) begin
                // A strobe with east_pool_last is ignored. It is followed either by
                // one in the next cycle, which is held, or by the next batch's
                // strobe after avail, whose latency shows whether it was ignored.
                east_drain_strobe <= 1'b1;
                boundary_strobe_done = 1'b1;
                if (boundary_strobes % 2 == 0) strobe_after_last = 1'b1;
                else strobe_after_avail = 1'b1;
                boundary_strobes--;
            end else if (double_strobes > 0 && percent(1)) begin
                east_drain_strobe <= 1'b1;
                double_strobes--;
            end
        end

        // tensor core: gradients
        if (releasing(0) || releasing(reset_release)) begin
            east_grad_valid <= 1'b1;
            east_grad_data  <= {8{$urandom}};
            east_grad_last  <= 1'b0;
        end else if (core_in_reset) begin
            east_grad_valid <= 1'b0;
        end else if (head_backward() && batch_opened[head] && batch_grads[head] < 128
                     && (grad_presenting || !percent(grad_gap_percent))) begin
            east_grad_valid <= 1'b1;
            east_grad_data  <= grad_beat[batch_grad_start[head] + batch_grads[head]];
            east_grad_last  <= batch_grad_framing[head] == 2 ? 1'b0
                             : (batch_grads[head] == 127 || (batch_grad_framing[head] == 1 && batch_grads[head] == 5));
            grad_presenting = 1'b1;
        end else begin
            east_grad_valid <= 1'b0;
            east_grad_data  <= {8{$urandom}};
            east_grad_last  <= 1'($urandom);
            grad_presenting = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Scenario helpers
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int n);
        repeat (n) @(negedge clk_core);
    endtask

    task automatic fabric_edge();
        @(negedge clk_fabric);
    endtask

    function automatic logic all_settled();
        for (int b = 0; b < n_batches; b++)
            if (!batch_finished[b] && !batch_abandoned[b]) return 1'b0;
        return id_batch >= n_batches && pend_count == 0 && !pool_active;
    endfunction

    task automatic wait_settled();
        while (!all_settled()) core_cycles(16);
        core_cycles(200);
    endtask

    task automatic wait_batch_reads(input int b, input int reads);
        while (!(batch_reads[b] >= reads || batch_finished[b] || batch_abandoned[b])) core_cycles(1);
    endtask

    task automatic write_descriptors_random();
        logic [31:0] values [48];
        for (int k = 0; k < 48; k++) begin
            values[k] = $urandom;
            ahb_write(desc_addr(k / 3, k % 3), values[k]);
        end
        for (int k = 0; k < 48; k++)
            ahb_expect(desc_addr(k / 3, k % 3), k % 3 == 2 ? rows_readback(values[k]) : values[k],
                       "random descriptor");
    endtask

    task automatic write_descriptors_real();
        for (int t = 0; t < 16; t++) begin
            ahb_write(desc_addr(t, 0), desc_row_base[t]);
            ahb_write(desc_addr(t, 1), desc_grad_base[t]);
            ahb_write(desc_addr(t, 2), desc_rows[t]);
        end
        check_descriptors("descriptor");
    endtask

    task automatic check_descriptors(input string what);
        for (int t = 0; t < 16; t++) begin
            ahb_expect(desc_addr(t, 0), desc_row_base[t], what);
            ahb_expect(desc_addr(t, 1), desc_grad_base[t], what);
            ahb_expect(desc_addr(t, 2), rows_readback(desc_rows[t]), what);
            ahb_expect(desc_addr(t, 3), 32'h0, what);
        end
    endtask

    // counters come through the status crossing, so wait for fresh snapshots
    task automatic check_counters(input string what);
        logic [31:0] batches;
        logic [31:0] errors;
        repeat (40) fabric_edge();
        ahb_read(REG_STAT_BATCH, batches);
        ahb_read(REG_STAT_ERROR, errors);
        $display("%s: STAT_BATCH %08h STAT_ERROR %08h (expected batches %0d dropped %0d stale %0d strobes %0d framing %0d)",
                 what, batches, errors, expect_batches, expect_dropped, expect_stale, expect_strobes, expect_framing);
        if (batches[15:0] != 16'(expect_batches)) fail($sformatf("%s: batches %0d, expected %0d", what, batches[15:0], expect_batches));
        if (batches[31:16] != 16'(expect_dropped)) fail($sformatf("%s: dropped IDs %0d, expected %0d", what, batches[31:16], expect_dropped));
        if (errors[15:0] != 16'(expect_stale)) fail($sformatf("%s: stale beats %0d, expected %0d", what, errors[15:0], expect_stale));
        if (errors[23:16] != 8'(expect_strobes)) fail($sformatf("%s: strobes ignored %0d, expected %0d", what, errors[23:16], expect_strobes));
        if (errors[31:24] != 8'(expect_framing)) fail($sformatf("%s: framing errors %0d, expected %0d", what, errors[31:24], expect_framing));
    endtask

    task automatic check_status(input logic [2:0] expected, input string what);
        logic [31:0] data;
        repeat (40) fabric_edge();
        ahb_read(REG_STATUS, data);
        if (data != {29'b0, expected}) fail($sformatf("%s: STATUS %08h, expected %08h", what, data, {29'b0, expected}));
    endtask

    task automatic wait_status_idle();
        logic [31:0] data;
        int tries;
        tries = 0;
        do begin
            repeat (20) fabric_edge();
            ahb_read(REG_STATUS, data);
            tries++;
        end while (data[2:0] != 3'b000 && tries < 500);
        if (data[2:0] != 3'b000) fail($sformatf("STATUS stays %08h with the enable clear and the core idle", data));
    endtask

    // the caller's next transfer starts in the first cycle after the release
    task automatic fabric_reset();
        fabric_edge();
        ahb_hresetn = 1'b0;
        ctrl_enable = 1'b0;
        ctrl_change_time = $realtime;
        repeat (6) fabric_edge();
        ahb_hresetn = 1'b1;
    endtask

    task automatic set_enable(input logic value);
        fabric_edge();
        ahb_write(REG_CTRL, {31'b0, value});
    endtask

    task automatic start_up();
        fabric_edge();
        ahb_expect(REG_CTRL, 32'h0, "CTRL after reset");
        ahb_expect(REG_STATUS, 32'h0, "STATUS after reset");
        write_descriptors_random();
        write_descriptors_real();
    endtask

    task automatic finish_run();
        wait_settled();
        check_counters("end of run");
        set_enable(1'b0);
        wait_status_idle();
        for (int b = 0; b < n_batches; b++) begin
            if (!batch_finished[b] && !batch_abandoned[b]) fail($sformatf("batch %0d never finished", b));
        end
        $display("drains %0d, drain latency %0d..%0d, longest read round trip %0d cycles, %0d read tags checked in order",
                 drains_seen, latency_min_seen, latency_max_seen, round_trip_max, fresh_checked);
        if (round_trip_max > ROUND_TRIP_MAX)
            fail($sformatf("memory model round trip %0d exceeds %0d", round_trip_max, ROUND_TRIP_MAX));
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d failures", failures);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    task automatic run_traffic();
        set_enable(1'b1);
        check_status(3'b111, "STATUS while enabled");
        id_limit = n_batches;
    endtask

    task automatic scenario_workload();
        int     steady_first;
        real    batch_cycles;
        run_traffic();
        wait_settled();
        steady_first = 2;
        batch_cycles = real'(batch_done_cycle[n_batches - 1] - batch_done_cycle[steady_first - 1])
                     / real'(n_batches - steady_first);
        $display("FIGURE batch_cycles %0.1f", batch_cycles);
        $display("FIGURE sort_lanes %0d", SORT_LANES);
        $display("FIGURE drain_latency_max %0d", latency_max_seen);
        $display("FIGURE drain_latency_min %0d", latency_min_seen);
    endtask

    task automatic scenario_descriptor_lock();
        logic [31:0] data;
        logic [31:0] spare;

        // register map corners
        ahb_expect(12'h010, 32'h0, "unmapped offset");
        ahb_write(12'h010, 32'hFFFF_FFFF);
        ahb_expect(12'h010, 32'h0, "unmapped offset after a write");
        ahb_expect(12'hFFC, 32'h0, "unmapped offset");
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        ahb_expect(REG_STATUS, 32'h0, "STATUS after a write");
        ahb_queue(1'b1, desc_addr(15, 0), 32'h1234_5678, 3'b000);
        ahb_queue(1'b1, desc_addr(15, 0), 32'h1234_5678, 3'b001);
        ahb_queue(1'b0, desc_addr(15, 0), '0, 3'b000);
        ahb_queue(1'b1, desc_addr(15, 0) + 12'd2, 32'h1234_5678);
        ahb_queue(1'b0, desc_addr(15, 0) + 12'd1, '0);
        ahb_run();
        for (int k = 0; k < 5; k++)
            if (!ahb_q_error[k]) fail($sformatf("narrow or unaligned transfer %0d without ERROR", k));
        ahb_expect(desc_addr(15, 0), desc_row_base[15], "descriptor after refused narrow writes");

        // an enable set while the core is in reset stays pending, so the lock holds
        @(negedge clk_core);
        core_reset_request = 300;
        while (!core_in_reset) @(negedge clk_core);
        fabric_edge();
        ahb_queue(1'b1, REG_CTRL, 32'h1);
        ahb_queue(1'b1, REG_CTRL, 32'h0);
        ahb_run();
        repeat (8) fabric_edge();
        ahb_expect(REG_STATUS, 32'h4, "STATUS with an enable pending in a core reset");
        ahb_write(desc_addr(15, 0), 32'h0BAD_0003, 1'b1);
        while (core_in_reset) @(negedge clk_core);
        check_status(3'b100, "STATUS with an enable still pending after the core reset");
        set_enable(1'b1);
        check_status(3'b111, "STATUS after the enable is set again");
        set_enable(1'b0);
        wait_status_idle();
        ahb_expect(desc_addr(15, 0), desc_row_base[15], "descriptor after a refused write");

        // writes refused while enabled and busy
        set_enable(1'b1);
        check_status(3'b111, "STATUS while enabled");
        id_limit = 1;
        wait_batch_reads(0, 8);
        ahb_write(desc_addr(0, 0), ~desc_row_base[0], 1'b1);
        ahb_write(desc_addr(0, 1), ~desc_grad_base[0], 1'b1);
        ahb_write(desc_addr(0, 2), 32'h8000_0001, 1'b1);
        ahb_write(desc_addr(9, 2), 32'h8000_0001, 1'b1);
        check_descriptors("descriptor after refused writes");

        // enable cleared and a descriptor written in the next transfer
        fabric_edge();
        ahb_queue(1'b1, REG_CTRL, 32'h0);
        ahb_queue(1'b1, desc_addr(0, 0), 32'h0BAD_0000);
        ahb_run();
        if (!ahb_q_error[1]) fail("descriptor write right after clearing the enable was not refused");
        ahb_read(REG_STATUS, data);
        if (data[2:0] != 3'b110) fail($sformatf("STATUS %08h while the core finishes, expected active and lock", data));
        while (!batch_finished[0]) core_cycles(16);
        wait_status_idle();
        ahb_write(desc_addr(12, 0), 32'h5A5A_0001);
        ahb_expect(desc_addr(12, 0), 32'h5A5A_0001, "descriptor written while idle");
        ahb_write(desc_addr(12, 0), desc_row_base[12]);

        // enable set and cleared, then a descriptor write
        fabric_edge();
        ahb_queue(1'b1, REG_CTRL, 32'h1);
        ahb_queue(1'b1, REG_CTRL, 32'h0);
        ahb_queue(1'b1, desc_addr(0, 0), 32'h0BAD_0001);
        ahb_run();
        if (!ahb_q_error[2]) fail("descriptor write right after an enable pulse was not refused");
        wait_status_idle();
        check_descriptors("descriptor after the enable pulse");

        // fabric reset in mid-batch
        set_enable(1'b1);
        id_limit = 2;
        wait_batch_reads(1, 8);
        fabric_reset();
        ahb_queue(1'b0, REG_STAT_BATCH, '0);
        ahb_queue(1'b1, desc_addr(15, 0), 32'h0BAD_0002);
        ahb_queue(1'b0, desc_addr(15, 0), '0);
        ahb_queue(1'b0, REG_CTRL, '0);
        ahb_run();
        if (ahb_q_rdata[0] != 32'h0) fail("STAT_BATCH not cleared by the fabric reset");
        if (!ahb_q_error[1]) fail("descriptor write in the first cycle after a fabric reset, core busy, was not refused");
        if (ahb_q_rdata[2] != desc_row_base[15]) fail("descriptor changed by a refused write after fabric reset");
        if (ahb_q_rdata[3] != 32'h0) fail("CTRL not cleared by the fabric reset");
        id_limit = 3;
        while (!batch_finished[1]) core_cycles(16);
        core_cycles(2000);
        if (batch_opened[2]) fail("a new batch was taken after a fabric reset without the enable");
        wait_status_idle();

        // fabric reset while idle, then write and read in its first cycle
        fabric_reset();
        spare = 32'h6B1D_0003;
        ahb_queue(1'b1, desc_addr(15, 0), spare);
        ahb_queue(1'b0, desc_addr(15, 0), '0);
        ahb_queue(1'b1, REG_CTRL, 32'h1);
        ahb_queue(1'b0, REG_CTRL, '0);
        ahb_run();
        if (ahb_q_error[0] || ahb_q_rdata[1] != spare) fail("write and read in the first cycle after a fabric reset failed");
        if (ahb_q_error[2] || ahb_q_rdata[3] != 32'h1) fail("CTRL write in the second cycle after a fabric reset failed");
        desc_row_base[15] = spare;
        check_descriptors("descriptor kept through fabric resets");
        id_limit = n_batches;
    endtask

    task automatic core_reset_at(input int length, input int next_limit, input int rearm_wait);
        logic [31:0] stat_before;
        logic [31:0] stat_during;
        logic [31:0] stat_after;
        int          batches_at_reset;
        fabric_edge();
        ahb_read(REG_STAT_BATCH, stat_before);
        @(negedge clk_core);
        core_reset_request = length;
        while (!core_in_reset) @(negedge clk_core);
        batches_at_reset = expect_batches;
        id_limit = next_limit;

        // status read while the core is in reset
        fabric_edge();
        ahb_read(REG_STAT_BATCH, stat_during);
        if (stat_during[15:0] < stat_before[15:0] || stat_during[15:0] > 16'(batches_at_reset))
            fail($sformatf("STAT_BATCH %08h read during a core reset is not a completed snapshot", stat_during));

        // the enable cleared in a core reset locks the descriptors for four cycles only
        if (length >= 200) begin
            ahb_queue(1'b1, REG_CTRL, 32'h0);
            ahb_queue(1'b1, desc_addr(15, 0), 32'h0BAD_0004);
            ahb_run();
            if (!ahb_q_error[1]) fail("descriptor write right after clearing the enable in a core reset was not refused");
            repeat (8) fabric_edge();
            ahb_expect(REG_STATUS, 32'h0, "STATUS with the enable clear in a core reset");
            desc_row_base[15] = 32'h600D_0004;
            ahb_write(desc_addr(15, 0), desc_row_base[15]);
            ahb_expect(desc_addr(15, 0), desc_row_base[15], "descriptor written in a core reset");
        end
        if (rst_core_n) fail("the register accesses outlasted the core reset");
        while (core_in_reset) @(negedge clk_core);
        fabric_edge();
        ahb_read(REG_STAT_BATCH, stat_after);
        if (stat_after[15:0] != 0 && (stat_after[15:0] < stat_before[15:0] || stat_after[15:0] > 16'(batches_at_reset)))
            fail($sformatf("STAT_BATCH %08h read after a core reset is neither the old nor a new snapshot", stat_after));

        // stale beats, then the re-arm; the senders hold their transfers meanwhile
        while (pend_count != 0) core_cycles(1);
        check_counters("after core reset");
        core_cycles(rearm_wait);
        fabric_edge();
        ahb_queue(1'b1, REG_CTRL, 32'h0);
        ahb_queue(1'b1, REG_CTRL, 32'h1);
        ahb_run();
    endtask

    // The first reset waits long before the re-arm, to hold the senders off.
    // The others re-arm at once, so that a short batch reaches translation
    // inside the read hold.
    task automatic scenario_core_reset();
        strobe_mix = 1;
        run_traffic();

        // during the reads of batch 0, with batch 1 open
        id_limit = 2;
        while (!(batch_opened[1] && batch_reads[0] >= 20)) core_cycles(1);
        core_reset_at(200, 6, 1500);

        // during the scatter-adds of batch 5
        while (!(batch_writes_seen[5] >= 100 || batch_finished[5])) core_cycles(1);
        core_reset_at(20, 9, 0);

        // during the gradients of batch 8
        while (!(batch_grads[8] >= 40 || batch_finished[8])) core_cycles(1);
        core_reset_at(30, n_batches, 0);

        // idle, with the synchronizer bypassed
        wait_settled();
        core_reset_bypassed(20);
    endtask

    // With scan_mode at 1 the core reset follows rst_core_n, so the core is
    // reset at the first edge that samples the port low and runs from the
    // first edge that samples it high. scan_en stays at 0, as in a capture
    // cycle, so the clock gates keep their function.
    task automatic core_reset_bypassed(input int length);
        int waited;
        @(negedge clk_core);
        scan_mode     = 1'b1;
        reset_assert  = BYPASS_ASSERT;
        reset_release = BYPASS_RELEASE;
        core_cycles(4);
        core_reset_request = length;
        while (!core_in_reset) @(negedge clk_core);
        while (core_in_reset) @(negedge clk_core);

        // status handshake and re-arm, both with scan_mode still at 1
        check_counters("after a core reset with scan_mode at 1");
        fabric_edge();
        ahb_queue(1'b1, REG_CTRL, 32'h0);
        ahb_queue(1'b1, REG_CTRL, 32'h1);
        ahb_run();
        waited = 0;
        while (!west_id_ready && waited < 32) begin
            core_cycles(1);
            waited++;
        end
        if (!west_id_ready) fail("west_id_ready stays low after the re-arm with scan_mode at 1");

        @(negedge clk_core);
        scan_mode     = 1'b0;
        reset_assert  = RESET_ASSERT;
        reset_release = RESET_RELEASE;
    endtask

    task automatic scenario_backpressure();
        id_gap_percent     = 30;
        rreq_ready_percent = 55;
        sadd_ready_percent = 45;
        grad_gap_percent   = 30;
        latency_min        = 1;
        latency_max        = 127;
        strobe_mix         = 1;
        double_strobes     = 6;
        boundary_strobes   = 4;
        inject_duplicates  = 12;
        run_traffic();
    endtask

    task automatic scenario_invalid_ids();
        strobe_mix = 1;
        for (int b = 0; b < n_batches; b++) begin
            if (batch_pass[b] == 1) batch_grad_framing[b] = (b % 3 == 1) ? 1 : (b % 3 == 2) ? 2 : 0;
        end
        inject_idle = 4;
        run_traffic();
    endtask

    task automatic scenario_directed();
        strobe_mix         = 1;
        rreq_ready_percent = 85;
        sadd_ready_percent = 85;
        id_gap_percent     = 10;
        grad_gap_percent   = 10;
        run_traffic();
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        core_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
        core_low  = period_ns - core_high;

        for (int b = 0; b < MAX_BATCHES; b++) begin
            batch_opened[b] = 1'b0;
            batch_ids_done[b] = 1'b0;
            batch_finished[b] = 1'b0;
            batch_abandoned[b] = 1'b0;
            batch_reads[b] = 0;
            batch_rows_done[b] = 0;
            batch_grads[b] = 0;
            batch_writes_seen[b] = 0;
            batch_grad_framing[b] = 0;
            batch_done_cycle[b] = 0;
        end
        for (int k = 0; k < PENDING; k++) pend_valid[k] = 1'b0;
        for (int t = 0; t < 32; t++) begin
            tag_out[t] = 1'b0;
            tag_beats[t] = '0;
        end

        load_arithmetic();
        load_case({"tests/cases/", test_name, ".vec"});
        $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);

        // resets
        repeat (8) @(negedge clk_fabric);
        ahb_hresetn = 1'b1;
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (40) @(negedge clk_core);
        last_progress = cycle;

        start_up();
        case (test_name)
            "workload": begin
                rreq_ready_percent = 100;
                sadd_ready_percent = 100;
                latency_min = 64;
                latency_max = 120;
                scenario_workload();
            end
            "descriptor_lock": scenario_descriptor_lock();
            "core_reset":      scenario_core_reset();
            "backpressure":    scenario_backpressure();
            "invalid_ids":     scenario_invalid_ids();
            "unique", "repeats", "hot_id", "bwd_then_fwd", "beat_order", "batch_order":
                scenario_directed();
            default: begin
                fail($sformatf("unknown test %s", test_name));
                $finish;
            end
        endcase
        finish_run();
    end

endmodule

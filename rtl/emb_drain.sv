// ----------------------------------------------------------------------------
// emb_drain.sv   pooled output sequencing with fixed drain latency
// ----------------------------------------------------------------------------

module emb_drain (
    input  logic       clk,
    input  logic       rst,

    input  logic       strobe,
    input  logic       sums_complete,

    output logic       avail,
    output logic       drain_read,
    output logic [6:0] drain_entry,
    output logic       pool_capture,
    output logic       pool_valid_next,
    output logic       pool_last_next,
    output logic       drain_done,
    output logic       strobe_ignored,
    output logic       busy
);

    // ------------------------------------------------------------------------
    // Strobe handling
    // ------------------------------------------------------------------------

    logic pending;
    logic active;
    logic done_seen;
    logic avail_seen;
    logic accept;
    logic start;

    // Avail is looked at one cycle late so that a held strobe and a strobe
    // on an available batch both reach the first beat six cycles after
    // max(strobe, avail rise) at the ports.
    assign accept = strobe && !pending && !active && !done_seen;
    assign start  = (pending || accept) && avail_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending        <= 1'b0;
            active         <= 1'b0;
            done_seen      <= 1'b0;
            avail_seen     <= 1'b0;
            strobe_ignored <= 1'b0;
        end else begin
            avail_seen     <= avail;
            done_seen      <= drain_done;
            strobe_ignored <= strobe && !accept;

            if (start) begin
                pending <= 1'b0;
                active  <= 1'b1;
            end else if (accept) begin
                pending <= 1'b1;
            end

            if (drain_done) begin
                active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry reads, sample and beat order
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_read  <= 1'b0;
            drain_entry <= 7'd0;
        end else if (start) begin
            drain_read  <= 1'b1;
            drain_entry <= 7'd0;
        end else if (drain_read) begin
            drain_entry <= drain_entry + 7'd1;
            if (drain_entry == 7'd127) begin
                drain_read <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat timing: read, operand, rounding, port
    // ------------------------------------------------------------------------

    logic [3:1] read_delay;
    logic [3:1] first_delay;
    logic [3:1] last_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_delay  <= '0;
            first_delay <= '0;
            last_delay  <= '0;
            drain_done  <= 1'b0;
        end else begin
            read_delay  <= {read_delay[2:1], drain_read};
            first_delay <= {first_delay[2:1], drain_read && (drain_entry == 7'd0)};
            last_delay  <= {last_delay[2:1], drain_read && (drain_entry == 7'd127)};
            drain_done  <= last_delay[3];
        end
    end

    assign pool_capture    = read_delay[2];
    assign pool_valid_next = read_delay[3];
    assign pool_last_next  = last_delay[3];

    // ------------------------------------------------------------------------
    // Availability, from completion to the first pooled beat
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            avail <= 1'b0;
        end else if (sums_complete) begin
            avail <= 1'b1;
        end else if (first_delay[3]) begin
            avail <= 1'b0;
        end
    end

    // A held strobe alone is no batch, so it leaves the core idle and the
    // descriptors writable.
    assign busy = avail || active;

endmodule

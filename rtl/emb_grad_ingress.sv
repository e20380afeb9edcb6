// ----------------------------------------------------------------------------
// emb_grad_ingress.sv   gradient beats into the partial-sum buffer
// ----------------------------------------------------------------------------

module emb_grad_ingress (
    input  logic       clk,
    input  logic       rst,

    input  logic       psum_owner_bwd_grad,
    input  logic       combine_done,

    // port register contents, a beat taken at the port
    input  logic       beat_valid,
    input  logic       beat_last,
    output logic       ready,

    output logic       grad_write,
    output logic [6:0] grad_entry,
    output logic       grad_done,
    output logic       grad_framing_error,
    output logic       busy
);

    logic [7:0] beat_count;
    logic [8:0] beats_committed;
    logic       taken;
    logic [2:1] release_delay;

    assign grad_write = beat_valid;
    assign grad_entry = beat_count[6:0];

    // Beats in the port register and a beat that may be taken under the
    // present ready both count, so ready falls in time for the 128th beat.
    assign beats_committed = {1'b0, beat_count} + {8'd0, beat_valid} + {8'd0, ready};

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_count         <= 8'd0;
            taken              <= 1'b0;
            ready              <= 1'b0;
            grad_done          <= 1'b0;
            grad_framing_error <= 1'b0;
            release_delay      <= '0;
        end else begin
            grad_done          <= 1'b0;
            grad_framing_error <= 1'b0;
            release_delay      <= {release_delay[1], combine_done};

            if (beat_valid) begin
                beat_count         <= beat_count + 8'd1;
                grad_framing_error <= beat_last != (beat_count == 8'd127);
                if (beat_count == 8'd127) begin
                    taken     <= 1'b1;
                    grad_done <= 1'b1;
                end
            end

            // Control moves the buffer on after combine_done, so the next
            // batch's intake waits two cycles for the ownership levels.
            if (release_delay[2]) begin
                taken      <= 1'b0;
                beat_count <= 8'd0;
            end

            ready <= psum_owner_bwd_grad && !taken && (beats_committed < 9'd128);
        end
    end

    assign busy = (beat_count != 8'd0) || taken;

endmodule

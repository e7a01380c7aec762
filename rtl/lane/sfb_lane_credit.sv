// ============================================================================
// sfb_lane_credit.sv: lane credit register and status pulses
// ============================================================================

module sfb_lane_credit (
    input  logic         clk,
    input  logic         rst_n,

    // Candidates, settled early
    input  logic [9:0]   end_words,
    input  logic [9:0]   free_words,
    input  logic         credit_return,
    output logic [10:0]  credit_end,
    output logic [10:0]  credit_free,
    output logic [10:0]  credit_none,

    // Picked by the window compare
    input  logic [10:0]  credit_next,
    input  logic         stall_event,
    input  logic         rule_error,

    output logic         credit_valid,
    output logic [12:0]  credit_count,
    output logic         stall,
    output logic         fill_error
);

    logic [9:0]  end_total;
    logic [9:0]  free_total;

    // The sums are formed before the shrink outcome is known. A shrink frees at
    // most the whole buffer, so every sum stays below 8,192 entries.
    assign end_total   = end_words + {9'd0, credit_return};
    assign free_total  = free_words + {9'd0, credit_return};
    assign credit_end  = {(end_total != 10'd0), end_total};
    assign credit_free = {1'b1, free_total};
    assign credit_none = {credit_return, 9'd0, credit_return};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_valid <= 1'b0;
            credit_count <= 13'd0;
            stall        <= 1'b0;
            fill_error   <= 1'b0;
        end else begin
            credit_valid <= credit_next[10];
            credit_count <= {credit_next[9:0], 3'b000};
            stall        <= stall_event;
            fill_error   <= rule_error;
        end
    end

endmodule

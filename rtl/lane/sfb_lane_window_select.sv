// ============================================================================
// sfb_lane_window_select.sv: late window compare and outcome pick
// ============================================================================

module sfb_lane_window_select #(
    parameter int STATE_BITS = 57
) (
    input  logic [15:0]           largest_key,
    input  logic [1:0][15:0]      bank_last,

    // Bank pins for each compare outcome
    input  logic [3:0][1:0]       outcome_ce,
    input  logic [3:0][1:0]       outcome_we,
    input  logic [3:0][1:0][7:0]  outcome_addr,

    // Search controls for each compare outcome
    input  logic [3:0]            outcome_done,
    input  logic [3:0]            outcome_advance,
    input  logic [3:0]            outcome_take,
    input  logic [3:0]            outcome_take_start,
    input  logic [3:0]            outcome_shrink_free,
    input  logic [3:0]            outcome_shrink_end,
    input  logic [3:0]            outcome_stall,

    // Returned credit for a closing shrink, a freeing advance, and neither
    input  logic [10:0]           credit_end,
    input  logic [10:0]           credit_free,
    input  logic [10:0]           credit_none,

    // Window state for a new pass, an advance, and a hold
    input  logic [STATE_BITS-1:0] start_state,
    input  logic [STATE_BITS-1:0] advanced_state,
    input  logic [STATE_BITS-1:0] held_state,

    output logic [1:0]            bank_ce,
    output logic [1:0]            bank_we,
    output logic [1:0][7:0]       bank_addr,
    output logic                  done,
    output logic                  take,
    output logic                  take_start,
    output logic                  shrink_free,
    output logic                  shrink_end,
    output logic                  stall,
    output logic [10:0]           credit_next,
    output logic [STATE_BITS-1:0] next_state
);

    // ========================================================================
    // Compare on rd_out
    // ========================================================================

    logic [1:0]  above;

    assign above[0] = largest_key > bank_last[0];
    assign above[1] = largest_key > bank_last[1];

    // ========================================================================
    // Outcome pick
    // ========================================================================

    // The outcome index is {above[1], above[0]}. Nested selects keep a result
    // known when a bank that was not read leaves its compare bit unknown,
    // because every outcome then agrees on that bit.
    function automatic logic pick(input logic [3:0] outcome, input logic [1:0] index);
        return index[1] ? (index[0] ? outcome[3] : outcome[2])
                        : (index[0] ? outcome[1] : outcome[0]);
    endfunction

    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign bank_ce[b] = pick({outcome_ce[3][b], outcome_ce[2][b], outcome_ce[1][b], outcome_ce[0][b]}, above);
        assign bank_we[b] = pick({outcome_we[3][b], outcome_we[2][b], outcome_we[1][b], outcome_we[0][b]}, above);

        for (genvar i = 0; i < 8; i++) begin : g_addr
            assign bank_addr[b][i] = pick({outcome_addr[3][b][i], outcome_addr[2][b][i],
                                           outcome_addr[1][b][i], outcome_addr[0][b][i]}, above);
        end
    end

    logic  advance;

    assign done        = pick(outcome_done, above);
    assign advance     = pick(outcome_advance, above);
    assign take        = pick(outcome_take, above);
    assign take_start  = pick(outcome_take_start, above);
    assign shrink_free = pick(outcome_shrink_free, above);
    assign shrink_end  = pick(outcome_shrink_end, above);
    assign stall       = pick(outcome_stall, above);

    // ========================================================================
    // Credit select
    // ========================================================================

    always_comb begin
        if (shrink_end) begin
            credit_next = credit_end;
        end else if (shrink_free) begin
            credit_next = credit_free;
        end else begin
            credit_next = credit_none;
        end
    end

    // ========================================================================
    // Window state select
    // ========================================================================

    always_comb begin
        if (take_start) begin
            next_state = start_state;
        end else if (advance) begin
            next_state = advanced_state;
        end else begin
            next_state = held_state;
        end
    end

endmodule

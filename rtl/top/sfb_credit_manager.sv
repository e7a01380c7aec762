// ============================================================================
// sfb_credit_manager.sv: lane credit balances and credit port registers
// ============================================================================

module sfb_credit_manager #(
    parameter int NUM_LANES = 8
) (
    input  logic                       clk,
    input  logic                       core_reset_n,
    input  logic                       credit_reset_n,

    input  logic                       beat_valid,
    input  logic [2:0]                 beat_lane,
    output logic                       beat_drop,

    input  logic [NUM_LANES-1:0]       lane_credit_valid,
    input  logic [NUM_LANES-1:0][12:0] lane_credit_count,

    output logic [NUM_LANES-1:0]       credit_valid,
    output logic [13*NUM_LANES-1:0]    credit_count,

    output logic [NUM_LANES-1:0]       lane_overflow,
    output logic [NUM_LANES-1:0][12:0] lane_balance
);

    localparam logic [9:0] FULL_BALANCE = 10'd512;

    logic [NUM_LANES-1:0]       beat_select;
    logic [NUM_LANES-1:0]       has_credit;
    logic [NUM_LANES-1:0]       overflow;
    logic [NUM_LANES-1:0]       charged;
    logic [NUM_LANES-1:0]       port_valid;
    logic [NUM_LANES-1:0][9:0]  port_count;
    logic [NUM_LANES-1:0][9:0]  balance;
    logic [NUM_LANES-1:0][9:0]  returned;

    // ------------------------------------------------------------------------
    // Credit port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!credit_reset_n) begin
            port_valid <= '0;
        end else begin
            port_valid <= lane_credit_valid;
        end
    end

    // Credit is returned in whole words, so a lane's three low count bits
    // are always 0 and only the word count is registered.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            port_count[lane] <= lane_credit_count[lane][12:3];
        end
    end

    assign credit_valid = port_valid & {NUM_LANES{core_reset_n}};

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_port
        assign credit_count[13*lane +: 13] = {port_count[lane], 3'b000};
    end

    // ------------------------------------------------------------------------
    // Overflow decision
    // ------------------------------------------------------------------------

    // Balances are kept in words of eight entries
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_decision
        assign beat_select[lane]  = beat_valid && (beat_lane == 3'(lane));
        assign has_credit[lane]   = |balance[lane];
        assign overflow[lane]     = beat_select[lane] && !has_credit[lane];
        assign charged[lane]      = beat_select[lane] && has_credit[lane];
        assign returned[lane]     = port_valid[lane] ? port_count[lane] : 10'd0;
        assign lane_balance[lane] = {balance[lane], 3'b000};
    end

    assign beat_drop = |overflow;

    // ------------------------------------------------------------------------
    // Balances
    // ------------------------------------------------------------------------

    // A returned count is added from the port register, one edge after it is
    // loaded, so that the wire from the lane and the adder get a cycle each.
    // The streamer learns of the credit only at the port, so every fill beat
    // that relies on it is decided after it has been added.
    always_ff @(posedge clk) begin
        if (!credit_reset_n) begin
            balance       <= {NUM_LANES{FULL_BALANCE}};
            lane_overflow <= '0;
        end else begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                balance[lane] <= balance[lane] + returned[lane] - 10'(charged[lane]);
            end
            lane_overflow <= overflow;
        end
    end

endmodule

// ============================================================================
// sfb_fill_demux.sv: fill port register, repeater and lane select
// ============================================================================

module sfb_fill_demux #(
    parameter int NUM_LANES = 8
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 core_reset_n,
    input  logic                 fill_reset_n,

    input  logic                 fill_valid,
    output logic                 fill_ready,
    input  logic [2:0]           fill_lane,
    input  logic [3:0]           fill_fiber,
    input  logic [3:0]           fill_count,
    input  logic                 fill_first,
    input  logic                 fill_last,
    input  logic [255:0]         fill_data,

    output logic                 beat_valid,
    output logic [2:0]           beat_lane,
    input  logic                 beat_drop,

    output logic [NUM_LANES-1:0] lane_fill_valid,
    output logic                 lane_fill_drop,
    output logic [3:0]           lane_fill_fiber,
    output logic [3:0]           lane_fill_count,
    output logic                 lane_fill_first,
    output logic                 lane_fill_last,
    output logic [255:0]         lane_fill_data
);

    logic         ready_reg;
    logic         fill_accept;
    logic         west_clk;
    logic         repeater_clk;
    logic [3:0]   west_fiber;
    logic [3:0]   west_count;
    logic         west_first;
    logic         west_last;
    logic [255:0] west_data;

    // ------------------------------------------------------------------------
    // West register
    // ------------------------------------------------------------------------

    assign fill_ready  = ready_reg & core_reset_n;
    assign fill_accept = fill_valid & fill_ready;

    always_ff @(posedge clk) begin
        if (!fill_reset_n) begin
            ready_reg  <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            ready_reg  <= 1'b1;
            beat_valid <= fill_accept;
        end
    end

    sfb_clock_gate u_west_gate (
        .clk       (clk),
        .enable    (fill_accept),
        .scan_en   (scan_en),
        .gated_clk (west_clk)
    );

    always_ff @(posedge west_clk) begin
        beat_lane  <= fill_lane;
        west_fiber <= fill_fiber;
        west_count <= fill_count;
        west_first <= fill_first;
        west_last  <= fill_last;
        west_data  <= fill_data;
    end

    // ------------------------------------------------------------------------
    // Repeater register
    // ------------------------------------------------------------------------

    // A beat for a lane index at or above NUM_LANES sets no valid bit, and
    // the credit manager neither charges nor counts it, so it is dropped
    // without a trace.
    always_ff @(posedge clk) begin
        if (!fill_reset_n) begin
            lane_fill_valid <= '0;
        end else begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                lane_fill_valid[lane] <= beat_valid && (beat_lane == 3'(lane));
            end
        end
    end

    sfb_clock_gate u_repeater_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .scan_en   (scan_en),
        .gated_clk (repeater_clk)
    );

    always_ff @(posedge repeater_clk) begin
        lane_fill_drop  <= beat_drop;
        lane_fill_fiber <= west_fiber;
        lane_fill_count <= west_count;
        lane_fill_first <= west_first;
        lane_fill_last  <= west_last;
        lane_fill_data  <= west_data;
    end

endmodule

// ============================================================================
// sfb_probe_broadcast.sv: probe port register and all-lanes ready
// ============================================================================

module sfb_probe_broadcast #(
    parameter int NUM_LANES = 8
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 core_reset_n,
    input  logic                 probe_reset_n,

    input  logic                 probe_valid,
    output logic                 probe_ready,
    input  logic [63:0]          probe_key,
    input  logic [3:0]           probe_key_valid,
    input  logic [3:0]           probe_fiber,
    input  logic [15:0]          probe_tag,
    input  logic                 probe_last,
    input  logic                 probe_shrink,

    input  logic [NUM_LANES-1:0] lane_probe_room,

    output logic                 lane_probe_valid,
    output logic [63:0]          lane_probe_key,
    output logic [3:0]           lane_probe_key_valid,
    output logic [3:0]           lane_probe_fiber,
    output logic [15:0]          lane_probe_tag,
    output logic                 lane_probe_last,
    output logic                 lane_probe_shrink,

    output logic                 probe_stall
);

    logic ready_reg;
    logic port_active;
    logic probe_accept;
    logic west_clk;

    // ------------------------------------------------------------------------
    // Ready and west register
    // ------------------------------------------------------------------------

    assign probe_ready  = ready_reg & core_reset_n;
    assign probe_accept = probe_valid & probe_ready;

    // A lane's probe_room falls at edge t and ready_reg follows at t + 1, so
    // the beats accepted at t and t + 1 still reach that lane. The lane takes
    // up to three. Stall counting starts with port_active, one edge after the
    // first ready_reg after reset, so the release cycles are not counted. A
    // stall needs ready_reg low, so counting from that first ready_reg itself
    // would count nothing more, and port_active stays off the lanes' room path.
    always_ff @(posedge clk) begin
        if (!probe_reset_n) begin
            ready_reg        <= 1'b0;
            port_active      <= 1'b0;
            lane_probe_valid <= 1'b0;
            probe_stall      <= 1'b0;
        end else begin
            ready_reg        <= &lane_probe_room;
            port_active      <= port_active | ready_reg;
            lane_probe_valid <= probe_accept;
            probe_stall      <= probe_valid && !ready_reg && port_active;
        end
    end

    sfb_clock_gate u_west_gate (
        .clk       (clk),
        .enable    (probe_accept),
        .scan_en   (scan_en),
        .gated_clk (west_clk)
    );

    // Drives every lane directly, one cycle across the lane row
    always_ff @(posedge west_clk) begin
        lane_probe_key       <= probe_key;
        lane_probe_key_valid <= probe_key_valid;
        lane_probe_fiber     <= probe_fiber;
        lane_probe_tag       <= probe_tag;
        lane_probe_last      <= probe_last;
        lane_probe_shrink    <= probe_shrink;
    end

endmodule

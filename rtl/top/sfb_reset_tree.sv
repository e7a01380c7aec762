// ============================================================================
// sfb_reset_tree.sv: core reset synchronizer and registered reset tree
// ============================================================================

module sfb_reset_tree #(
    parameter int NUM_LANES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,

    output logic                 core_reset_n,
    output logic                 west_reset_n,
    output logic [NUM_LANES-1:0] lane_reset_n,
    output logic                 fill_reset_n,
    output logic                 probe_reset_n,
    output logic                 credit_reset_n,
    output logic [NUM_LANES-1:0] result_reset_n
);

    logic root_reset_n;

    // ------------------------------------------------------------------------
    // Synchronizer
    // ------------------------------------------------------------------------

    sfb_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_n)
    );

    // ------------------------------------------------------------------------
    // Edge copies
    // ------------------------------------------------------------------------

    // The west ports' ready and valid outputs are gated by a synchronizer of
    // their own beside their port registers, because one synchronizer in the
    // south strip cannot reach the edge in a cycle. Each east result queue
    // holds its own copy. A copy may release one cycle apart from the root,
    // which is harmless, because the port registers it gates stay cleared
    // until the leaf stages release two cycles after the root.
    sfb_reset_sync u_west_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (west_reset_n)
    );

    // ------------------------------------------------------------------------
    // Root and leaf stages
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        root_reset_n <= core_reset_n;
    end

    // Each leaf is its own register, kept through synthesis, so that it can
    // be placed beside its loads: one under every lane, one per top unit.
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_leaf
        (* keep *)
        always_ff @(posedge clk) begin
            lane_reset_n[lane] <= root_reset_n;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        fill_reset_n <= root_reset_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        probe_reset_n <= root_reset_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        credit_reset_n <= root_reset_n;
    end

    for (genvar port = 0; port < NUM_LANES; port++) begin : g_result_leaf
        (* keep *)
        always_ff @(posedge clk) begin
            result_reset_n[port] <= root_reset_n;
        end
    end

endmodule

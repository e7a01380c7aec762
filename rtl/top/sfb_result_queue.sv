// ============================================================================
// sfb_result_queue.sv: three-entry result queue of one east port
// ============================================================================

module sfb_result_queue (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        result_reset_n,

    input  logic        lane_res_valid,
    input  logic [90:0] lane_res_data,
    output logic        lane_res_credit,

    output logic        res_valid,
    output logic [90:0] res_data,
    input  logic        res_ready
);

    localparam int DEPTH = 3;

    logic [DEPTH-1:0]       entry_valid;
    logic [DEPTH-1:0][90:0] entry_data;
    logic [DEPTH:1][90:0]   chain_data;
    logic [DEPTH:0]         occupied;
    logic [DEPTH-1:0]       filled_below;
    logic [DEPTH-1:0]       next_valid;
    logic [DEPTH-1:0]       load;
    logic [DEPTH-1:0]       entry_clk;
    logic                   pop;
    logic                   push;
    logic                   port_reset_n;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // Each port has its own copy of the core reset synchronizer, beside its
    // port register, to gate res_valid
    sfb_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (port_reset_n)
    );

    // ------------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------------

    assign res_valid = entry_valid[0] & port_reset_n;
    assign res_data  = entry_data[0];
    // The pop leaves out the reset gate to keep res_ready's path short. While
    // the gate is closed the queue is being cleared, so a pop then is lost
    // with the entry it takes.
    assign pop       = entry_valid[0] & res_ready;
    assign push      = lane_res_valid;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // Entry 0 is the head and the port register. The lane sends only against
    // credit, so a push never meets a full queue without a pop.
    assign occupied     = {1'b0, entry_valid};
    assign filled_below = {entry_valid[DEPTH-2:0], 1'b1};
    assign chain_data   = {lane_res_data, entry_data[DEPTH-1:1]};

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (pop) begin
                next_valid[entry] = push ? occupied[entry] : occupied[entry+1];
                load[entry]       = occupied[entry+1] || (push && occupied[entry]);
            end else begin
                next_valid[entry] = occupied[entry] || (push && filled_below[entry]);
                load[entry]       = push && !occupied[entry] && filled_below[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!result_reset_n) begin
            entry_valid     <= '0;
            lane_res_credit <= 1'b0;
        end else begin
            entry_valid     <= next_valid;
            lane_res_credit <= pop;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic [90:0] word;

        sfb_clock_gate u_gate (
            .clk       (clk),
            .enable    (load[entry]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[entry])
        );

        // An entry loads only when it is free or the queue pops, so a filled
        // entry above it means a shift. The select then comes from registers
        // alone, and res_ready reaches only the clock gate enables.
        always_ff @(posedge entry_clk[entry]) begin
            word <= occupied[entry+1] ? chain_data[entry+1] : lane_res_data;
        end

        assign entry_data[entry] = word;
    end

endmodule

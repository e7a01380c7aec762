// ============================================================================
// sfb_sync_2ff.sv: two-flop level synchronizer
// ============================================================================

module sfb_sync_2ff #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage <= RESET_VALUE;
            q     <= RESET_VALUE;
        end else begin
            stage <= d;
            q     <= stage;
        end
    end

endmodule

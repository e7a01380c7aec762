// ============================================================================
// sfb_lane_values.sv: value banks, value select and output queue
// ============================================================================

module sfb_lane_values (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Coordinate bank pins and window state, one cycle ahead
    input  logic [1:0]          coord_ce,
    input  logic [1:0]          coord_we,
    input  logic [1:0][7:0]     coord_addr,
    input  logic [1:0]          window_fresh,

    // Write buffers
    input  logic [1:0]          buffer_full,
    input  logic [1:0][127:0]   buffer_value,

    // Value banks
    output logic [1:0]          bank_ce,
    output logic [1:0]          bank_we,
    output logic [1:0][7:0]     bank_addr,
    output logic [1:0][127:0]   bank_wdata,
    input  logic [1:0][127:0]   bank_rdata,

    // Compare results
    input  logic [3:0]          result_resolved,
    input  logic [3:0]          result_hit,
    input  logic [3:0]          result_bank,
    input  logic [3:0][2:0]     result_entry,
    input  logic                result_done,
    input  logic [15:0]         result_tag,
    input  logic [3:0]          result_fiber,
    input  logic                result_last,
    input  logic                result_shrunk,
    input  logic                result_error,
    output logic                queue_room,

    // Result port
    input  logic                res_credit,
    output logic                res_valid,
    output logic [90:0]         res_data
);

    localparam int DEPTH = 8;

    // ========================================================================
    // Value bank pins
    // ========================================================================

    // Each value bank repeats its coordinate bank's access one cycle later, so
    // a value half is always written before any read of its word.
    logic [1:0]  write_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_ce <= 2'b00;
            bank_we <= 2'b00;
        end else begin
            bank_ce <= coord_ce;
            bank_we <= coord_we;
        end
    end

    always_ff @(posedge clk) begin
        bank_addr <= coord_addr;
    end

    for (genvar b = 0; b < 2; b++) begin : g_write
        sfb_clock_gate u_write_gate (
            .clk       (clk),
            .enable    (buffer_full[b]),
            .scan_en   (scan_en),
            .gated_clk (write_clk[b])
        );

        logic [127:0]  data;

        always_ff @(posedge write_clk[b]) begin
            data <= buffer_value[b];
        end

        assign bank_wdata[b] = data;
    end

    // ========================================================================
    // Value window
    // ========================================================================

    logic [1:0]          value_fresh;
    logic [1:0][127:0]   value_window;
    logic [1:0][127:0]   value_word;
    logic [1:0]          value_window_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            value_fresh <= 2'b00;
        end else begin
            value_fresh <= window_fresh;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_window
        sfb_clock_gate u_window_gate (
            .clk       (clk),
            .enable    (value_fresh[b]),
            .scan_en   (scan_en),
            .gated_clk (value_window_clk[b])
        );

        logic [127:0]  held;

        always_ff @(posedge value_window_clk[b]) begin
            held <= bank_rdata[b];
        end

        assign value_window[b] = held;

        assign value_word[b] = value_fresh[b] ? bank_rdata[b] : value_window[b];
    end

    // ========================================================================
    // Value select and beat assembly
    // ========================================================================

    logic [3:0][15:0]    selected;
    logic [3:0][15:0]    held_value;
    logic [3:0]          held_hit;
    logic [3:0][15:0]    final_value;
    logic [3:0]          final_hit;
    logic                held_clk;

    for (genvar k = 0; k < 4; k++) begin : g_select
        logic [127:0]  hit_word;

        assign hit_word       = value_word[result_bank[k]];
        assign selected[k]    = result_hit[k] ? hit_word[16*result_entry[k] +: 16] : 16'd0;
        assign final_value[k] = result_resolved[k] ? selected[k] : held_value[k];
        assign final_hit[k]   = result_resolved[k] ? result_hit[k] : held_hit[k];
    end

    // Keys of a beat that resolve in earlier cycles wait here
    sfb_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (|result_resolved),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_value <= final_value;
        held_hit   <= final_hit;
    end

    // ========================================================================
    // Output queue
    // ========================================================================

    logic [90:0]                 result_word;
    logic [DEPTH-1:0][90:0]      entry;
    logic [DEPTH-1:0]            entry_clk;
    logic [2:0]                  write_ptr;
    logic [2:0]                  read_ptr;
    logic [3:0]                  count;
    logic [1:0]                  east_credit;
    logic                        pop;
    logic                        result_clk;

    // A beat in error reports no hits and no values
    assign result_word = {result_error, result_shrunk, result_last, result_fiber, result_tag,
                          result_error ? 64'd0 : final_value,
                          result_error ? 4'd0 : final_hit};

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        sfb_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (result_done && (write_ptr == 3'(i))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );

        logic [90:0]  word;

        always_ff @(posedge entry_clk[i]) begin
            word <= result_word;
        end

        assign entry[i] = word;
    end

    // A beat resolved in the search unit lands here one cycle later, so its
    // entry is counted as taken already.
    assign queue_room = ({1'b0, count} + {4'd0, result_done}) < 5'(DEPTH);
    // A credit returned this cycle is spent at once, so three credits cover
    // the four-cycle loop through the east queue and the port runs at full rate.
    assign pop        = (count != 4'd0) && ((east_credit != 2'd0) || res_credit);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr   <= 3'd0;
            read_ptr    <= 3'd0;
            count       <= 4'd0;
            east_credit <= 2'd3;
        end else begin
            if (result_done) begin
                write_ptr <= write_ptr + 3'd1;
            end

            if (pop) begin
                read_ptr <= read_ptr + 3'd1;
            end

            count       <= count + {3'd0, result_done} - {3'd0, pop};
            east_credit <= east_credit - {1'b0, pop} + {1'b0, res_credit};
        end
    end

    // ========================================================================
    // Lane result register
    // ========================================================================

    sfb_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= pop;
        end
    end

    always_ff @(posedge result_clk) begin
        res_data <= entry[read_ptr];
    end

endmodule

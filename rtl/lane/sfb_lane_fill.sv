// ============================================================================
// sfb_lane_fill.sv: fill input register, beat checks, write buffers
// ============================================================================

module sfb_lane_fill (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Fill beat from the top
    input  logic                fill_valid,
    input  logic                fill_drop,
    input  logic [3:0]          fill_fiber,
    input  logic [3:0]          fill_count,
    input  logic                fill_first,
    input  logic                fill_last,
    input  logic [255:0]        fill_data,

    // Pointer table state
    input  logic [15:0]         live,
    input  logic [15:0]         draining,
    input  logic                open_valid,
    input  logic [3:0]          open_slot,
    input  logic [8:0]          tail,

    // Pointer table events
    output logic                alloc,
    output logic [3:0]          alloc_slot,
    output logic                open_new,
    output logic                open_new_last,
    output logic                open_new_damaged,
    output logic [3:0]          beat_count,
    output logic                open_damage,
    output logic                open_close,

    // Credit and status events
    output logic                credit_return,
    output logic                rule_error,

    // Write buffers
    input  logic [1:0]          bank_write,
    output logic [1:0]          buffer_full,
    output logic [1:0]          force_write,
    output logic [1:0][7:0]     buffer_addr,
    output logic [1:0][127:0]   buffer_coord,
    output logic [1:0][127:0]   buffer_value
);

    // ========================================================================
    // Lane input register
    // ========================================================================

    logic          input_clk;
    logic          input_valid;
    logic          input_drop;
    logic [3:0]    input_fiber;
    logic [3:0]    input_count;
    logic          input_first;
    logic          input_last;
    logic [255:0]  input_data;

    sfb_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (fill_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= fill_valid;
        end
    end

    always_ff @(posedge input_clk) begin
        input_drop  <= fill_drop;
        input_fiber <= fill_fiber;
        input_count <= fill_count;
        input_first <= fill_first;
        input_last  <= fill_last;
        input_data  <= fill_data;
    end

    // ========================================================================
    // Beat checks
    // ========================================================================

    logic  count_bad;
    logic  count_short;
    logic  same_open;
    logic  slot_live;
    logic  first_ok;
    logic  append_ok;
    logic  drain_discard;
    logic  rule_break;

    assign count_bad     = input_count[3] && (input_count[2:0] != 3'd0);
    assign count_short   = !input_count[3] && !input_last;
    assign same_open     = open_valid && (input_fiber == open_slot);

    // A first beat retires the open fiber of its own slot when that fiber drains
    assign slot_live     = live[input_fiber] && !(same_open && draining[open_slot]);

    assign first_ok      = input_first && !slot_live && !count_bad;
    assign append_ok     = !input_first && same_open && !count_bad && !draining[open_slot];
    assign drain_discard = !input_first && same_open && !count_bad && draining[open_slot];
    assign rule_break    = input_first ? (slot_live || count_bad) : (!same_open || count_bad);

    // Table events
    assign open_new         = input_valid && first_ok;
    assign open_new_last    = input_last;
    assign open_new_damaged = input_drop || count_short;
    assign beat_count       = input_count;
    assign alloc            = input_valid && (first_ok || append_ok) && !input_drop;
    assign alloc_slot       = input_fiber;

    // A first beat closes any open fiber as damaged before it is checked itself
    assign open_damage = input_valid && ((input_first && open_valid)
                                      || (!input_first && same_open && (count_bad || (append_ok && (input_drop || count_short)))));
    assign open_close  = input_valid && ((input_first && open_valid) || (!input_first && same_open && input_last));

    // Discarded beats that carried credit return it at once
    assign credit_return = input_valid && !input_drop && (rule_break || drain_discard);
    assign rule_error    = input_valid && rule_break;

    // ========================================================================
    // Word split
    // ========================================================================

    logic [127:0]  split_coord;
    logic [127:0]  split_value;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            split_coord[16*j +: 16] = input_data[32*j+16 +: 16];
            split_value[16*j +: 16] = input_data[32*j +: 16];
        end
    end

    // ========================================================================
    // Write buffers, one word per bank
    // ========================================================================

    // The buffer loads for every beat with data aimed at its bank, discarded or
    // not, and the same condition forces out a word still waiting there. The
    // load therefore never overwrites an unwritten word.
    logic [1:0]  buffer_target;
    logic [1:0]  buffer_clk;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        assign buffer_target[b] = input_valid && !input_drop && (tail[0] == 1'(b));
        assign force_write[b]   = buffer_full[b] && buffer_target[b];

        sfb_clock_gate u_buffer_gate (
            .clk       (clk),
            .enable    (buffer_target[b]),
            .scan_en   (scan_en),
            .gated_clk (buffer_clk[b])
        );

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                buffer_full[b] <= 1'b0;
            end else begin
                buffer_full[b] <= (alloc && (tail[0] == 1'(b))) || (buffer_full[b] && !bank_write[b]);
            end
        end

        logic [7:0]    addr;
        logic [127:0]  coord;
        logic [127:0]  value;

        always_ff @(posedge buffer_clk[b]) begin
            addr  <= tail[8:1];
            coord <= split_coord;
            value <= split_value;
        end

        assign buffer_addr[b]  = addr;
        assign buffer_coord[b] = coord;
        assign buffer_value[b] = value;
    end

endmodule

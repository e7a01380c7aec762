// ============================================================================
// sfb_lane_pointers.sv: fiber pointer table and fill-order list
// ============================================================================

module sfb_lane_pointers (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // Fill events
    input  logic              fill_alloc,
    input  logic              fill_open,
    input  logic [3:0]        fill_slot,
    input  logic              fill_open_last,
    input  logic              fill_open_damaged,
    input  logic [3:0]        fill_count,
    input  logic              fill_damage,
    input  logic              fill_close,

    // Shrink events, settled late in the cycle
    input  logic              shrink_free,
    input  logic              shrink_end,
    input  logic [15:0]       shrink_select,
    input  logic [9:0]        shrink_words,

    // Table
    output logic [15:0]       live,
    output logic [15:0]       damaged,
    output logic [15:0]       draining,
    output logic [15:0]       complete,
    output logic [15:0][8:0]  start_word,
    output logic [15:0][7:0]  start_bank0_addr,
    output logic [15:0][9:0]  length,
    output logic [15:0][9:0]  freed,
    output logic [15:0][3:0]  last_count,
    output logic              open_valid,
    output logic [3:0]        open_slot,
    output logic [8:0]        tail,
    output logic [15:0]       oldest_select
);

    // ========================================================================
    // Retirement
    // ========================================================================

    logic  fill_retire;
    logic  shrink_retire;
    logic  retire;
    logic  append_alloc;
    logic  shrink_closing;

    // A draining fiber retires when fill closes it
    assign fill_retire  = open_valid && fill_close && draining[open_slot];
    assign append_alloc = fill_alloc && !fill_open && open_valid;

    // A shrink that meets the fiber's closing beat retires it instead of draining it
    assign shrink_closing = |(shrink_select & (complete | ({16{open_valid && fill_close}} & (16'd1 << open_slot))));
    assign shrink_retire  = shrink_end && shrink_closing;
    assign retire         = fill_retire || shrink_retire;

    // ========================================================================
    // Open fiber and tail
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
            open_slot  <= 4'd0;
            tail       <= 9'd0;
        end else begin
            if (fill_open) begin
                open_valid <= !fill_open_last;
                open_slot  <= fill_slot;
            end else if (fill_close) begin
                open_valid <= 1'b0;
            end

            tail <= tail + {8'd0, fill_alloc};
        end
    end

    // ========================================================================
    // Fiber status and length, written by fill
    // ========================================================================

    logic        table_clk;
    logic        table_enable;
    logic [9:0]  append_length;

    assign append_length = length[open_slot] + 10'd1;

    assign table_enable = !rst_n || fill_alloc || fill_open || fill_damage || fill_close;

    sfb_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table_enable),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk) begin
        for (int i = 0; i < 16; i++) begin
            if (!rst_n) begin
                damaged[i]  <= 1'b0;
                complete[i] <= 1'b0;
            end else if (fill_open && (fill_slot == 4'(i))) begin
                damaged[i]    <= fill_open_damaged;
                complete[i]   <= fill_open_last;
                length[i]     <= {9'd0, fill_alloc};
                last_count[i] <= fill_count;
            end else begin
                if (open_valid && (open_slot == 4'(i))) begin
                    if (fill_damage) begin
                        damaged[i] <= 1'b1;
                    end

                    if (fill_close) begin
                        complete[i]   <= 1'b1;
                        last_count[i] <= fill_count;
                    end

                    if (append_alloc) begin
                        length[i] <= append_length;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Live and draining, ended by fill or shrink
    // ========================================================================

    // The late shrink end reaches only each fiber's gate enable. Whatever opens
    // the gate, the fiber's new state is settled early: a new fiber is live, a
    // closing fiber retires, and one still open goes on draining.
    for (genvar i = 0; i < 16; i++) begin : g_status
        logic  status_clk;
        logic  opening;
        logic  fill_ending;
        logic  alive;
        logic  ending;

        assign opening     = fill_open && (fill_slot == 4'(i));
        assign fill_ending = fill_retire && (open_slot == 4'(i));

        sfb_clock_gate u_status_gate (
            .clk       (clk),
            .enable    (!rst_n || opening || fill_ending || (shrink_end && shrink_select[i])),
            .scan_en   (scan_en),
            .gated_clk (status_clk)
        );

        always_ff @(posedge status_clk) begin
            if (!rst_n) begin
                alive  <= 1'b0;
                ending <= 1'b0;
            end else if (opening) begin
                alive  <= 1'b1;
                ending <= 1'b0;
            end else if (fill_ending || shrink_closing) begin
                alive  <= 1'b0;
                ending <= 1'b0;
            end else begin
                alive  <= 1'b1;
                ending <= 1'b1;
            end
        end

        assign live[i]     = alive;
        assign draining[i] = ending;
    end

    // ========================================================================
    // Fiber front, moved by shrink
    // ========================================================================

    logic [7:0]  tail_bank0_addr;
    logic [8:0]  shrink_start;
    logic [7:0]  shrink_bank0_addr;
    logic [9:0]  shrink_freed;

    // The shrinking fiber is the only one whose front moves, so one set of adders serves
    always_comb begin
        shrink_start = 9'd0;
        shrink_freed = 10'd0;
        for (int i = 0; i < 16; i++) begin
            shrink_start = shrink_start | ({9{shrink_select[i]}} & start_word[i]);
            shrink_freed = shrink_freed | ({10{shrink_select[i]}} & freed[i]);
        end
        shrink_start = shrink_start + shrink_words[8:0];
        shrink_freed = shrink_freed + shrink_words;
    end

    assign shrink_bank0_addr = shrink_start[8:1] + {7'd0, shrink_start[0]};
    assign tail_bank0_addr   = tail[8:1] + {7'd0, tail[0]};

    // The late shrink reaches only each fiber's gate enable, and the data is settled early
    for (genvar i = 0; i < 16; i++) begin : g_front
        logic        front_clk;
        logic        opening;
        logic [8:0]  start;
        logic [7:0]  bank0_addr;
        logic [9:0]  freed_words;

        assign opening = fill_open && (fill_slot == 4'(i));

        sfb_clock_gate u_front_gate (
            .clk       (clk),
            .enable    (opening || (shrink_free && shrink_select[i])),
            .scan_en   (scan_en),
            .gated_clk (front_clk)
        );

        always_ff @(posedge front_clk) begin
            start       <= opening ? tail : shrink_start;
            bank0_addr  <= opening ? tail_bank0_addr : shrink_bank0_addr;
            freed_words <= opening ? 10'd0 : shrink_freed;
        end

        assign start_word[i]       = start;
        assign start_bank0_addr[i] = bank0_addr;
        assign freed[i]            = freed_words;
    end

    // ========================================================================
    // Fill-order list of live fibers
    // ========================================================================

    logic [15:0][3:0]  order;
    logic [4:0]        order_head;
    logic [4:0]        order_tail;
    logic              head_clk;
    logic              oldest_clk;
    logic              list_empty;
    logic              list_single;
    logic [15:0]       next_oldest;

    // Pointers carry a wrap bit, so sixteen live fibers and none differ
    assign list_empty  = (order_head == order_tail);
    assign list_single = ((order_tail - order_head) == 5'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_tail <= 5'd0;
        end else if (fill_open) begin
            order_tail <= order_tail + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_open) begin
            order[order_tail[3:0]] <= fill_slot;
        end
    end

    // A retirement only moves the head, through the gate's enable
    sfb_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (!rst_n || retire),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (!rst_n) begin
            order_head <= 5'd0;
        end else begin
            order_head <= order_head + 5'd1;
        end
    end

    // Oldest fiber, one-hot and all zero for an empty list. It changes on a
    // retirement or when a fiber opens into an empty list, and the follower is
    // known before the retirement is.
    always_comb begin
        if (!list_empty && !list_single) begin
            next_oldest = 16'd1 << order[order_head[3:0] + 4'd1];
        end else if (fill_open) begin
            next_oldest = 16'd1 << fill_slot;
        end else begin
            next_oldest = 16'd0;
        end
    end

    sfb_clock_gate u_oldest_gate (
        .clk       (clk),
        .enable    (!rst_n || retire || (list_empty && fill_open)),
        .scan_en   (scan_en),
        .gated_clk (oldest_clk)
    );

    always_ff @(posedge oldest_clk) begin
        if (!rst_n) begin
            oldest_select <= 16'd0;
        end else begin
            oldest_select <= next_oldest;
        end
    end

endmodule

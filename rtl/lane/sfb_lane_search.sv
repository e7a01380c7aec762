// ============================================================================
// sfb_lane_search.sv: window compare and window-advance loop
// ============================================================================

module sfb_lane_search (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Probe queue head
    input  logic                head_valid,
    input  logic [63:0]         head_key,
    input  logic [3:0]          head_key_valid,
    input  logic [3:0]          head_fiber,
    input  logic [15:0]         head_tag,
    input  logic                head_last,
    input  logic                head_shrink,
    input  logic                queued,
    input  logic [3:0]          first_fiber,
    input  logic [3:0]          input_fiber,
    output logic                take,

    // Pointer table
    input  logic [15:0]         live,
    input  logic [15:0]         damaged,
    input  logic [15:0]         draining,
    input  logic [15:0]         complete,
    input  logic [15:0][8:0]    start_word,
    input  logic [15:0][7:0]    start_bank0_addr,
    input  logic [15:0][9:0]    length,
    input  logic [15:0][9:0]    freed,
    input  logic [15:0][3:0]    last_count,
    input  logic [15:0]         oldest_select,

    // Fill writer
    input  logic                alloc,
    input  logic [3:0]          alloc_slot,
    input  logic [1:0]          buffer_full,
    input  logic [1:0]          force_write,
    input  logic [1:0][7:0]     buffer_addr,
    input  logic [1:0][127:0]   buffer_coord,

    // Coordinate banks
    output logic [1:0]          bank_ce,
    output logic [1:0]          bank_we,
    output logic [1:0][7:0]     bank_addr,
    output logic [1:0][127:0]   bank_wdata,
    input  logic [1:0][127:0]   bank_rdata,
    output logic [1:0]          window_fresh,

    // Output queue space
    input  logic                queue_room,

    // Compare results toward the value select
    output logic [3:0]          result_resolved,
    output logic [3:0]          result_hit,
    output logic [3:0]          result_bank,
    output logic [3:0][2:0]     result_entry,
    output logic                result_done,
    output logic [15:0]         result_tag,
    output logic [3:0]          result_fiber,
    output logic                result_last,
    output logic                result_shrunk,
    output logic                result_error,

    // Shrink and credit
    output logic                shrink_free,
    output logic                shrink_end,
    output logic [15:0]         shrink_select,
    output logic [9:0]          shrink_words,
    output logic [9:0]          end_words,
    input  logic [10:0]         credit_end,
    input  logic [10:0]         credit_free,
    input  logic [10:0]         credit_none,
    output logic [10:0]         credit_next,
    output logic                stall_event
);

    // ========================================================================
    // State
    // ========================================================================

    // Pass
    logic                pass_open;
    logic [3:0]          pass_fiber;
    logic [15:0]         pass_select;
    logic                pass_live;
    logic [15:0]         bound;

    // Beat under compare
    logic                beat_valid;
    logic [3:0][15:0]    beat_keys;
    logic [3:0]          beat_key_valid;
    logic [15:0]         beat_max;
    logic [15:0]         beat_tag;
    logic [3:0]          beat_fiber;
    logic                beat_last;
    logic                beat_shrink;
    logic                beat_order_error;
    logic                beat_mismatch;
    logic [3:0]          pending;

    // Window: word w sits in older_bank, word w+1 in the other bank
    logic                older_bank;
    logic [1:0][7:0]     window_addr;
    logic [1:0][7:0]     next_addr;
    logic [1:0]          window_valid;
    logic [1:0]          fresh;
    logic [1:0][127:0]   window;
    logic [9:0]          ahead;
    logic [9:0]          behind;

    // ========================================================================
    // Issue checks on the queue head
    // ========================================================================

    logic [3:0][15:0]    head_keys;
    logic [15:0]         head_max;
    logic [15:0]         head_min;
    logic                head_has_key;
    logic                head_order_bad;
    logic                head_order_error;
    logic                head_mismatch;
    logic                next_first;
    logic [15:0]         next_bound;

    assign head_keys    = head_key;
    assign head_has_key = |head_key_valid;
    assign next_first   = !pass_open;

    // Largest and smallest valid key
    always_comb begin
        head_max = 16'd0;
        for (int i = 0; i < 4; i++) begin
            if (head_key_valid[i]) begin
                head_max = head_keys[i];
            end
        end
    end

    always_comb begin
        head_min = 16'd0;
        for (int i = 3; i >= 0; i--) begin
            if (head_key_valid[i]) begin
                head_min = head_keys[i];
            end
        end
    end

    // Key order inside the beat
    always_comb begin
        head_order_bad = 1'b0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if ((j > i) && head_key_valid[i] && head_key_valid[j] && (head_keys[i] >= head_keys[j])) begin
                    head_order_bad = 1'b1;
                end
            end
        end
    end

    // The bound holds the largest key of the pass's beats that passed these
    // checks, so a beat in error never lets a later one go back behind the window.
    assign head_order_error = head_order_bad || (!next_first && head_has_key && (head_min < bound));
    assign head_mismatch    = !next_first && (head_fiber != pass_fiber);

    always_comb begin
        if (!head_order_error && !head_mismatch && head_has_key) begin
            next_bound = head_max;
        end else if (next_first) begin
            next_bound = 16'd0;
        end else begin
            next_bound = bound;
        end
    end

    // ========================================================================
    // Pass start lookup
    // ========================================================================

    logic [8:0]          first_start;
    logic [8:0]          input_start;
    logic [8:0]          head_start;
    logic                head_live;
    logic                head_draining;
    logic                head_searchable;
    logic [9:0]          head_words;
    logic                head_alloc;
    logic [1:0][7:0]     start_addr;
    logic [1:0]          start_valid;
    logic [9:0]          start_ahead;

    // Looked up for both head candidates at once, then selected
    assign first_start   = start_word[first_fiber];
    assign input_start   = start_word[input_fiber];
    assign head_start    = queued ? first_start : input_start;
    assign head_live     = queued ? live[first_fiber] : live[input_fiber];
    assign head_draining = queued ? draining[first_fiber] : draining[input_fiber];
    assign head_words    = queued ? (length[first_fiber] - freed[first_fiber])
                                  : (length[input_fiber] - freed[input_fiber]);
    assign head_alloc    = alloc && (alloc_slot == head_fiber);
    assign start_addr[0] = queued ? start_bank0_addr[first_fiber] : start_bank0_addr[input_fiber];
    assign start_addr[1] = head_start[8:1];
    assign start_ahead   = head_words - 10'd1 + {9'd0, head_alloc};

    // A start word counts only once it has left the write buffer
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            start_valid[b] = ((1'(b) == head_start[0]) ? (head_words != 10'd0) : (head_words > 10'd1))
                          && !(buffer_full[b] && (buffer_addr[b] == start_addr[b]));
        end
    end

    // ========================================================================
    // Fiber status
    // ========================================================================

    logic                fiber_live;
    logic                fiber_damaged;
    logic                fiber_draining;
    logic                fiber_complete;
    logic                fiber_oldest;
    logic [3:0]          fiber_last_count;
    logic                pass_alloc;
    logic                status_error;
    logic                beat_error;
    logic                end_allowed;

    logic [9:0]          fiber_length;
    logic [9:0]          fiber_freed;

    // The pass fiber is also held one-hot, so each lookup is an AND-OR of
    // sixteen terms and the fiber number does not drive every table select.
    // A pass whose start found no searchable fiber in its slot built no window,
    // so it treats the slot as empty until it ends, even if a fiber opens there
    // meanwhile. A closing shrink on the same slot ends that fiber at the start.
    always_comb begin
        fiber_live       = 1'b0;
        fiber_damaged    = 1'b0;
        fiber_draining   = 1'b0;
        fiber_complete   = 1'b0;
        fiber_last_count = 4'd0;
        fiber_length     = 10'd0;
        fiber_freed      = 10'd0;
        for (int i = 0; i < 16; i++) begin
            fiber_live       = fiber_live | (pass_select[i] & live[i] & pass_live);
            fiber_damaged    = fiber_damaged | (pass_select[i] & damaged[i]);
            fiber_draining   = fiber_draining | (pass_select[i] & draining[i]);
            fiber_complete   = fiber_complete | (pass_select[i] & complete[i]);
            fiber_last_count = fiber_last_count | ({4{pass_select[i]}} & last_count[i]);
            fiber_length     = fiber_length | ({10{pass_select[i]}} & length[i]);
            fiber_freed      = fiber_freed | ({10{pass_select[i]}} & freed[i]);
        end
    end

    assign head_searchable = head_live && !head_draining
                          && !(beat_valid && end_allowed && (head_fiber == pass_fiber));

    assign fiber_oldest = |(oldest_select & pass_select);
    assign pass_alloc   = alloc && pass_select[alloc_slot];

    assign status_error = !fiber_live || fiber_draining || fiber_damaged || (beat_shrink && !fiber_oldest);
    assign beat_error   = beat_order_error || beat_mismatch || status_error;

    // A closing shrink retires the oldest fiber even when its beat is in error
    assign end_allowed  = beat_last && beat_shrink && fiber_live && !fiber_draining && fiber_oldest && !beat_mismatch;

    // A closing shrink frees the whole fiber, including a word appended in the same cycle
    assign shrink_select = pass_select;
    assign shrink_words  = behind + 10'd1;
    assign end_words     = fiber_length - fiber_freed + {9'd0, pass_alloc};

    // ========================================================================
    // Window words
    // ========================================================================

    logic [1:0][127:0]   word;
    logic [1:0]          above_window;

    for (genvar b = 0; b < 2; b++) begin : g_word
        assign word[b]         = fresh[b] ? bank_rdata[b] : window[b];
        assign above_window[b] = beat_max > window[b][127:112];
    end

    assign window_fresh = fresh;

    // ========================================================================
    // Window-advance loop
    // ========================================================================

    logic                w_valid;
    logic                w1_valid;
    logic                end_at_w;
    logic                end_at_w1;
    logic                no_keys;
    logic                go;
    logic                start_blocked;
    logic [1:0]          needed;
    logic [1:0]          buffered;
    logic [1:0]          refetch;
    logic                two_ahead_valid;

    assign w_valid   = window_valid[older_bank];
    assign w1_valid  = window_valid[!older_bank];
    assign end_at_w  = fiber_complete && (ahead == 10'd0);
    assign end_at_w1 = fiber_complete && (ahead == 10'd1);
    assign no_keys   = !(|beat_key_valid);
    assign go        = beat_valid && queue_room && !beat_error && w_valid;

    // A new pass reads both start words together, so a forced buffer write holds it back
    assign start_blocked = next_first && (|force_write);

    // Window word read before fill wrote it
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            needed[b]   = (1'(b) == older_bank) || (ahead != 10'd0);
            buffered[b] = buffer_full[b] && (buffer_addr[b] == window_addr[b]);
            refetch[b]  = beat_valid && !beat_error && !window_valid[b] && needed[b] && !buffered[b] && !force_write[b];
        end
    end

    assign two_ahead_valid = (ahead > 10'd1)
                          && !(buffer_full[older_bank] && (buffer_addr[older_bank] == next_addr[older_bank]));

    // Outcomes of the two rd_out compares
    logic [3:0]            outcome_done;
    logic [3:0]            outcome_wait;
    logic [3:0]            outcome_advance;
    logic [3:0]            outcome_take;
    logic [3:0]            outcome_take_start;
    logic [3:0]            outcome_start_read;
    logic [3:0]            outcome_shrink_free;
    logic [3:0]            outcome_shrink_end;
    logic [3:0]            outcome_stall;
    logic [3:0][1:0]       outcome_ce;
    logic [3:0][1:0]       outcome_we;
    logic [3:0][1:0][7:0]  outcome_addr;

    // Each outcome assumes a compare result for every freshly read bank and
    // settles the bank pins and controls from registers alone. Only the pick
    // among the four follows rd_out.
    for (genvar o = 0; o < 4; o++) begin : g_outcome
        logic [1:0]  above_assumed;

        assign above_assumed[0] = fresh[0] ? 1'(o % 2) : above_window[0];
        assign above_assumed[1] = fresh[1] ? 1'(o / 2) : above_window[1];

        // Advance when the largest key passes word w, reading w+2 into w's bank.
        // A forced buffer write on that bank holds the advance, and the beat
        // waits with it, so a shrink beat still frees the word it passes.
        assign outcome_wait[o]    = go && w1_valid && force_write[older_bank] && above_assumed[older_bank];
        assign outcome_advance[o] = go && w1_valid && !force_write[older_bank] && above_assumed[older_bank];

        // The beat resolves when its largest key falls inside the window or the fiber ends there
        assign outcome_done[o] = beat_valid && queue_room && !outcome_wait[o]
                              && (beat_error || no_keys
                                  || (w_valid && (!above_assumed[older_bank]
                                                  || (w1_valid && !above_assumed[!older_bank])
                                                  || end_at_w
                                                  || (end_at_w1 && w1_valid))));

        assign outcome_take[o]        = head_valid && (!beat_valid || outcome_done[o]) && !start_blocked;
        assign outcome_take_start[o]  = outcome_take[o] && next_first;
        assign outcome_start_read[o]  = outcome_take_start[o] && head_live;
        assign outcome_shrink_end[o]  = outcome_done[o] && end_allowed;
        assign outcome_shrink_free[o] = outcome_advance[o] && beat_shrink && !outcome_shrink_end[o];
        assign outcome_stall[o]       = (beat_valid && !outcome_done[o] && !outcome_advance[o])
                                     || (head_valid && !beat_valid && start_blocked);

        for (genvar b = 0; b < 2; b++) begin : g_bank
            logic  advance_into;
            logic  read;

            assign advance_into        = outcome_advance[o] && (older_bank == 1'(b));
            assign read                = outcome_start_read[o] || advance_into || refetch[b];
            assign outcome_ce[o][b]    = read || buffer_full[b];
            assign outcome_we[o][b]    = buffer_full[b] && !read;
            assign outcome_addr[o][b]  = outcome_start_read[o] ? start_addr[b]
                                       : advance_into          ? next_addr[b]
                                       : refetch[b]            ? window_addr[b]
                                       :                         buffer_addr[b];
        end
    end

    // ========================================================================
    // Late pick
    // ========================================================================

    localparam int STATE_BITS = 57;

    logic                   done;
    logic                   take_start;
    logic [STATE_BITS-1:0]  start_state;
    logic [STATE_BITS-1:0]  advanced_state;
    logic [STATE_BITS-1:0]  held_state;
    logic [STATE_BITS-1:0]  next_state;

    // Kept as its own module in synthesis, so the mapper sees only the compare
    // and the pick between rd_out and the pins and controls that follow it.
    sfb_lane_window_select #(
        .STATE_BITS          (STATE_BITS)
    ) u_window_select (
        .largest_key         (beat_max),
        .bank_last           ({bank_rdata[1][127:112], bank_rdata[0][127:112]}),
        .outcome_ce          (outcome_ce),
        .outcome_we          (outcome_we),
        .outcome_addr        (outcome_addr),
        .outcome_done        (outcome_done),
        .outcome_advance     (outcome_advance),
        .outcome_take        (outcome_take),
        .outcome_take_start  (outcome_take_start),
        .outcome_shrink_free (outcome_shrink_free),
        .outcome_shrink_end  (outcome_shrink_end),
        .outcome_stall       (outcome_stall),
        .credit_end          (credit_end),
        .credit_free         (credit_free),
        .credit_none         (credit_none),
        .start_state         (start_state),
        .advanced_state      (advanced_state),
        .held_state          (held_state),
        .bank_ce             (bank_ce),
        .bank_we             (bank_we),
        .bank_addr           (bank_addr),
        .done                (done),
        .take                (take),
        .take_start          (take_start),
        .shrink_free         (shrink_free),
        .shrink_end          (shrink_end),
        .stall               (stall_event),
        .credit_next         (credit_next),
        .next_state          (next_state)
    );

    assign bank_wdata = buffer_coord;

    // ========================================================================
    // Key resolution and hits
    // ========================================================================

    logic [1:0][7:0]       mask;
    logic [7:0]            last_mask;
    logic [3:0]            key_resolved;
    logic [3:0]            key_hit;
    logic [3:0]            key_bank;
    logic [3:0][2:0]       key_entry;

    assign last_mask = fiber_last_count[3] ? 8'hff : ((8'd1 << fiber_last_count[2:0]) - 8'd1);

    // Entries past the fiber's last written entry never match
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (!window_valid[b]) begin
                mask[b] = 8'h00;
            end else if ((1'(b) == older_bank) ? end_at_w : end_at_w1) begin
                mask[b] = last_mask;
            end else begin
                mask[b] = 8'hff;
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_key
        logic [1:0][7:0]  match;
        logic [7:0]       match_entry;
        logic [1:0]       at_or_below;

        for (genvar b = 0; b < 2; b++) begin : g_bank
            assign at_or_below[b] = beat_keys[k] <= word[b][127:112];

            for (genvar j = 0; j < 8; j++) begin : g_entry
                assign match[b][j] = mask[b][j] && (word[b][16*j +: 16] == beat_keys[k]);
            end
        end

        // Coordinates are strictly increasing, so at most one entry matches a key
        assign match_entry     = match[0] | match[1];
        assign key_resolved[k] = pending[k]
                              && (done || (go && (at_or_below[older_bank] || (w1_valid && at_or_below[!older_bank]))));
        assign key_hit[k]      = key_resolved[k] && beat_key_valid[k] && !beat_error && (|match_entry);
        assign key_bank[k]     = |match[1];
        assign key_entry[k]    = {|match_entry[7:4], |{match_entry[7:6], match_entry[3:2]},
                                  |{match_entry[7], match_entry[5], match_entry[3], match_entry[1]}};
    end

    // ========================================================================
    // Next-state candidates
    // ========================================================================

    // Every register that follows the compare chooses between values settled
    // from registers, so the late controls only drive the last select.
    logic [1:0][7:0]     advanced_window_addr;
    logic [1:0][7:0]     advanced_next_addr;
    logic [1:0][7:0]     start_next_addr;
    logic [1:0]          advanced_fresh;
    logic [1:0]          advanced_valid;
    logic [1:0]          held_fresh;
    logic [1:0]          held_valid;
    logic [9:0]          ahead_held;
    logic [9:0]          ahead_advanced;
    logic [9:0]          behind_advanced;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            start_next_addr[b] = start_addr[b] + 8'd1;

            if (older_bank == 1'(b)) begin
                advanced_window_addr[b] = next_addr[b];
                advanced_next_addr[b]   = next_addr[b] + 8'd1;
                advanced_fresh[b]       = 1'b1;
                advanced_valid[b]       = two_ahead_valid;
            end else begin
                advanced_window_addr[b] = window_addr[b];
                advanced_next_addr[b]   = next_addr[b];
                advanced_fresh[b]       = refetch[b];
                advanced_valid[b]       = window_valid[b] || refetch[b];
            end

            held_fresh[b] = refetch[b];
            held_valid[b] = window_valid[b] || refetch[b];
        end
    end

    assign ahead_held      = ahead + {9'd0, pass_alloc};
    assign ahead_advanced  = ahead + {9'd0, pass_alloc} - 10'd1;
    assign behind_advanced = beat_shrink ? 10'd0 : (behind + 10'd1);

    // Window state, one field order for all three candidates
    assign start_state    = {head_start[0], start_addr, start_next_addr, start_ahead, 10'd0,
                             {2{head_live}}, start_valid & {2{head_live}}};
    assign advanced_state = {!older_bank, advanced_window_addr, advanced_next_addr, ahead_advanced, behind_advanced,
                             advanced_fresh, advanced_valid};
    assign held_state     = {older_bank, window_addr, next_addr, ahead_held, behind,
                             held_fresh, held_valid};

    // ========================================================================
    // Control registers
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_open    <= 1'b0;
            beat_valid   <= 1'b0;
            pending      <= 4'd0;
            fresh        <= 2'b00;
            window_valid <= 2'b00;
        end else begin
            pass_open    <= take ? !head_last : pass_open;
            beat_valid   <= take ? 1'b1 : (beat_valid && !done);
            pending      <= take ? 4'hf : (pending & ~key_resolved);
            fresh        <= next_state[3:2];
            window_valid <= next_state[1:0];
        end
    end

    always_ff @(posedge clk) begin
        {older_bank, window_addr, next_addr, ahead, behind} <= next_state[STATE_BITS-1:4];
    end

    // The pass fiber changes only at a pass start, through the gate's enable
    logic  pass_clk;

    sfb_clock_gate u_pass_gate (
        .clk       (clk),
        .enable    (take_start),
        .scan_en   (scan_en),
        .gated_clk (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        pass_fiber  <= head_fiber;
        pass_select <= 16'd1 << head_fiber;
        pass_live   <= head_searchable;
    end

    // ========================================================================
    // Beat registers
    // ========================================================================

    // Loaded through a clock gate on the late take, so no data select follows it
    logic  beat_clk;

    sfb_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_keys        <= head_keys;
        beat_key_valid   <= head_key_valid;
        beat_max         <= head_max;
        beat_tag         <= head_tag;
        beat_fiber       <= head_fiber;
        beat_last        <= head_last;
        beat_shrink      <= head_shrink;
        beat_order_error <= head_order_error;
        beat_mismatch    <= head_mismatch;
        bound            <= next_bound;
    end

    // Window registers capture a bank's word in the cycle after its read
    logic [1:0]  window_clk;

    for (genvar b = 0; b < 2; b++) begin : g_window
        logic [127:0]  held;

        sfb_clock_gate u_window_gate (
            .clk       (clk),
            .enable    (fresh[b]),
            .scan_en   (scan_en),
            .gated_clk (window_clk[b])
        );

        always_ff @(posedge window_clk[b]) begin
            held <= bank_rdata[b];
        end

        assign window[b] = held;
    end

    // ========================================================================
    // Compare result registers
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_resolved <= 4'd0;
            result_done     <= 1'b0;
        end else begin
            result_resolved <= key_resolved;
            result_done     <= done;
        end
    end

    always_ff @(posedge clk) begin
        result_hit    <= key_hit;
        result_bank   <= key_bank;
        result_entry  <= key_entry;
        result_tag    <= beat_tag;
        result_fiber  <= beat_fiber;
        result_last   <= beat_last;
        result_shrunk <= shrink_end;
        result_error  <= beat_error;
    end

endmodule

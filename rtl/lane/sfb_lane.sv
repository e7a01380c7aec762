// ============================================================================
// sfb_lane.sv: one lane partition of the sparse fiber buffer
// ============================================================================

module sfb_lane (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    input  logic [3:0]     scan_in,
    output logic [3:0]     scan_out,

    // Fill
    input  logic           fill_valid,
    input  logic           fill_drop,
    input  logic [3:0]     fill_fiber,
    input  logic [3:0]     fill_count,
    input  logic           fill_first,
    input  logic           fill_last,
    input  logic [255:0]   fill_data,

    // Probe
    input  logic           probe_valid,
    input  logic [63:0]    probe_key,
    input  logic [3:0]     probe_key_valid,
    input  logic [3:0]     probe_fiber,
    input  logic [15:0]    probe_tag,
    input  logic           probe_last,
    input  logic           probe_shrink,
    output logic           probe_room,

    // Credit
    output logic           credit_valid,
    output logic [12:0]    credit_count,

    // Result
    output logic           res_valid,
    output logic [90:0]    res_data,
    input  logic           res_credit,

    // Status
    output logic           stall,
    output logic           fill_error
);

    // ========================================================================
    // Reset and scan
    // ========================================================================

    logic  lane_rst_n;

    always_ff @(posedge clk) begin
        lane_rst_n <= rst_n;
    end

    // Chains are stitched after placement
    assign scan_out = 4'b0000;

    // ========================================================================
    // Interconnect
    // ========================================================================

    // Pointer table
    logic [15:0]         live;
    logic [15:0]         damaged;
    logic [15:0]         draining;
    logic [15:0]         complete;
    logic [15:0][8:0]    start_word;
    logic [15:0][7:0]    start_bank0_addr;
    logic [15:0][9:0]    length;
    logic [15:0][9:0]    freed;
    logic [15:0][3:0]    last_count;
    logic                open_valid;
    logic [3:0]          open_slot;
    logic [8:0]          tail;
    logic [15:0]         oldest_select;

    // Fill events and write buffers
    logic                alloc;
    logic [3:0]          alloc_slot;
    logic                open_new;
    logic                open_new_last;
    logic                open_new_damaged;
    logic [3:0]          beat_count;
    logic                open_damage;
    logic                open_close;
    logic                credit_return;
    logic                rule_error;
    logic [1:0]          bank_write;
    logic [1:0]          buffer_full;
    logic [1:0]          force_write;
    logic [1:0][7:0]     buffer_addr;
    logic [1:0][127:0]   buffer_coord;
    logic [1:0][127:0]   buffer_value;

    // Probe head
    logic                take;
    logic                head_valid;
    logic [63:0]         head_key;
    logic [3:0]          head_key_valid;
    logic [3:0]          head_fiber;
    logic [15:0]         head_tag;
    logic                head_last;
    logic                head_shrink;
    logic                queued;
    logic [3:0]          first_fiber;
    logic [3:0]          input_fiber;

    // Banks
    logic [1:0]          coord_ce;
    logic [1:0]          coord_we;
    logic [1:0][7:0]     coord_addr;
    logic [1:0][127:0]   coord_wdata;
    logic [1:0][127:0]   coord_rdata;
    logic [1:0]          value_ce;
    logic [1:0]          value_we;
    logic [1:0][7:0]     value_addr;
    logic [1:0][127:0]   value_wdata;
    logic [1:0][127:0]   value_rdata;
    logic [1:0]          window_fresh;

    // Compare results
    logic                queue_room;
    logic [3:0]          result_resolved;
    logic [3:0]          result_hit;
    logic [3:0]          result_bank;
    logic [3:0][2:0]     result_entry;
    logic                result_done;
    logic [15:0]         result_tag;
    logic [3:0]          result_fiber;
    logic                result_last;
    logic                result_shrunk;
    logic                result_error;

    // Shrink
    logic                shrink_free;
    logic                shrink_end;
    logic [15:0]         shrink_select;
    logic [9:0]          shrink_words;
    logic [9:0]          end_words;
    logic [10:0]         credit_end;
    logic [10:0]         credit_free;
    logic [10:0]         credit_none;
    logic [10:0]         credit_next;
    logic                stall_event;

    // ========================================================================
    // Units
    // ========================================================================

    // A write buffer empties in the cycle its coordinate bank writes
    assign bank_write = coord_we;

    sfb_lane_fill u_fill (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .scan_en          (scan_en),
        .fill_valid       (fill_valid),
        .fill_drop        (fill_drop),
        .fill_fiber       (fill_fiber),
        .fill_count       (fill_count),
        .fill_first       (fill_first),
        .fill_last        (fill_last),
        .fill_data        (fill_data),
        .live             (live),
        .draining         (draining),
        .open_valid       (open_valid),
        .open_slot        (open_slot),
        .tail             (tail),
        .alloc            (alloc),
        .alloc_slot       (alloc_slot),
        .open_new         (open_new),
        .open_new_last    (open_new_last),
        .open_new_damaged (open_new_damaged),
        .beat_count       (beat_count),
        .open_damage      (open_damage),
        .open_close       (open_close),
        .credit_return    (credit_return),
        .rule_error       (rule_error),
        .bank_write       (bank_write),
        .buffer_full      (buffer_full),
        .force_write      (force_write),
        .buffer_addr      (buffer_addr),
        .buffer_coord     (buffer_coord),
        .buffer_value     (buffer_value)
    );

    sfb_lane_pointers u_pointers (
        .clk               (clk),
        .rst_n             (lane_rst_n),
        .scan_en           (scan_en),
        .fill_alloc        (alloc),
        .fill_open         (open_new),
        .fill_slot         (alloc_slot),
        .fill_open_last    (open_new_last),
        .fill_open_damaged (open_new_damaged),
        .fill_count        (beat_count),
        .fill_damage       (open_damage),
        .fill_close        (open_close),
        .shrink_free       (shrink_free),
        .shrink_end        (shrink_end),
        .shrink_select     (shrink_select),
        .shrink_words      (shrink_words),
        .live              (live),
        .damaged           (damaged),
        .draining          (draining),
        .complete          (complete),
        .start_word        (start_word),
        .start_bank0_addr  (start_bank0_addr),
        .length            (length),
        .freed             (freed),
        .last_count        (last_count),
        .open_valid        (open_valid),
        .open_slot         (open_slot),
        .tail              (tail),
        .oldest_select     (oldest_select)
    );

    sfb_lane_probe_queue u_probe_queue (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .scan_en         (scan_en),
        .probe_valid     (probe_valid),
        .probe_key       (probe_key),
        .probe_key_valid (probe_key_valid),
        .probe_fiber     (probe_fiber),
        .probe_tag       (probe_tag),
        .probe_last      (probe_last),
        .probe_shrink    (probe_shrink),
        .probe_room      (probe_room),
        .take            (take),
        .head_valid      (head_valid),
        .head_key        (head_key),
        .head_key_valid  (head_key_valid),
        .head_fiber      (head_fiber),
        .head_tag        (head_tag),
        .head_last       (head_last),
        .head_shrink     (head_shrink),
        .queued          (queued),
        .first_fiber     (first_fiber),
        .input_fiber     (input_fiber)
    );

    sfb_lane_search u_search (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_key        (head_key),
        .head_key_valid  (head_key_valid),
        .head_fiber      (head_fiber),
        .head_tag        (head_tag),
        .head_last       (head_last),
        .head_shrink     (head_shrink),
        .queued          (queued),
        .first_fiber     (first_fiber),
        .input_fiber     (input_fiber),
        .take            (take),
        .live            (live),
        .damaged         (damaged),
        .draining        (draining),
        .complete        (complete),
        .start_word      (start_word),
        .start_bank0_addr (start_bank0_addr),
        .length          (length),
        .freed           (freed),
        .last_count      (last_count),
        .oldest_select   (oldest_select),
        .alloc           (alloc),
        .alloc_slot      (alloc_slot),
        .buffer_full     (buffer_full),
        .force_write     (force_write),
        .buffer_addr     (buffer_addr),
        .buffer_coord    (buffer_coord),
        .bank_ce         (coord_ce),
        .bank_we         (coord_we),
        .bank_addr       (coord_addr),
        .bank_wdata      (coord_wdata),
        .bank_rdata      (coord_rdata),
        .window_fresh    (window_fresh),
        .queue_room      (queue_room),
        .result_resolved (result_resolved),
        .result_hit      (result_hit),
        .result_bank     (result_bank),
        .result_entry    (result_entry),
        .result_done     (result_done),
        .result_tag      (result_tag),
        .result_fiber    (result_fiber),
        .result_last     (result_last),
        .result_shrunk   (result_shrunk),
        .result_error    (result_error),
        .shrink_free     (shrink_free),
        .shrink_end      (shrink_end),
        .shrink_select   (shrink_select),
        .shrink_words    (shrink_words),
        .end_words       (end_words),
        .credit_end      (credit_end),
        .credit_free     (credit_free),
        .credit_none     (credit_none),
        .credit_next     (credit_next),
        .stall_event     (stall_event)
    );

    sfb_lane_values u_values (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .scan_en         (scan_en),
        .coord_ce        (coord_ce),
        .coord_we        (coord_we),
        .coord_addr      (coord_addr),
        .window_fresh    (window_fresh),
        .buffer_full     (buffer_full),
        .buffer_value    (buffer_value),
        .bank_ce         (value_ce),
        .bank_we         (value_we),
        .bank_addr       (value_addr),
        .bank_wdata      (value_wdata),
        .bank_rdata      (value_rdata),
        .result_resolved (result_resolved),
        .result_hit      (result_hit),
        .result_bank     (result_bank),
        .result_entry    (result_entry),
        .result_done     (result_done),
        .result_tag      (result_tag),
        .result_fiber    (result_fiber),
        .result_last     (result_last),
        .result_shrunk   (result_shrunk),
        .result_error    (result_error),
        .queue_room      (queue_room),
        .res_credit      (res_credit),
        .res_valid       (res_valid),
        .res_data        (res_data)
    );

    sfb_lane_credit u_credit (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .end_words     (end_words),
        .free_words    (shrink_words),
        .credit_return (credit_return),
        .credit_end    (credit_end),
        .credit_free   (credit_free),
        .credit_none   (credit_none),
        .credit_next   (credit_next),
        .stall_event   (stall_event),
        .rule_error    (rule_error),
        .credit_valid  (credit_valid),
        .credit_count  (credit_count),
        .stall         (stall),
        .fill_error    (fill_error)
    );

    // ========================================================================
    // Banks: word w in bank w mod 2 at address w >> 1
    // ========================================================================

    sfb_sram_256x128 u_coord_bank_0 (
        .clk   (clk),
        .ce    (coord_ce[0]),
        .we    (coord_we[0]),
        .addr  (coord_addr[0]),
        .wdata (coord_wdata[0]),
        .rdata (coord_rdata[0])
    );

    sfb_sram_256x128 u_coord_bank_1 (
        .clk   (clk),
        .ce    (coord_ce[1]),
        .we    (coord_we[1]),
        .addr  (coord_addr[1]),
        .wdata (coord_wdata[1]),
        .rdata (coord_rdata[1])
    );

    sfb_sram_256x128 u_value_bank_0 (
        .clk   (clk),
        .ce    (value_ce[0]),
        .we    (value_we[0]),
        .addr  (value_addr[0]),
        .wdata (value_wdata[0]),
        .rdata (value_rdata[0])
    );

    sfb_sram_256x128 u_value_bank_1 (
        .clk   (clk),
        .ce    (value_ce[1]),
        .we    (value_we[1]),
        .addr  (value_addr[1]),
        .wdata (value_wdata[1]),
        .rdata (value_rdata[1])
    );

endmodule

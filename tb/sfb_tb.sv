// ============================================================================
// sfb_tb.sv: self-checking top-level testbench of the fiber buffer
// ============================================================================

module sfb_tb;

    import sfb_model_pkg::*;
    import sfb_stimulus_pkg::*;

    // ========================================================================
    // Parameters
    // ========================================================================

    localparam int NUM_LANES          = 8;
    localparam int SCAN_WIDTH         = 4 * NUM_LANES + 5;
    localparam int CORE_RESET_CYCLES  = 4;
    localparam int AXI_RESET_CYCLES   = 4;
    localparam int AXI_SYNC_EDGES     = 3;
    localparam int FILL_READY_EDGE    = 6;
    localparam int PROBE_READY_EDGE   = 8;
    localparam int AXI_READY_EDGE     = 8;
    localparam int AXI_RELEASE_EDGES  = 3;
    localparam int AXI_TIMEOUT        = 400;
    localparam int HANG_CYCLES        = 3000;
    localparam int RESULT_LIMIT       = 8;
    localparam int CREDIT_LIMIT       = 5;
    localparam int DISCARD_LIMIT      = 5;

    // Register timing: a write takes effect two clk edges after its last AXI beat, and a fill beat that is
    // discarded at edge F is counted at F + 5.
    localparam int WRITE_LANDS        = 2;
    localparam int FILL_ERROR_COUNTED = 5;

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_LANES       = 12'h004;
    localparam logic [11:0] ADDR_CTRL        = 12'h008;
    localparam logic [11:0] ADDR_PROBE_STALL = 12'h00C;
    localparam int          LANE_STALL       = 0;
    localparam int          LANE_OVERFLOW    = 4;
    localparam int          LANE_FILL_ERROR  = 8;
    localparam int          LANE_BALANCE     = 12;
    localparam logic [31:0] ID_VALUE         = 32'h5346_4201;
    localparam logic [1:0]  RESP_OKAY        = 2'b00;
    localparam logic [1:0]  RESP_SLVERR      = 2'b10;

    function automatic logic [11:0] lane_address(int lane, int offset);
        return 12'(12'h100 + 16 * lane + offset);
    endfunction

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic                       clk;
    logic                       axi_clk;
    logic                       rst_n;
    logic                       axi_rst_n;
    logic                       scan_en;
    logic [SCAN_WIDTH-1:0]      scan_in;
    logic [SCAN_WIDTH-1:0]      scan_out;

    logic                       fill_valid;
    logic                       fill_ready;
    logic [2:0]                 fill_lane;
    logic [3:0]                 fill_fiber;
    logic [3:0]                 fill_count;
    logic                       fill_first;
    logic                       fill_last;
    logic [255:0]               fill_data;

    logic                       probe_valid;
    logic                       probe_ready;
    logic [63:0]                probe_key;
    logic [3:0]                 probe_key_valid;
    logic [3:0]                 probe_fiber;
    logic [15:0]                probe_tag;
    logic                       probe_last;
    logic                       probe_shrink;

    logic [NUM_LANES-1:0]       credit_valid;
    logic [13*NUM_LANES-1:0]    credit_count;
    logic [NUM_LANES-1:0]       res_valid;
    logic [91*NUM_LANES-1:0]    res_data;
    logic [NUM_LANES-1:0]       res_ready;

    logic [11:0]                s_axi_awaddr;
    logic                       s_axi_awvalid;
    logic                       s_axi_awready;
    logic [31:0]                s_axi_wdata;
    logic [3:0]                 s_axi_wstrb;
    logic                       s_axi_wvalid;
    logic                       s_axi_wready;
    logic [1:0]                 s_axi_bresp;
    logic                       s_axi_bvalid;
    logic                       s_axi_bready;
    logic [11:0]                s_axi_araddr;
    logic                       s_axi_arvalid;
    logic                       s_axi_arready;
    logic [31:0]                s_axi_rdata;
    logic [1:0]                 s_axi_rresp;
    logic                       s_axi_rvalid;
    logic                       s_axi_rready;

    sfb dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .axi_clk         (axi_clk),
        .axi_rst_n       (axi_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_lane       (fill_lane),
        .fill_fiber      (fill_fiber),
        .fill_count      (fill_count),
        .fill_first      (fill_first),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .probe_valid     (probe_valid),
        .probe_ready     (probe_ready),
        .probe_key       (probe_key),
        .probe_key_valid (probe_key_valid),
        .probe_fiber     (probe_fiber),
        .probe_tag       (probe_tag),
        .probe_last      (probe_last),
        .probe_shrink    (probe_shrink),
        .credit_valid    (credit_valid),
        .credit_count    (credit_count),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_ready       (res_ready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // axi_clk toggles in the same time step as each clk rise, so both domains see one edge.
    real    period_ns   = 0.937;
    real    high_ns     = 0.468;
    longint cycle       = 0;

    initial begin
        clk     = 1'b0;
        axi_clk = 1'b0;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            high_ns = $floor(period_ns * 500.0) / 1000.0;
        end
        forever begin
            #(period_ns - high_ns);
            clk     = 1'b1;
            axi_clk = ~axi_clk;
            cycle   = cycle + 1;
            #(high_ns);
            clk     = 1'b0;
        end
    end

    // ========================================================================
    // Bench state
    // ========================================================================

    typedef struct {
        fill_beat_t beat;
        bit         force_send;
        int         wait_slot;
        longint     not_before;
    } fill_item_t;

    typedef struct {
        probe_beat_t beat;
        longint      not_before;
    } probe_item_t;

    typedef enum int {
        RES_HIGH,
        RES_RANDOM,
        RES_LOW
    } res_mode_e;

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        int          address_delay;
        int          data_delay;
        int          ready_delay;
    } axi_op_t;

    typedef struct {
        bit          write;
        bit          done;
        bit          aborted;
        logic [1:0]  resp;
        logic [31:0] data;
        longint      aw_edge;
        longint      w_edge;
        longint      ar_edge;
        longint      resp_edge;
    } axi_result_t;

    typedef enum int {
        AXI_IDLE,
        AXI_REQUEST,
        AXI_RESPONSE
    } axi_state_e;

    sfb_model       model;
    string          test_name;
    int             seed;
    longint         edge_now;
    bit             axi_edge;
    bit             finished;
    bit             trace;

    // Fill driver
    fill_item_t     fill_queue [NUM_LANES][$];
    fill_item_t     fill_bus_item;
    bit             fill_busy;
    int             fill_gap_percent;
    int             fill_next_lane;
    bit             fill_hold;
    longint         fill_beats_accepted;
    longint         fill_entries_accepted;
    longint         fill_entries_this_edge;
    longint         fill_accept_edge;
    longint         slot_first_edge [NUM_LANES][SLOTS];
    longint         slot_last_edge  [NUM_LANES][SLOTS];

    // Probe driver
    probe_item_t    probe_queue[$];
    bit             probe_busy;
    int             probe_gap_percent;
    longint         probe_beats_accepted;
    longint         probe_first_edge;
    longint         probe_last_edge;
    longint         probe_stall_count;
    bit             count_enable;

    // Result ports
    res_mode_e      res_mode;
    int             res_ready_percent;
    logic [NUM_LANES-1:0] res_low_mask;
    longint         result_count     [NUM_LANES];
    longint         result_last_edge [NUM_LANES];
    longint         result_gap_worst;
    bit             result_gap_watch;

    // Resets
    logic           rst_n_next;
    logic           axi_rst_n_next;
    longint         core_release_edge;
    int             core_reset_axi_edges;
    bit             core_reset_seen;
    int             axi_release_edges;
    longint         core_reset_cut_edge;
    bit             core_reset_event;

    // AXI master
    axi_op_t        axi_queue[$];
    axi_result_t    axi_results[$];
    axi_op_t        write_op_now;
    axi_result_t    write_result;
    axi_state_e     write_state;
    int             write_wait;
    bit             write_aw_done;
    bit             write_w_done;
    bit             write_b_pending;
    logic [1:0]     write_b_held;
    axi_op_t        read_op_now;
    axi_result_t    read_result;
    axi_state_e     read_state;
    int             read_wait;
    bit             read_r_pending;
    logic [31:0]    read_r_held;

    // Random traffic
    bit             random_traffic;
    int             random_fiber_limit;
    int             random_fibers_made;
    int             random_owner     [SLOTS];
    bit [NUM_LANES-1:0] random_lanes [SLOTS];
    bit             random_shrunk    [SLOTS];
    longint         random_birth     [SLOTS];
    int             random_order[$];
    int             random_pass_percent;
    fiber_image     random_image     [NUM_LANES][SLOTS];

    int             next_tag;

    // Results of the lane that a directed test checks by hand. Each word is one of two outcomes, the slot seen
    // empty or the complete fiber, and every word of one pass must take the same.
    typedef struct {
        result_t     slot_empty;
        result_t     fiber_seen;
        int          pass;
    } hand_word_t;

    hand_word_t     hand_words[$];
    int             hand_outcome[int];
    int             hand_passes;

    // ========================================================================
    // Failure and end of run
    // ========================================================================

    function automatic void fail(string text);
        model.fail($sformatf("edge %0d: %s", edge_now, text));
    endfunction

    task automatic finish_run();
        finished = 1'b1;
        if (model.failures == 0) begin
            $display("checked %0d result words, %0d of them with error", model.words_checked, model.error_words);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", model.failures);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Cycle step
    // ========================================================================

    // Inputs change and outputs are read at the falling clk edge. Outputs never depend on inputs in the same
    // cycle, so a transfer at the next rising edge is known here. The tests run between steps.
    event stepped;

    always @(negedge clk) begin
        if (rst_n_next !== rst_n) begin
            core_reset_event = !rst_n_next;
        end
        rst_n     = rst_n_next;
        axi_rst_n = axi_rst_n_next;
        #(0.01);
        edge_now = cycle + 1;
        axi_edge = !axi_clk;

        reset_bookkeeping();
        check_reset_outputs();

        drive_fill();
        drive_probe();
        drive_results();
        if (axi_edge) begin
            axi_step();
        end

        observe();
        watchdog();
        if (model.failures >= 20 && !finished) begin
            finish_run();
        end
        -> stepped;
    end

    task automatic tick();
        @(stepped);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            tick();
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic void clear_traffic();
        for (int i = 0; i < NUM_LANES; i++) begin
            fill_queue[i].delete();
        end
        probe_queue.delete();
    endfunction

    function automatic void reset_bookkeeping();
        if (core_reset_event) begin
            core_reset_event = 1'b0;
            model.reset();
            probe_stall_count = 0;
            count_enable      = 1'b1;
            random_reset();
            for (int i = 0; i < NUM_LANES; i++) begin
                for (int s = 0; s < SLOTS; s++) begin
                    slot_first_edge[i][s] = -1000;
                    slot_last_edge[i][s]  = -1000;
                end
            end
        end
        if (!rst_n) begin
            core_release_edge = edge_now;
            if (axi_edge) begin
                core_reset_axi_edges++;
                if (core_reset_axi_edges == AXI_SYNC_EDGES - 1) begin
                    core_reset_cut_edge = edge_now;
                end
            end
            core_reset_seen = core_reset_axi_edges >= AXI_SYNC_EDGES - 1;
        end else begin
            core_reset_axi_edges = 0;
        end
        if (!axi_rst_n) begin
            axi_release_edges = 0;
        end else if (axi_edge && axi_release_edges <= AXI_RELEASE_EDGES) begin
            axi_release_edges++;
        end
    endfunction

    // Readies and valids fall with the reset, stay low while it is held, and rise at the stated edges after it.
    function automatic void check_reset_outputs();
        longint since;
        if (!rst_n) begin
            if (fill_ready !== 1'b0 || probe_ready !== 1'b0) begin
                fail($sformatf("fill_ready %b probe_ready %b during core reset", fill_ready, probe_ready));
            end
            if (res_valid !== '0 || credit_valid !== '0) begin
                fail($sformatf("res_valid %b credit_valid %b during core reset", res_valid, credit_valid));
            end
            if (core_reset_axi_edges >= AXI_SYNC_EDGES &&
                (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
                fail($sformatf("AXI readies aw %b w %b ar %b high while the core domain is in reset",
                               s_axi_awready, s_axi_wready, s_axi_arready));
            end
        end else begin
            since = edge_now - core_release_edge;
            if (fill_ready !== (since >= FILL_READY_EDGE)) begin
                fail($sformatf("fill_ready %b at edge %0d after the core reset ended", fill_ready, since));
            end
            if (since <= PROBE_READY_EDGE && probe_ready !== (since == PROBE_READY_EDGE)) begin
                fail($sformatf("probe_ready %b at edge %0d after the core reset ended", probe_ready, since));
            end
            if (core_reset_seen && since < AXI_READY_EDGE &&
                (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
                fail($sformatf("AXI readies aw %b w %b ar %b high at edge %0d after the core reset ended",
                               s_axi_awready, s_axi_wready, s_axi_arready, since));
            end
        end
        if (axi_edge && axi_release_edges <= AXI_RELEASE_EDGES &&
            (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
            fail($sformatf("AXI readies high at axi_clk edge %0d after the AXI reset ended", axi_release_edges));
        end
        if (!axi_rst_n) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
                fail($sformatf("AXI outputs aw %b w %b b %b ar %b r %b during AXI reset", s_axi_awready,
                               s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
            end
        end
    endfunction

    task automatic start_run();
        rst_n_next     = 1'b0;
        axi_rst_n_next = 1'b0;
        idle(12);
        rst_n_next     = 1'b1;
        axi_rst_n_next = 1'b1;
        wait_ready();
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        do begin
            tick();
            waited++;
        end while ((fill_ready !== 1'b1 || probe_ready !== 1'b1) && waited < 4 * PROBE_READY_EDGE);
        if (fill_ready !== 1'b1 || probe_ready !== 1'b1) begin
            fail("fill_ready and probe_ready did not rise after reset");
        end
    endtask

    // ========================================================================
    // Fill driver
    // ========================================================================

    function automatic bit fill_eligible(fill_item_t item);
        int lane;
        lane = int'(item.beat.lane);
        if (item.not_before > edge_now) begin
            return 1'b0;
        end
        if (!item.force_send && model.balance[lane] < WORD_CREDIT) begin
            return 1'b0;
        end
        if (item.wait_slot != NO_SLOT) begin
            if (!model.lane[lane].slot_free_seen(item.wait_slot) || !slot_untouched(lane, item.wait_slot)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void drive_fill();
        int lane;
        if (fill_busy) begin
            return;
        end
        fill_valid = 1'b0;
        fill_lane  = 3'($urandom());
        fill_fiber = 4'($urandom());
        fill_count = 4'($urandom());
        fill_first = 1'($urandom());
        fill_last  = 1'($urandom());
        fill_data  = {8{$urandom()}};
        if (fill_hold || $urandom_range(99) < fill_gap_percent) begin
            return;
        end
        for (int step = 0; step < NUM_LANES; step++) begin
            lane = (fill_next_lane + step) % NUM_LANES;
            if (fill_queue[lane].size() > 0 && fill_eligible(fill_queue[lane][0])) begin
                fill_bus_item  = fill_queue[lane].pop_front();
                fill_next_lane = (lane + 1) % NUM_LANES;
                fill_busy      = 1'b1;
                fill_valid     = 1'b1;
                fill_lane      = fill_bus_item.beat.lane;
                fill_fiber     = fill_bus_item.beat.fiber;
                fill_count     = fill_bus_item.beat.count;
                fill_first     = fill_bus_item.beat.first;
                fill_last      = fill_bus_item.beat.last;
                fill_data      = fill_bus_item.beat.data;
                return;
            end
        end
    endfunction

    function automatic void push_fill(fill_beat_t beat, bit force_send, int wait_slot, longint not_before);
        fill_queue[int'(beat.lane)].push_back('{beat: beat, force_send: force_send, wait_slot: wait_slot,
                                                not_before: not_before});
    endfunction

    // The first beat waits until the slot is seen free through credit.
    function automatic void push_fiber(int lane, fiber_image image);
        for (int b = 0; b < image.beats(); b++) begin
            push_fill(image.beat(lane, b), 1'b0, b == 0 ? image.slot : NO_SLOT, 0);
        end
    endfunction

    function automatic int fill_queued();
        int total;
        total = fill_busy ? 1 : 0;
        for (int i = 0; i < NUM_LANES; i++) begin
            total += fill_queue[i].size();
        end
        return total;
    endfunction

    // A slot must not change while a probe that names it is still on its way through the lane.
    function automatic bit slot_untouched(int lane, int slot);
        lane_model view;
        view = model.lane[lane];
        foreach (view.pending[i]) begin
            if (int'(view.pending[i].beat.fiber) == slot || view.pending[i].pass_fiber == slot) begin
                return 1'b0;
            end
        end
        foreach (view.expected[i]) begin
            if (view.expected[i].when > view.resolved_edge && (view.expected[i].beat_slot == slot ||
                                                                view.expected[i].pass_slot == slot)) begin
                return 1'b0;
            end
        end
        if (probe_busy && int'(probe_fiber) == slot) begin
            return 1'b0;
        end
        foreach (probe_queue[i]) begin
            if (int'(probe_queue[i].beat.fiber) == slot) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // ========================================================================
    // Probe driver
    // ========================================================================

    function automatic void drive_probe();
        if (probe_busy) begin
            return;
        end
        probe_valid     = 1'b0;
        probe_key       = {2{$urandom()}};
        probe_key_valid = 4'($urandom());
        probe_fiber     = 4'($urandom());
        probe_tag       = 16'($urandom());
        probe_last      = 1'($urandom());
        probe_shrink    = 1'($urandom());
        if (probe_queue.size() == 0 || probe_queue[0].not_before > edge_now) begin
            return;
        end
        if ($urandom_range(99) < probe_gap_percent) begin
            return;
        end
        probe_busy      = 1'b1;
        probe_valid     = 1'b1;
        probe_key       = probe_queue[0].beat.key;
        probe_key_valid = probe_queue[0].beat.key_valid;
        probe_fiber     = probe_queue[0].beat.fiber;
        probe_tag       = probe_queue[0].beat.tag;
        probe_last      = probe_queue[0].beat.last;
        probe_shrink    = probe_queue[0].beat.shrink;
    endfunction

    function automatic void push_probe(probe_beat_t beat, longint not_before);
        probe_queue.push_back('{beat: beat, not_before: not_before});
    endfunction

    function automatic int take_tag();
        next_tag = (next_tag + 1) % 65536;
        return next_tag;
    endfunction

    // One beat a word from first_word to last_word; the last beat ends the pass.
    function automatic void push_walk(fiber_image image, int first_word, int last_word, int step, bit shrink,
                                      bit end_pass, longint spacing);
        int     keys[$];
        longint when;
        when = edge_now;
        for (int w = first_word; w <= last_word; w += step) begin
            word_keys(image, w, keys);
            push_probe(make_probe(keys, image.slot, take_tag(), end_pass && w + step > last_word, shrink), when);
            when += spacing;
        end
    endfunction

    function automatic void push_single(int keys[$], int slot, bit last, bit shrink);
        push_probe(make_probe(keys, slot, take_tag(), last, shrink), 0);
    endfunction

    // ========================================================================
    // Result ports
    // ========================================================================

    function automatic void drive_results();
        for (int i = 0; i < NUM_LANES; i++) begin
            case (res_mode)
                RES_HIGH:   res_ready[i] = 1'b1;
                RES_LOW:    res_ready[i] = 1'b0;
                RES_RANDOM: res_ready[i] = $urandom_range(99) < res_ready_percent;
                default:    res_ready[i] = 1'b1;
            endcase
            if (res_low_mask[i]) begin
                res_ready[i] = 1'b0;
            end
        end
    endfunction

    // ========================================================================
    // AXI master
    // ========================================================================

    function automatic void write_inputs_idle();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        s_axi_awaddr  = 12'($urandom());
        s_axi_wdata   = $urandom();
        s_axi_wstrb   = 4'($urandom());
    endfunction

    function automatic void read_inputs_idle();
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        s_axi_araddr  = 12'($urandom());
    endfunction

    function automatic axi_result_t fresh_result();
        return '{write: 1'b0, done: 1'b0, aborted: 1'b0, resp: 2'b11, data: '0, aw_edge: -1, w_edge: -1, ar_edge: -1,
                 resp_edge: -1};
    endfunction

    // Called before each axi_clk rise, for the handshakes of that edge. The write and read channels run on
    // their own, so a read and a write can be in progress together.
    function automatic void axi_step();
        if (!axi_rst_n) begin
            write_inputs_idle();
            read_inputs_idle();
            if (write_state != AXI_IDLE) begin
                write_result.aborted = 1'b1;
                axi_results.push_back(write_result);
                write_state = AXI_IDLE;
            end
            if (read_state != AXI_IDLE) begin
                read_result.aborted = 1'b1;
                axi_results.push_back(read_result);
                read_state = AXI_IDLE;
            end
            write_b_pending = 1'b0;
            read_r_pending  = 1'b0;
            return;
        end

        // Responses held and responses without a request
        if (write_b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== write_b_held)) begin
            fail("bvalid or bresp changed before the response was taken");
        end
        if (read_r_pending && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== read_r_held)) begin
            fail("rvalid or rdata changed before the response was taken");
        end
        write_b_pending = 1'b0;
        read_r_pending  = 1'b0;
        if (s_axi_bvalid === 1'b1 && write_state != AXI_RESPONSE) begin
            fail("bvalid without a write waiting for its response");
        end
        if (s_axi_rvalid === 1'b1 && read_state != AXI_RESPONSE) begin
            fail("rvalid without a read waiting for its data");
        end

        // New requests in order, each on its own channel
        while (axi_queue.size() > 0) begin
            if (axi_queue[0].write && write_state == AXI_IDLE) begin
                write_op_now  = axi_queue.pop_front();
                write_result  = fresh_result();
                write_result.write = 1'b1;
                write_aw_done = 1'b0;
                write_w_done  = 1'b0;
                write_wait    = 0;
                write_state   = AXI_REQUEST;
            end else if (!axi_queue[0].write && read_state == AXI_IDLE) begin
                read_op_now = axi_queue.pop_front();
                read_result = fresh_result();
                read_wait   = 0;
                read_state  = AXI_REQUEST;
            end else begin
                break;
            end
        end

        write_step();
        read_step();
    endfunction

    function automatic void write_step();
        if (write_state == AXI_IDLE) begin
            write_inputs_idle();
            return;
        end
        write_wait++;
        if (write_wait > AXI_TIMEOUT) begin
            fail($sformatf("AXI write of 0x%03h did not finish", write_op_now.address));
            write_inputs_idle();
            write_result.aborted = 1'b1;
            axi_results.push_back(write_result);
            write_state = AXI_IDLE;
            return;
        end
        if (write_state == AXI_REQUEST) begin
            write_op_now.address_delay--;
            write_op_now.data_delay--;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            if (!write_aw_done && write_op_now.address_delay < 0) begin
                s_axi_awvalid = 1'b1;
                s_axi_awaddr  = write_op_now.address;
            end
            if (!write_w_done && write_op_now.data_delay < 0) begin
                s_axi_wvalid = 1'b1;
                s_axi_wdata  = write_op_now.data;
                s_axi_wstrb  = write_op_now.strobe;
            end
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                write_aw_done        = 1'b1;
                write_result.aw_edge = edge_now;
            end
            if (s_axi_wvalid && s_axi_wready === 1'b1) begin
                write_w_done        = 1'b1;
                write_result.w_edge = edge_now;
            end
            if (s_axi_bvalid === 1'b1) begin
                fail("bvalid before the write address and data were both taken");
            end
            if (write_aw_done && write_w_done) begin
                write_state = AXI_RESPONSE;
            end
        end else begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            write_op_now.ready_delay--;
            s_axi_bready = write_op_now.ready_delay < 0;
            if (s_axi_bvalid === 1'b1) begin
                if (s_axi_bready) begin
                    write_result.done      = 1'b1;
                    write_result.resp      = s_axi_bresp;
                    write_result.resp_edge = edge_now;
                    axi_results.push_back(write_result);
                    write_state = AXI_IDLE;
                end else begin
                    write_b_pending = 1'b1;
                    write_b_held    = s_axi_bresp;
                end
            end
        end
    endfunction

    function automatic void read_step();
        if (read_state == AXI_IDLE) begin
            read_inputs_idle();
            return;
        end
        read_wait++;
        if (read_wait > AXI_TIMEOUT) begin
            fail($sformatf("AXI read of 0x%03h did not finish", read_op_now.address));
            read_inputs_idle();
            read_result.aborted = 1'b1;
            axi_results.push_back(read_result);
            read_state = AXI_IDLE;
            return;
        end
        if (read_state == AXI_REQUEST) begin
            read_op_now.address_delay--;
            s_axi_arvalid = 1'b0;
            if (read_op_now.address_delay < 0) begin
                s_axi_arvalid = 1'b1;
                s_axi_araddr  = read_op_now.address;
            end
            if (s_axi_rvalid === 1'b1) begin
                fail("rvalid before the read address was taken");
            end
            if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                read_result.ar_edge = edge_now;
                read_state          = AXI_RESPONSE;
            end
        end else begin
            s_axi_arvalid = 1'b0;
            read_op_now.ready_delay--;
            s_axi_rready = read_op_now.ready_delay < 0;
            if (s_axi_rvalid === 1'b1) begin
                if (s_axi_rready) begin
                    read_result.done      = 1'b1;
                    read_result.resp      = s_axi_rresp;
                    read_result.data      = s_axi_rdata;
                    read_result.resp_edge = edge_now;
                    axi_results.push_back(read_result);
                    read_state = AXI_IDLE;
                end else begin
                    read_r_pending = 1'b1;
                    read_r_held    = s_axi_rdata;
                end
            end
        end
    endfunction

    function automatic axi_op_t write_op(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        return '{write: 1'b1, address: address, data: data, strobe: strobe, address_delay: $urandom_range(2),
                 data_delay: $urandom_range(2), ready_delay: $urandom_range(2)};
    endfunction

    function automatic axi_op_t read_op(logic [11:0] address);
        return '{write: 1'b0, address: address, data: '0, strobe: '0, address_delay: 0, data_delay: 0,
                 ready_delay: $urandom_range(2)};
    endfunction

    task automatic axi_run(axi_op_t op, output axi_result_t result);
        axi_queue.push_back(op);
        while (axi_results.size() == 0) begin
            tick();
        end
        result = axi_results.pop_front();
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] want);
        axi_result_t result;
        axi_run(write_op(address, data, strobe), result);
        if (result.aborted || result.resp !== want) begin
            fail($sformatf("write of 0x%08h to 0x%03h: response %b, expected %b", data, address, result.resp, want));
        end
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
        axi_result_t result;
        axi_run(read_op(address), result);
        data = result.data;
        resp = result.resp;
        if (result.aborted) begin
            fail($sformatf("read of 0x%03h was aborted", address));
        end
    endtask

    task automatic expect_read(logic [11:0] address, logic [31:0] want, string what);
        logic [31:0] data;
        logic [1:0]  resp;
        axi_read(address, data, resp);
        if (resp !== RESP_OKAY || data !== want) begin
            fail($sformatf("%s at 0x%03h: read 0x%08h response %b, expected 0x%08h", what, address, data, resp, want));
        end
    endtask

    task automatic expect_slverr(logic [11:0] address);
        logic [31:0] data;
        logic [1:0]  resp;
        axi_read(address, data, resp);
        if (resp !== RESP_SLVERR || data !== 32'h0) begin
            fail($sformatf("read of unmapped 0x%03h gave 0x%08h response %b", address, data, resp));
        end
        axi_write(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    endtask

    // ========================================================================
    // Observation
    // ========================================================================

    function automatic void observe();
        fill_beat_t  beat;
        probe_beat_t probe;
        probe_item_t taken;
        result_t     word;
        int          lane;

        // Fill
        fill_entries_this_edge = 0;
        if (fill_valid && fill_ready === 1'b1) begin
            if (!rst_n) begin
                fail("fill beat accepted during core reset");
            end
            beat = fill_bus_item.beat;
            lane = int'(beat.lane);
            if (trace) begin
                $display("%0d fill lane %0d fiber %0d count %0d first %0d last %0d balance %0d", edge_now, lane,
                         beat.fiber, beat.count, beat.first, beat.last, model.balance[lane]);
            end
            void'(model.fill_accepted(beat, edge_now));
            fill_busy        = 1'b0;
            fill_accept_edge = edge_now;
            fill_beats_accepted++;
            fill_entries_accepted += int'(beat.count);
            fill_entries_this_edge = int'(beat.count);
            if (beat.first) begin
                slot_first_edge[lane][int'(beat.fiber)] = edge_now;
            end
            if (beat.last) begin
                slot_last_edge[lane][int'(beat.fiber)] = edge_now;
            end
        end

        // Probe
        if (probe_valid && probe_ready === 1'b1) begin
            taken = probe_queue.pop_front();
            probe = taken.beat;
            if (trace) begin
                $display("%0d probe fiber %0d tag %04h keys %04h %04h %04h %04h valid %04b last %0d shrink %0d",
                         edge_now, probe.fiber, probe.tag, probe.key[0], probe.key[1], probe.key[2], probe.key[3],
                         probe.key_valid, probe.last, probe.shrink);
            end
            model.probe_accepted(probe, edge_now);
            probe_busy = 1'b0;
            probe_beats_accepted++;
            if (probe_first_edge < 0) begin
                probe_first_edge = edge_now;
            end
            probe_last_edge = edge_now;
        end else if (probe_valid && rst_n && count_enable && edge_now - core_release_edge >= PROBE_READY_EDGE) begin
            probe_stall_count++;
        end

        // Results
        for (int i = 0; i < NUM_LANES; i++) begin
            if (res_valid[i] === 1'b1 && res_ready[i]) begin
                word = res_data[91*i +: 91];
                if (trace) begin
                    $display("%0d result lane %0d %s", edge_now, i, model.show(word));
                end
                if (model.hand[i]) begin
                    hand_result(i, word);
                end else begin
                    model.result_seen(i, word, edge_now);
                end
                if (result_gap_watch && result_last_edge[i] >= 0 && edge_now - result_last_edge[i] > result_gap_worst) begin
                    result_gap_worst = edge_now - result_last_edge[i];
                end
                result_count[i]++;
                result_last_edge[i] = edge_now;
            end else if (res_valid[i] !== 1'b0 && rst_n) begin
                if (res_valid[i] !== 1'b1) begin
                    fail($sformatf("res_valid[%0d] is %b", i, res_valid[i]));
                end
            end
        end

        // Credit
        for (int i = 0; i < NUM_LANES; i++) begin
            if (credit_valid[i] === 1'b1 && rst_n) begin
                if (trace) begin
                    $display("%0d credit lane %0d count %0d", edge_now, i, credit_count[13*i +: 13]);
                end
                model.credit_seen(i, int'(credit_count[13*i +: 13]), edge_now);
            end else if (credit_valid[i] !== 1'b0 && rst_n) begin
                fail($sformatf("credit_valid[%0d] is %b", i, credit_valid[i]));
            end
        end
    endfunction

    // A probe, word or credit that the model expects and the design has not given for this long is a hang.
    function automatic void watchdog();
        if (rst_n && edge_now - model.oldest_due(edge_now) > HANG_CYCLES) begin
            fail($sformatf("no progress: a result or credit due since edge %0d has not come", model.oldest_due(edge_now)));
            model.reset();
        end
    endfunction

    // ========================================================================
    // Results checked by hand
    // ========================================================================

    function automatic result_t error_result(probe_beat_t beat);
        result_t word;
        word       = '0;
        word.error = 1'b1;
        word.last  = beat.last;
        word.fiber = beat.fiber;
        word.tag   = beat.tag;
        return word;
    endfunction

    // Result of a beat on a complete fiber from which nothing has been freed
    function automatic result_t fiber_result(probe_beat_t beat, fiber_image image, bit shrunk);
        result_t word;
        word        = error_result(beat);
        word.error  = 1'b0;
        word.shrunk = shrunk;
        for (int i = 0; i < 4; i++) begin
            foreach (image.coordinate[j]) begin
                if (beat.key_valid[i] && image.coordinate[j] == int'(beat.key[i])) begin
                    word.hit[i]   = 1'b1;
                    word.value[i] = image.value[j];
                end
            end
        end
        return word;
    endfunction

    function automatic void push_hand(probe_beat_t beat, result_t slot_empty, result_t fiber_seen, int pass,
                                      longint not_before);
        push_probe(beat, not_before);
        hand_words.push_back('{slot_empty: slot_empty, fiber_seen: fiber_seen, pass: pass});
    endfunction

    function automatic void hand_result(int lane, result_t word);
        hand_word_t want;
        int         outcome;
        string      earlier;
        if (hand_words.size() == 0) begin
            fail($sformatf("lane %0d result that no probe asked for: %s", lane, model.show(word)));
            return;
        end
        want = hand_words.pop_front();
        model.words_checked++;
        if (word === want.slot_empty) begin
            outcome = 0;
        end else if (word === want.fiber_seen) begin
            outcome = 1;
        end else begin
            fail($sformatf("lane %0d result %s, expected %s or %s", lane, model.show(word),
                           model.show(want.slot_empty), model.show(want.fiber_seen)));
            return;
        end
        if (want.slot_empty !== want.fiber_seen && hand_outcome.exists(want.pass) &&
            hand_outcome[want.pass] != outcome) begin
            earlier = outcome == 1 ? "empty" : "filled";
            fail($sformatf("lane %0d result %s: the pass saw its slot %s in an earlier beat", lane, model.show(word),
                           earlier));
        end
        if (want.slot_empty !== want.fiber_seen) begin
            hand_outcome[want.pass] = outcome;
        end
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================

    task automatic wait_fill_done(int limit);
        int waited;
        waited = 0;
        while (fill_queued() > 0 && waited < limit) begin
            tick();
            waited++;
        end
        if (fill_queued() > 0) begin
            for (int i = 0; i < NUM_LANES; i++) begin
                if (fill_queue[i].size() > 0) begin
                    $display("lane %0d waits with %0d beats, the first for slot %0d (first %0d), balance %0d",
                             i, fill_queue[i].size(), fill_queue[i][0].beat.fiber, fill_queue[i][0].beat.first,
                             model.balance[i]);
                end
            end
            fail($sformatf("%0d fill beats still waiting after %0d cycles", fill_queued(), limit));
            clear_traffic();
        end
    endtask

    task automatic wait_probe_done(int limit);
        int waited;
        waited = 0;
        while ((probe_queue.size() > 0 || probe_busy) && waited < limit) begin
            tick();
            waited++;
        end
        if (probe_queue.size() > 0 || probe_busy) begin
            fail($sformatf("%0d probe beats still waiting after %0d cycles", probe_queue.size(), limit));
        end
    endtask

    function automatic bit quiet();
        return fill_queued() == 0 && probe_queue.size() == 0 && !probe_busy && model.settled() &&
               hand_words.size() == 0 && axi_queue.size() == 0 && write_state == AXI_IDLE &&
               read_state == AXI_IDLE;
    endfunction

    // Everything sent has been answered, then nothing more arrives for a while.
    task automatic wait_settled(int limit);
        int waited;
        waited = 0;
        while (!quiet() && waited < limit) begin
            tick();
            waited++;
        end
        if (!quiet()) begin
            for (int i = 0; i < NUM_LANES; i++) begin
                if (!model.lane[i].settled()) begin
                    fail($sformatf("lane %0d not settled: %0d probes waiting, %0d words due, credit %0d of %0d",
                                   i, model.lane[i].pending.size(), model.lane[i].expected.size(),
                                   model.lane[i].credit_seen, model.lane[i].credit_predicted));
                end
            end
            fail($sformatf("traffic not settled after %0d cycles (%0d fill, %0d probe beats queued)",
                           limit, fill_queued(), probe_queue.size()));
            clear_traffic();
            model.reset();
        end
        idle(16);
    endtask

    task automatic lead();
        idle(STATUS_LEAD + 2);
    endtask

    // Registers of every lane against the model, once traffic has settled.
    task automatic check_lane_registers(bit with_stall);
        for (int i = 0; i < NUM_LANES; i++) begin
            expect_read(lane_address(i, LANE_OVERFLOW), 32'(model.overflow[i]), $sformatf("LANE_OVERFLOW[%0d]", i));
            expect_read(lane_address(i, LANE_FILL_ERROR), 32'(model.lane[i].fill_errors),
                        $sformatf("LANE_FILL_ERROR[%0d]", i));
            expect_read(lane_address(i, LANE_BALANCE), 32'(model.balance[i]), $sformatf("LANE_CREDIT[%0d]", i));
        end
        if (with_stall) begin
            expect_read(ADDR_PROBE_STALL, 32'(probe_stall_count), "PROBE_STALL");
        end
    endtask

    task automatic check_all_credit_back();
        for (int i = 0; i < NUM_LANES; i++) begin
            if (model.balance[i] != LANE_CREDIT) begin
                fail($sformatf("lane %0d balance %0d after every fiber retired", i, model.balance[i]));
            end
        end
    endtask

    task automatic read_counter(logic [11:0] address, output logic [31:0] value);
        logic [1:0] resp;
        axi_read(address, value, resp);
        if (resp !== RESP_OKAY) begin
            fail($sformatf("read of 0x%03h response %b", address, resp));
        end
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    function automatic void random_reset();
        for (int s = 0; s < SLOTS; s++) begin
            random_owner[s]  = -1;
            random_lanes[s]  = '0;
            random_shrunk[s] = 1'b0;
            random_birth[s]  = 0;
        end
        random_order.delete();
        random_fibers_made = 0;
    endfunction

    function automatic int random_size();
        case ($urandom_range(9))
            0:       return 0;
            1, 2, 3: return 1 + $urandom_range(15);
            4, 5, 6: return 16 + $urandom_range(64);
            7, 8:    return 80 + $urandom_range(120);
            default: return 200 + $urandom_range(100);
        endcase
    endfunction

    function automatic bit random_slot_free(int s);
        if (random_owner[s] >= 0) begin
            return 1'b0;
        end
        for (int i = 0; i < NUM_LANES; i++) begin
            if (!model.lane[i].slot_free_seen(s) || !slot_untouched(i, s)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void random_new_fiber();
        int                   s;
        bit [NUM_LANES-1:0]   lanes;
        s = random_fibers_made % SLOTS;
        if (!random_slot_free(s)) begin
            return;
        end
        lanes = NUM_LANES'($urandom());
        if (lanes == '0) begin
            lanes[$urandom_range(NUM_LANES - 1)] = 1'b1;
        end
        random_owner[s]  = random_fibers_made;
        random_lanes[s]  = lanes;
        random_shrunk[s] = 1'b0;
        random_birth[s]  = edge_now;
        random_order.push_back(s);
        random_fibers_made++;
        for (int i = 0; i < NUM_LANES; i++) begin
            if (lanes[i]) begin
                random_image[i][s] = make_fiber(s, random_size(), $urandom_range(20000), 1, 1 + $urandom_range(9));
                push_fiber(i, random_image[i][s]);
            end
        end
    endfunction

    // Every lane that holds the fiber has taken its first beat (and its last, when asked) long enough ago.
    function automatic bit random_fiber_ready(int s, bit need_last);
        for (int i = 0; i < NUM_LANES; i++) begin
            if (random_lanes[s][i]) begin
                if (slot_first_edge[i][s] < random_birth[s] || edge_now - slot_first_edge[i][s] < STATUS_LEAD + 2) begin
                    return 1'b0;
                end
                if (need_last && slot_last_edge[i][s] < slot_first_edge[i][s]) begin
                    return 1'b0;
                end
            end
            if (edge_now - model.lane[i].status_edge[s] < STATUS_LEAD + 2) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void random_pass(int s, bit shrink, bit absent);
        int          keys[$];
        int          chunk[$];
        int          decoys[$];
        int          low;
        int          high;
        int          lane;
        int          beats;
        int          used;
        fiber_image  image;
        bit [3:0]    positions;
        probe_beat_t pass[$];
        int          b;
        int          other;
        image = null;
        low   = 0;
        high  = 65535;
        if (!absent) begin
            lane = -1;
            for (int i = 0; i < NUM_LANES; i++) begin
                if (random_lanes[s][i] && (lane < 0 || $urandom_range(1) == 1)) begin
                    lane = i;
                end
            end
            image = random_image[lane][s];
            if (image.size() > 0) begin
                low  = image.coordinate[0] - 4;
                high = image.coordinate[image.size() - 1] + 4;
                if (low < 0) begin
                    low = 0;
                end
            end else begin
                high = 20000;
            end
        end
        beats = 1 + $urandom_range(5);
        random_keys(image, low, high, beats * 3, keys);
        used = 0;
        for (b = 0; b < beats; b++) begin
            chunk.delete();
            positions = 4'($urandom());
            if (b == beats - 1 && used < keys.size()) begin
                positions = 4'hF;
            end
            for (int i = 0; i < 4; i++) begin
                if (positions[i] && used < keys.size()) begin
                    chunk.push_back(keys[used]);
                    used++;
                end
            end
            pass.push_back(make_probe_spread(chunk, positions, s, take_tag(), b == beats - 1, shrink));

            // Some invalid keys carry coordinates of the fiber
            if (image != null && $urandom_range(3) == 0) begin
                random_keys(image, low, high, 4, decoys);
                pass[b] = with_decoys(pass[b], decoys);
            end
        end

        // Now and then a search pass carries a beat that breaks the key order or names another slot
        if (!shrink && !absent && $urandom_range(9) == 0) begin
            b = $urandom_range(beats - 1);
            if ($urandom_range(1) == 0 && b > 0 && pass[b - 1].key_valid[0] && pass[b].key_valid[3]) begin
                pass[b].key[3] = pass[b - 1].key[0];
            end else begin
                other = (s + 1 + $urandom_range(SLOTS - 2)) % SLOTS;
                if (slot_quiet(other)) begin
                    pass[b].fiber = 4'(other);
                end
            end
        end
        foreach (pass[i]) begin
            push_probe(pass[i], 0);
        end
    endfunction

    function automatic bit slot_quiet(int s);
        for (int i = 0; i < NUM_LANES; i++) begin
            if (edge_now - model.lane[i].status_edge[s] < STATUS_LEAD + 2) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // One decision a cycle: maybe a new fiber, maybe a new pass.
    function automatic void random_step();
        int s;
        int oldest;
        if (!random_traffic) begin
            return;
        end
        if (random_fibers_made < random_fiber_limit && fill_queued() < 48) begin
            random_new_fiber();
        end
        if (probe_queue.size() > 2 || $urandom_range(99) >= random_pass_percent) begin
            return;
        end
        oldest = -1;
        foreach (random_order[i]) begin
            if (!random_shrunk[random_order[i]]) begin
                oldest = random_order[i];
                break;
            end
        end
        if (oldest >= 0 && random_fiber_ready(oldest, 1'b0) &&
            ($urandom_range(2) == 0 || random_fibers_made >= random_fiber_limit || fill_queued() > 24)) begin
            random_pass(oldest, 1'b1, 1'b0);
            random_shrunk[oldest] = 1'b1;
            return;
        end
        case ($urandom_range(9))
            0: begin
                s = $urandom_range(SLOTS - 1);
                if (random_owner[s] < 0 && random_slot_free(s) && random_fiber_ready(s, 1'b0)) begin
                    random_pass(s, 1'b0, 1'b1);
                end
            end
            default: begin
                if (random_order.size() > 0) begin
                    s = random_order[$urandom_range(random_order.size() - 1)];
                    if (!random_shrunk[s] && random_fiber_ready(s, 1'b1)) begin
                        random_pass(s, 1'b0, 1'b0);
                    end
                end
            end
        endcase
    endfunction

    // Fibers leave the bookkeeping once they are retired in every lane and seen so through credit.
    function automatic void random_tidy();
        int s;
        while (random_order.size() > 0) begin
            s = random_order[0];
            if (!random_shrunk[s]) begin
                return;
            end
            for (int i = 0; i < NUM_LANES; i++) begin
                if (!model.lane[i].slot_free_seen(s)) begin
                    return;
                end
            end
            void'(random_order.pop_front());
            random_owner[s] = -1;
        end
    endfunction

    task automatic random_cycles(int cycles);
        repeat (cycles) begin
            random_step();
            random_tidy();
            tick();
        end
    endtask

    // Runs until the fiber budget is used and every fiber has retired.
    task automatic random_until_done(int limit);
        int waited;
        waited = 0;
        while ((random_fibers_made < random_fiber_limit || random_order.size() > 0) && waited < limit) begin
            random_cycles(1);
            waited++;
        end
        if (random_order.size() > 0 || random_fibers_made < random_fiber_limit) begin
            fail($sformatf("random traffic not done after %0d cycles: %0d of %0d fibers made, %0d live",
                           limit, random_fibers_made, random_fiber_limit, random_order.size()));
        end
    endtask

    // ========================================================================
    // Shared fiber plans
    // ========================================================================

    fiber_image lane_image [NUM_LANES][SLOTS];

    // The same coordinates in every lane, so that one pass walks every lane alike.
    function automatic void fill_all_lanes(int slot, int count, int start, int gap_low, int gap_high);
        fill_all_lanes_from(make_fiber(slot, count, start, gap_low, gap_high));
    endfunction

    function automatic void fill_all_lanes_from(fiber_image shape);
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][shape.slot] = copy_fiber(shape);
            push_fiber(i, lane_image[i][shape.slot]);
        end
    endfunction

    function automatic bit fiber_started(int slot);
        for (int i = 0; i < NUM_LANES; i++) begin
            if (slot_first_edge[i][slot] < 0 || edge_now - slot_first_edge[i][slot] < STATUS_LEAD + 2) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Workload pass: a beat into each word, then dwell beats that creep through it.
    function automatic void push_workload_pass(fiber_image image);
        int keys[$];
        int largest;
        for (int w = 0; w < image.beats(); w++) begin
            keys.delete();
            for (int j = 0; j < 4; j++) begin
                keys.push_back(image.coordinate[w * WORD_ENTRIES + j]);
            end
            largest = keys[3];
            push_probe(make_probe(keys, image.slot, take_tag(), 1'b0, 1'b1), 0);
            for (int d = 0; d < 7; d++) begin
                keys.delete();
                for (int j = 0; j < 4; j++) begin
                    keys.push_back(largest + j);
                end
                largest += 3;
                push_probe(make_probe(keys, image.slot, take_tag(), w == image.beats() - 1 && d == 6, 1'b1), 0);
            end
        end
    endfunction

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        localparam int FIBERS   = 16;
        localparam int AHEAD    = 4;
        localparam int PEAK     = 12;
        localparam int ENTRIES  = 128;
        fiber_image shape [FIBERS];
        longint     fill_mark;
        longint     entries_start;
        longint     entries_in_peak;
        longint     probe_start;
        longint     peak_first;
        longint     peak_last;
        longint     peak_beats;
        longint     span;
        int         passes;
        int         keys[$];
        real        search_rate;
        real        fill_rate;

        for (int f = 0; f < FIBERS; f++) begin
            shape[f] = make_fiber(f, ENTRIES, 100 + $urandom_range(1000), 6, 10);
        end
        for (int f = 0; f < FIBERS; f++) begin
            for (int i = 0; i < NUM_LANES; i++) begin
                lane_image[i][f] = copy_fiber(shape[f]);
                push_fiber(i, lane_image[i][f]);
            end
        end

        // Prefill
        fill_mark = AHEAD * NUM_LANES * (ENTRIES / WORD_ENTRIES);
        while (fill_beats_accepted < fill_mark) begin
            tick();
        end

        // Peak phase
        // Each pass goes on the queue once its fiber has started in every lane.
        probe_start      = probe_beats_accepted;
        probe_first_edge = -1;
        peak_beats       = PEAK * ENTRIES;
        passes           = 0;
        entries_start    = -1;
        while (probe_beats_accepted - probe_start < peak_beats) begin
            if (passes < PEAK && fiber_started(passes)) begin
                push_workload_pass(shape[passes]);
                passes++;
            end
            tick();
            if (entries_start < 0 && probe_first_edge >= 0) begin
                entries_start = fill_entries_accepted - fill_entries_this_edge;
            end
        end
        peak_first      = probe_first_edge;
        peak_last       = probe_last_edge;
        entries_in_peak = fill_entries_accepted - entries_start;
        span            = peak_last - peak_first + 1;
        search_rate     = 32.0 * real'(peak_beats) / real'(span);
        fill_rate       = real'(entries_in_peak) / real'(span);

        // Drain the fibers still held
        for (int f = PEAK; f < FIBERS; f++) begin
            word_keys(shape[f], 0, keys);
            push_single(keys, f, 1'b0, 1'b1);
            word_keys(shape[f], 1, keys);
            push_single(keys, f, 1'b1, 1'b1);
        end
        wait_settled(20000);
        check_all_credit_back();
        check_lane_registers(1'b1);

        $display("peak phase: %0d probe beats from edge %0d to %0d, %0d fill entries", peak_beats, peak_first,
                 peak_last, entries_in_peak);
        $display("FIGURE search_rate %0.3f", search_rate);
        $display("FIGURE fill_rate %0.3f", fill_rate);
        if (search_rate < 31.5) begin
            fail($sformatf("search rate %0.3f below 31.5", search_rate));
        end
        if (fill_rate < 7.875) begin
            fail($sformatf("fill rate %0.3f below 7.875", fill_rate));
        end
    endtask

    // ========================================================================
    // Test: latency
    // ========================================================================

    task automatic test_latency();
        int         keys[$];
        longint     from;
        int         waited;
        int         last;
        fiber_image shape;

        for (int s = 0; s < 4; s++) begin
            fill_all_lanes(s, 64, 50 + 2000 * s, 6, 10);
        end

        // Fibers of 2 and 8 words whose short last word is padded above the last coordinate
        shape           = make_fiber(4, 12, 9000, 3, 7);
        shape.pad_above = 1'b1;
        fill_all_lanes_from(shape);
        shape           = make_fiber(6, 60, 11000, 3, 7);
        shape.pad_above = 1'b1;
        fill_all_lanes_from(shape);
        wait_settled(4000);
        model.measure = 1'b1;

        // Isolated beats
        push_walk(lane_image[0][1], 0, 7, 1, 1'b0, 1'b1, 14);
        wait_settled(1000);
        word_keys(lane_image[0][0], 1, keys);
        push_probe(make_probe(keys, 0, take_tag(), 1'b0, 1'b1), 0);
        wait_settled(1000);
        push_walk(lane_image[0][0], 2, 6, 1, 1'b1, 1'b1, 14);
        wait_settled(1000);

        // Back to back, with new passes starting above their start word
        push_walk(lane_image[0][1], 0, 7, 1, 1'b1, 1'b1, 0);
        word_keys(lane_image[0][2], 1, keys);
        push_single(keys, 2, 1'b0, 1'b1);
        word_keys(lane_image[0][2], 2, keys);
        push_single(keys, 2, 1'b0, 1'b1);
        word_keys(lane_image[0][2], 3, keys);
        push_single(keys, 2, 1'b1, 1'b1);
        word_keys(lane_image[0][3], 1, keys);
        push_single(keys, 3, 1'b0, 1'b1);
        word_keys(lane_image[0][3], 1, keys);
        push_single(keys[3:3], 3, 1'b1, 1'b1);
        wait_settled(1000);

        // Fibers that end inside the window. Keys on the padding miss, and a closing shrink whose keys lie
        // beyond the last coordinate frees the last two words together within the credit limit.
        shape = lane_image[0][4];
        last  = shape.coordinate[shape.size() - 1];
        push_single('{shape.coordinate[9], last + 1, last + 3}, 4, 1'b1, 1'b0);
        wait_settled(1000);
        push_single('{last + 2, last + 9}, 4, 1'b1, 1'b1);
        wait_settled(1000);
        shape = lane_image[0][6];
        last  = shape.coordinate[shape.size() - 1];
        push_walk(shape, 0, 6, 1, 1'b1, 1'b0, 0);
        push_single('{last + 4, last + 9}, 6, 1'b1, 1'b1);
        wait_settled(1000);
        model.measure = 1'b0;

        check_all_credit_back();
        for (int i = 0; i < NUM_LANES; i++) begin
            expect_read(lane_address(i, LANE_STALL), 32'h0, $sformatf("LANE_STALL[%0d] without contention", i));
        end
        $display("FIGURE result_latency %0d", model.result_latency_worst);
        $display("FIGURE credit_latency %0d", model.credit_latency_worst);
        if (model.result_latency_worst > RESULT_LIMIT) begin
            fail($sformatf("result latency %0d above %0d", model.result_latency_worst, RESULT_LIMIT));
        end
        if (model.credit_latency_worst > CREDIT_LIMIT) begin
            fail($sformatf("credit latency %0d above %0d", model.credit_latency_worst, CREDIT_LIMIT));
        end
        if (model.credit_latency_worst == 0 || model.result_latency_worst == 0) begin
            fail("latency run measured nothing");
        end

        // Pass exactly PROBE_LEAD edges after its fiber's first fill beat
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][5] = make_fiber(5, 1 + i, 700 + 50 * i, 1, 5);
            from   = edge_now;
            waited = 0;
            push_fiber(i, lane_image[i][5]);
            while (slot_first_edge[i][5] < from && waited < 200) begin
                tick();
                waited++;
            end
            if (slot_first_edge[i][5] < from) begin
                fail($sformatf("lane %0d: fill of slot 5 not accepted", i));
                break;
            end
            word_keys(lane_image[i][5], 0, keys);
            push_probe(make_probe(keys, 5, take_tag(), 1'b1, 1'b1), slot_first_edge[i][5] + PROBE_LEAD);
            while (probe_queue.size() > 0 || probe_busy) begin
                tick();
            end
            if (probe_last_edge != slot_first_edge[i][5] + PROBE_LEAD) begin
                fail($sformatf("lane %0d: probe at edge %0d, fill first beat at edge %0d", i, probe_last_edge,
                               slot_first_edge[i][5]));
            end
            wait_settled(500);
        end
        check_all_credit_back();
    endtask

    // ========================================================================
    // Test: shrink
    // ========================================================================

    task automatic test_shrink();
        int          keys[$];
        fiber_image  shape;
        logic [31:0] stall_start;
        logic [31:0] stall_end;

        // Lane 0 full: 10, 1,000 and 3,080 entries. Lane 7: 15 one-entry fibers, then 4,081 entries.
        lane_image[0][0] = make_fiber(0, 10, 100, 1, 9);
        lane_image[0][1] = make_fiber(1, 1000, 200, 1, 3);
        lane_image[0][2] = make_fiber(2, 3080, 300, 1, 3);
        for (int s = 0; s < 3; s++) begin
            push_fiber(0, lane_image[0][s]);
        end
        for (int s = 0; s < 15; s++) begin
            lane_image[7][s] = make_fiber(s, 1, 100 + 7 * s, 1, 1);
            push_fiber(7, lane_image[7][s]);
        end
        lane_image[7][15] = make_fiber(15, 4081, 10, 1, 2);
        push_fiber(7, lane_image[7][15]);
        for (int i = 1; i < 7; i++) begin
            for (int s = 0; s < 3; s++) begin
                lane_image[i][s] = make_fiber(s, 1 + $urandom_range(40), 100 + $urandom_range(100), 1, 5);
                push_fiber(i, lane_image[i][s]);
            end
        end

        // Lane 7 stops with 14 beats for lack of credit
        while (fill_queued() > 14) begin
            tick();
        end
        idle(20);
        if (fill_queued() != 14 || fill_queue[7].size() != 14 || model.balance[7] != 0 || model.balance[0] != 0) begin
            fail($sformatf("full lanes: %0d beats left, balances %0d and %0d", fill_queued(), model.balance[0],
                           model.balance[7]));
        end
        expect_read(lane_address(0, LANE_BALANCE), 32'h0, "LANE_CREDIT[0] of a full lane");
        expect_read(lane_address(7, LANE_BALANCE), 32'h0, "LANE_CREDIT[7] of a full lane");

        // Slot 0: one word, window never moves
        word_keys(lane_image[0][0], 0, keys);
        push_single(keys, 0, 1'b1, 1'b1);

        // Slot 1: keys stop at the start word
        word_keys(lane_image[0][1], 0, keys);
        push_single(keys[0:1], 1, 1'b0, 1'b1);
        push_single(keys[2:3], 1, 1'b1, 1'b1);

        // Slot 2: a short walk, then the rest at once
        push_walk(lane_image[0][2], 0, 10, 1, 1'b1, 1'b1, 0);

        // Slots 3 to 14 hold lane 7's one-entry fibers
        for (int s = 3; s < 15; s++) begin
            keys = '{lane_image[7][s].coordinate[0]};
            push_single(keys, s, 1'b1, 1'b1);
        end

        // Slot 15 on lane 7, still being filled: fill is held so that the pass waits at the tail
        fill_hold = 1'b1;
        push_walk(lane_image[7][15], 0, 510, 13, 1'b1, 1'b0, 0);
        word_keys(lane_image[7][15], 510, keys);
        push_single(keys, 15, 1'b1, 1'b1);
        read_counter(lane_address(7, LANE_STALL), stall_start);
        idle(700);
        fill_hold = 1'b0;
        wait_settled(6000);
        read_counter(lane_address(7, LANE_STALL), stall_end);
        check_all_credit_back();
        check_lane_registers(1'b1);

        // Shrink out of order in every lane: error and no credit
        fill_all_lanes(4, 40, 500, 2, 6);
        fill_all_lanes(5, 40, 900, 2, 6);
        wait_fill_done(400);
        lead();
        word_keys(lane_image[0][5], 1, keys);
        push_single(keys, 5, 1'b0, 1'b1);
        push_single(keys, 5, 1'b1, 1'b1);
        wait_settled(500);
        push_walk(lane_image[0][5], 0, 4, 1, 1'b0, 1'b1, 0);
        push_walk(lane_image[0][4], 0, 4, 1, 1'b1, 1'b1, 0);
        push_walk(lane_image[0][5], 0, 4, 1, 1'b1, 1'b1, 0);
        wait_settled(500);
        check_all_credit_back();

        // Draining in every lane: a shrink pass ends after 5 of 20 beats
        shape = make_fiber(6, 160, 1000, 3, 8);
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][6] = copy_fiber(shape);
            for (int b = 0; b < 5; b++) begin
                push_fill(lane_image[i][6].beat(i, b), 1'b0, b == 0 ? 6 : NO_SLOT, 0);
            end
        end
        wait_fill_done(200);
        lead();
        push_walk(shape, 0, 2, 1, 1'b1, 1'b1, 0);
        idle(30);
        word_keys(shape, 3, keys);
        push_single(keys, 6, 1'b1, 1'b0);
        wait_settled(500);
        for (int i = 0; i < NUM_LANES; i++) begin
            for (int b = 5; b < 20; b++) begin
                push_fill(lane_image[i][6].beat(i, b), 1'b0, NO_SLOT, 0);
            end
        end
        wait_settled(800);
        check_lane_registers(1'b1);

        // Slot reuse in every lane: a first beat for a live slot is refused, a retired slot is taken at once
        fill_all_lanes(7, 24, 3000, 1, 4);
        wait_fill_done(400);
        shape = make_fiber(7, 8, 9000, 1, 4);
        for (int i = 0; i < NUM_LANES; i++) begin
            push_fill(shape.beat(i, 0), 1'b1, NO_SLOT, 0);
        end
        wait_settled(200);
        push_walk(lane_image[0][7], 0, 2, 1, 1'b0, 1'b1, 0);
        wait_settled(200);
        check_lane_registers(1'b1);
        push_walk(lane_image[0][7], 0, 2, 1, 1'b1, 1'b1, 0);
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][7] = copy_fiber(shape);
            push_fiber(i, lane_image[i][7]);
        end
        wait_fill_done(400);
        lead();
        push_walk(shape, 0, 0, 1, 1'b1, 1'b1, 0);
        wait_settled(500);

        // The drained slot is free again too
        fill_all_lanes(6, 12, 100, 1, 3);
        wait_fill_done(400);
        lead();
        push_walk(lane_image[0][6], 0, 1, 1, 1'b1, 1'b1, 0);
        wait_settled(500);
        check_all_credit_back();
        check_lane_registers(1'b1);
        if (stall_end - stall_start < 100) begin
            fail($sformatf("LANE_STALL[7] rose by %0d while its pass waited for fill", stall_end - stall_start));
        end

        // Draining in every slot of every lane, each fiber retired by its last fill beat. The slot is used again
        // before the next retirement, which could otherwise clear a slot that failed to retire.
        for (int s = 0; s < SLOTS; s++) begin
            shape = make_fiber(s, 28, 20000 + 500 * s, 1, 6);
            for (int i = 0; i < NUM_LANES; i++) begin
                lane_image[i][s] = copy_fiber(shape);
                for (int b = 0; b < 2; b++) begin
                    push_fill(lane_image[i][s].beat(i, b), 1'b0, b == 0 ? s : NO_SLOT, 0);
                end
            end
            wait_fill_done(200);
            lead();
            word_keys(shape, 0, keys);
            push_single(keys, s, 1'b1, 1'b1);
            wait_settled(300);
            for (int i = 0; i < NUM_LANES; i++) begin
                for (int b = 2; b < shape.beats(); b++) begin
                    push_fill(lane_image[i][s].beat(i, b), 1'b0, NO_SLOT, 0);
                end
            end
            wait_settled(300);

            fill_all_lanes(s, 1 + s, 30000 + 200 * s, 1, 9);
            wait_fill_done(200);
            lead();
            push_walk(lane_image[0][s], 0, lane_image[0][s].beats() - 1, 1, 1'b0, 1'b1, 0);
            push_walk(lane_image[0][s], 0, 0, 1, 1'b1, 1'b1, 0);
            wait_settled(300);
        end
        check_all_credit_back();
        check_lane_registers(1'b1);
    endtask

    // ========================================================================
    // Test: overflow
    // ========================================================================

    task automatic test_overflow();
        int          keys[$];
        fiber_image  big;
        fill_beat_t  beat;
        logic [31:0] value;
        longint      stall_start;

        // Lane 1 full with its second fiber open
        lane_image[1][0] = make_fiber(0, 1600, 10, 1, 3);
        lane_image[1][1] = make_fiber(1, 3200, 10, 1, 3);
        push_fiber(1, lane_image[1][0]);
        for (int b = 0; b < 312; b++) begin
            push_fill(lane_image[1][1].beat(1, b), 1'b0, b == 0 ? 1 : NO_SLOT, 0);
        end
        wait_fill_done(800);
        idle(10);
        if (model.balance[1] != 0) begin
            fail($sformatf("lane 1 balance %0d, expected 0", model.balance[1]));
        end

        // Two middle beats dropped, the counter starting one below its top
        axi_write(lane_address(1, LANE_OVERFLOW), 32'hFFFF_FFFE, 4'hF, RESP_OKAY);
        for (int k = 0; k < 2; k++) begin
            push_fill(lane_image[1][1].beat(1, 312), 1'b1, NO_SLOT, 0);
            idle(12);
            expect_read(lane_address(1, LANE_OVERFLOW), 32'hFFFF_FFFF, "LANE_OVERFLOW[1] at its top");
        end
        axi_write(lane_address(1, LANE_OVERFLOW), 32'h0, 4'hF, RESP_OKAY);
        model.overflow[1] = 0;

        // A dropped beat that also breaks the fill rules is counted twice and returns nothing
        beat       = lane_image[1][1].beat(1, 313);
        beat.fiber = 4'd9;
        push_fill(beat, 1'b1, NO_SLOT, 0);
        idle(12);
        lead();
        push_walk(lane_image[1][1], 0, 2, 1, 1'b0, 1'b1, 0);
        wait_settled(400);

        // Shrink the older fiber, then the rest of the damaged one goes in against credit
        push_walk(lane_image[1][0], 0, 199, 7, 1'b1, 1'b1, 0);
        for (int b = 313; b < lane_image[1][1].beats(); b++) begin
            push_fill(lane_image[1][1].beat(1, b), 1'b0, NO_SLOT, 0);
        end
        wait_settled(2000);
        lead();
        push_walk(lane_image[1][1], 0, 3, 1, 1'b0, 1'b1, 0);
        wait_settled(300);
        push_walk(lane_image[1][1], 0, 1, 1, 1'b1, 1'b1, 0);
        wait_settled(300);
        if (model.overflow[1] != 1 || model.lane[1].fill_errors != 1) begin
            fail($sformatf("bench expected one overflow and one fill error on lane 1, model has %0d and %0d",
                           model.overflow[1], model.lane[1].fill_errors));
        end
        check_lane_registers(1'b1);

        // Last beat dropped on lane 6 while a shrink pass waits on the tail
        big = make_fiber(2, 4100, 5, 1, 2);
        lane_image[6][2] = big;
        for (int b = 0; b < 512; b++) begin
            push_fill(big.beat(6, b), 1'b0, b == 0 ? 2 : NO_SLOT, 0);
        end
        wait_fill_done(800);
        idle(10);
        lead();
        word_keys(big, 511, keys);
        keys = '{keys[3] + 1};
        push_single(keys, 2, 1'b0, 1'b1);
        idle(40);
        push_fill(big.beat(6, 512), 1'b1, NO_SLOT, 0);
        lead();
        push_single(keys, 2, 1'b1, 1'b1);
        wait_settled(600);
        check_lane_registers(1'b1);
        check_all_credit_back();

        // Two lanes on the shared fill stream: lane 3 out of credit, lane 5's pass waits for its own fill
        lane_image[3][3] = make_fiber(3, 512, 100, 1, 4);
        lane_image[3][4] = make_fiber(4, 4000, 100, 1, 2);
        lane_image[5][5] = make_fiber(5, 320, 100, 2, 6);
        push_fiber(3, lane_image[3][3]);
        push_fiber(3, lane_image[3][4]);
        push_fill(lane_image[5][5].beat(5, 0), 1'b0, 5, 0);
        push_fill(lane_image[5][5].beat(5, 1), 1'b0, NO_SLOT, 0);
        while (fill_queue[3].size() > 52 || fill_queue[5].size() > 0 || fill_busy) begin
            tick();
        end
        idle(10);
        if (model.balance[3] != 0) begin
            fail($sformatf("lane 3 balance %0d, expected 0", model.balance[3]));
        end
        lead();
        read_counter(lane_address(5, LANE_STALL), value);
        stall_start = value;
        push_walk(lane_image[5][5], 0, 39, 1, 1'b0, 1'b1, 0);
        idle(60);
        for (int b = 2; b < lane_image[5][5].beats(); b++) begin
            push_fill(lane_image[5][5].beat(5, b), 1'b0, NO_SLOT, 0);
        end
        while (fill_queue[5].size() > 0) begin
            tick();
            if (fill_queue[3].size() != 52) begin
                fail("lane 3 took fill without credit");
            end
        end
        wait_probe_done(400);
        read_counter(lane_address(5, LANE_STALL), value);
        if (value - stall_start < 40) begin
            fail($sformatf("LANE_STALL[5] rose by %0d while its pass waited for fill about 60 cycles",
                           value - stall_start));
        end
        push_walk(lane_image[3][3], 0, 63, 9, 1'b1, 1'b1, 0);
        wait_fill_done(1000);
        wait_settled(1000);
        lead();
        push_walk(lane_image[3][4], 0, 499, 25, 1'b1, 1'b1, 0);
        push_walk(lane_image[5][5], 0, 39, 13, 1'b1, 1'b1, 0);
        wait_settled(2000);
        check_all_credit_back();
        check_lane_registers(1'b1);
    endtask

    // ========================================================================
    // Test: walk
    // ========================================================================

    task automatic walk_at_rate(fiber_image image, int words, bit shrink, string what);
        longint first;
        longint results;

        probe_first_edge = -1;
        results          = result_count[0];
        result_gap_worst = 0;
        result_gap_watch = 1'b1;
        for (int i = 0; i < NUM_LANES; i++) begin
            result_last_edge[i] = -1;
        end
        push_walk(image, 0, words - 1, 1, shrink, 1'b1, 0);
        wait_probe_done(4 * words);
        first = probe_first_edge;
        if (probe_last_edge - first + 1 > words + 1) begin
            fail($sformatf("%s: %0d beats took %0d cycles", what, words, probe_last_edge - first + 1));
        end
        wait_settled(500);
        result_gap_watch = 1'b0;
        if (result_gap_worst > 1 || result_count[0] - results != words) begin
            fail($sformatf("%s: %0d result words with a worst gap of %0d cycles", what, result_count[0] - results,
                           result_gap_worst));
        end
        $display("%s: %0d beats in %0d cycles", what, words, probe_last_edge - first + 1);
    endtask

    task automatic test_walk();
        int         slot;
        int         keys[$];
        longint     when;
        fiber_image shape;

        fill_all_lanes(0, 512, 20, 1, 6);
        wait_fill_done(1000);
        lead();

        // Search alone, then with fill of every lane beside it
        walk_at_rate(lane_image[0][0], 64, 1'b0, "walk");
        fill_all_lanes(1, 512, 40, 2, 5);
        walk_at_rate(lane_image[0][0], 64, 1'b1, "shrink walk during fill");
        wait_fill_done(1000);
        for (int i = 0; i < NUM_LANES; i++) begin
            expect_read(lane_address(i, LANE_STALL), 32'h0, $sformatf("LANE_STALL[%0d] without contention", i));
        end

        // Each lane in turn filled a word a cycle, with gaps, while it is searched: its write buffers fill up
        fill_gap_percent = 25;
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][2] = make_fiber(2, 192, 30000, 1, 6);
            push_fiber(i, lane_image[i][2]);
            push_walk(lane_image[0][1], 8 * (i % 4), 8 * (i % 4) + 27, 1, 1'b0, 1'b1, 0);
            wait_fill_done(200);
        end
        fill_gap_percent = 0;
        wait_settled(1000);
        lead();

        walk_at_rate(lane_image[0][1], 64, 1'b1, "shrink walk");
        push_walk(lane_image[0][2], 0, 23, 5, 1'b1, 1'b1, 0);
        wait_settled(1000);
        check_all_credit_back();
        check_lane_registers(1'b1);

        // Each lane filled a word a cycle from the middle of a full-rate walk, at both phases against the window.
        // A moving window reads each bank every second cycle, so the buffered words must never hold it.
        fill_all_lanes(3, 512, 100, 1, 4);
        wait_fill_done(1000);
        lead();
        for (int i = 0; i < NUM_LANES; i++) begin
            for (int phase = 0; phase < 2; phase++) begin
                slot = 4 + phase;
                lane_image[i][slot] = make_fiber(slot, 320, 40000, 1, 4);
                for (int b = 0; b < lane_image[i][slot].beats(); b++) begin
                    push_fill(lane_image[i][slot].beat(i, b), 1'b0, b == 0 ? slot : NO_SLOT,
                              b == 0 ? edge_now + 12 + phase : 0);
                end
                walk_at_rate(lane_image[0][3], 48, 1'b0, $sformatf("walk beside fill of lane %0d, phase %0d", i, phase));
                wait_fill_done(200);
            end
        end

        walk_at_rate(lane_image[0][3], 64, 1'b1, "shrink walk");
        push_walk(lane_image[0][4], 0, 0, 1, 1'b1, 1'b1, 0);
        push_walk(lane_image[0][5], 0, 0, 1, 1'b1, 1'b1, 0);
        wait_settled(1000);
        check_all_credit_back();
        check_lane_registers(1'b1);

        // Each lane filled a word a cycle while one-beat passes start beside it, 1 to 3 cycles apart. A pass
        // start reads both banks and so holds a buffered word, and the next word for that bank must then be
        // written before the new window advances into it. The probed fibers start in different banks and their
        // keys end in the second or third word. Walking the filled fiber afterwards shows that no word was lost.
        fill_all_lanes(6, 24, 500, 2, 6);
        fill_all_lanes(8, 24, 700, 2, 6);
        wait_fill_done(400);
        lead();
        shape = make_fiber(7, 512, 2000, 1, 4);
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][7] = copy_fiber(shape);
            push_fiber(i, lane_image[i][7]);
            when = edge_now + 4;
            for (int p = 0; p < 24; p++) begin
                slot = (p / 6) % 2 == 0 ? 6 : 8;
                word_keys(lane_image[0][slot], 1 + p / 12, keys);
                push_probe(make_probe(keys, slot, take_tag(), 1'b1, 1'b0), when);
                when += 1 + p % 3;
            end
            wait_fill_done(200);
            wait_settled(500);
        end
        lead();
        push_walk(shape, 0, shape.beats() - 1, 1, 1'b0, 1'b1, 0);
        push_walk(lane_image[0][6], 0, 0, 1, 1'b1, 1'b1, 0);
        push_walk(lane_image[0][8], 0, 0, 1, 1'b1, 1'b1, 0);
        push_walk(shape, 0, 0, 1, 1'b1, 1'b1, 0);
        wait_settled(1000);
        check_all_credit_back();
        check_lane_registers(1'b1);

        // Shrink beside a full write buffer
        // Every trial moves the lane's tail by an odd number of words, so each offset meets both banks.
        for (int trial = 0; trial < 16; trial++) begin
            shrink_beside_fill(3, 3 + trial / 2, 21, 1'b0);
        end
        for (int trial = 0; trial < 10; trial++) begin
            shrink_beside_fill(6, trial / 2 - 1, 11, 1'b1);
        end
        check_all_credit_back();
        check_lane_registers(1'b1);

        // Beats in error beside a full write buffer
        for (int trial = 0; trial < 2; trial++) begin
            error_beside_fill(5 * trial, trial, 8);
        end
        check_all_credit_back();
        check_lane_registers(1'b1);
    endtask

    // Fiber X in slot 0 is the lane's oldest, with coordinates 10, 12, 14 and up, so its words 0 and 1 end at
    // 24 and 40. The first beat of a shrink pass, keys 12 and 28, moves the window off word 0 at edge A while a
    // fill beat is taken every cycle: those of fiber Y in slot 1 from A - offset, or X's own, the last of them
    // at A - offset. A buffered write may hold the window's read one cycle, so the credit may come one late.
    task automatic shrink_beside_fill(int lane, int offset, int stream_beats, bit own_stream);
        fiber_image  fiber_x;
        fiber_image  fiber_y;
        fiber_image  stream;
        longint      stream_start;
        longint      shrink_edge;
        longint      freed;

        // Fibers
        fiber_x = make_fiber(0, own_stream ? WORD_ENTRIES * stream_beats : 80, 10, 2, 2);
        fiber_y = make_fiber(1, WORD_ENTRIES * stream_beats, 1000, 1, 5);
        stream  = own_stream ? fiber_x : fiber_y;
        if (!own_stream) begin
            push_fiber(lane, fiber_x);
            wait_fill_done(100);
            lead();
        end

        // Fill stream and shrink pass
        stream_start = edge_now + 4;
        shrink_edge  = stream_start + offset + (own_stream ? stream_beats - 1 : 0);
        for (int b = 0; b < stream_beats; b++) begin
            push_fill(stream.beat(lane, b), 1'b0, NO_SLOT, b == 0 ? stream_start : 0);
        end
        push_probe(make_probe('{12, 28}, 0, take_tag(), 1'b0, 1'b1), shrink_edge);
        push_probe(make_probe('{16'hFFFE}, 0, take_tag(), 1'b1, 1'b1), shrink_edge + 10);

        // Credit of word 0
        while (edge_now < shrink_edge) begin
            tick();
        end
        freed = model.lane[lane].credit_predicted;
        while (edge_now < shrink_edge + CREDIT_LIMIT + 1) begin
            tick();
        end

        if (slot_first_edge[lane][stream.slot] != stream_start || probe_last_edge != shrink_edge) begin
            fail($sformatf("fill from edge %0d and shrink beat at edge %0d, planned %0d and %0d",
                           slot_first_edge[lane][stream.slot], probe_last_edge, stream_start, shrink_edge));
        end
        if (model.lane[lane].credit_seen < freed) begin
            fail($sformatf("lane %0d: shrink beat at edge %0d beside fill from edge %0d, word 0 not freed by edge %0d",
                           lane, shrink_edge, stream_start, edge_now));
        end

        // Retire both
        wait_fill_done(100);
        if (!own_stream) begin
            lead();
            push_probe(make_probe('{fiber_y.coordinate[0]}, 1, take_tag(), 1'b1, 1'b1), 0);
        end
        wait_settled(500);
    endtask

    // Fiber X in slot 0 as in shrink_beside_fill, and one-beat passes on it with keys 30 and 28, out of order,
    // every fifth cycle from edge A + offset + 4 while fiber Y in slot 1 takes a fill beat every cycle from edge A.
    // A pass start reads both banks, so a full write buffer waits, and the next fill word for its bank forces it
    // out in the cycle in which the beat is compared, at every second pass in the bank of X's word 0. A beat in
    // error needs no bank and must resolve at once, so LANE_STALL of the lane must not rise.
    task automatic error_beside_fill(int lane, int offset, int passes);
        localparam int SPACING = 5;
        fiber_image  fiber_x;
        fiber_image  fiber_y;
        longint      stream_start;
        longint      stream_end;
        longint      first_pass;
        logic [31:0] stall_before;
        logic [31:0] stall_after;

        // Fibers
        fiber_x = make_fiber(0, 80, 10, 2, 2);
        fiber_y = make_fiber(1, WORD_ENTRIES * (SPACING * passes + 8), 1000, 1, 5);
        push_fiber(lane, fiber_x);
        wait_fill_done(100);
        lead();
        read_counter(lane_address(lane, LANE_STALL), stall_before);

        // Fill stream and passes in error
        stream_start = edge_now + 4;
        stream_end   = stream_start + fiber_y.beats() - 1;
        first_pass   = stream_start + offset + 4;
        for (int b = 0; b < fiber_y.beats(); b++) begin
            push_fill(fiber_y.beat(lane, b), 1'b0, NO_SLOT, b == 0 ? stream_start : 0);
        end
        for (int p = 0; p < passes; p++) begin
            push_probe(make_probe('{30, 28}, 0, take_tag(), 1'b1, 1'b0), first_pass + SPACING * p);
        end

        for (int p = 0; p < passes; p++) begin
            while (edge_now < first_pass + SPACING * p) begin
                tick();
            end
            if (probe_last_edge != first_pass + SPACING * p) begin
                fail($sformatf("lane %0d: pass in error at edge %0d, planned %0d", lane, probe_last_edge,
                               first_pass + SPACING * p));
            end
        end
        wait_fill_done(100);
        if (slot_first_edge[lane][1] != stream_start || slot_last_edge[lane][1] != stream_end) begin
            fail($sformatf("lane %0d: fill from edge %0d to %0d, planned %0d to %0d", lane, slot_first_edge[lane][1],
                           slot_last_edge[lane][1], stream_start, stream_end));
        end

        // Stall count
        wait_settled(500);
        read_counter(lane_address(lane, LANE_STALL), stall_after);
        if (stall_after != stall_before) begin
            fail($sformatf("LANE_STALL[%0d] rose by %0d while %0d beats in error met fill from edge %0d",
                           lane, stall_after - stall_before, passes, stream_start));
        end

        // Retire both
        lead();
        push_probe(make_probe('{16'hFFFE}, 0, take_tag(), 1'b1, 1'b1), 0);
        push_probe(make_probe('{fiber_y.coordinate[0]}, 1, take_tag(), 1'b1, 1'b1), 0);
        wait_settled(500);
    endtask

    // ========================================================================
    // Test: backpressure
    // ========================================================================

    task automatic test_backpressure();
        logic [31:0] value;
        int          keys[$];

        fill_all_lanes(0, 256, 20, 1, 8);
        fill_all_lanes(1, 256, 40, 2, 6);
        wait_fill_done(1000);
        lead();

        // Random res_ready and probe gaps
        res_mode          = RES_RANDOM;
        res_ready_percent = 50;
        probe_gap_percent = 30;
        push_walk(lane_image[0][0], 0, 31, 1, 1'b0, 1'b1, 0);
        for (int p = 0; p < 6; p++) begin
            random_keys(lane_image[0][1], 0, 4000, 4, keys);
            push_single(keys, 1, p == 5, 1'b0);
        end
        wait_settled(2000);

        // Two ports held low long enough to fill the queues and stop the probe stream
        probe_gap_percent = 0;
        res_mode          = RES_HIGH;
        res_low_mask      = 8'b0010_0100;
        push_walk(lane_image[0][0], 0, 31, 1, 1'b0, 1'b1, 0);
        idle(60);
        res_low_mask = '0;
        wait_settled(1000);
        if (probe_stall_count == 0) begin
            fail("probe_ready never fell while two result ports were held");
        end
        expect_read(ADDR_PROBE_STALL, 32'(probe_stall_count), "PROBE_STALL");
        for (int i = 0; i < NUM_LANES; i++) begin
            read_counter(lane_address(i, LANE_STALL), value);
            if ((i == 2 || i == 5) && value == 0) begin
                fail($sformatf("LANE_STALL[%0d] did not count the full output queue", i));
            end
        end

        // Random again, with shrink
        res_mode          = RES_RANDOM;
        res_ready_percent = 70;
        probe_gap_percent = 10;
        push_walk(lane_image[0][0], 0, 31, 1, 1'b1, 1'b1, 0);
        wait_settled(2000);

        // Full rate with res_ready high
        res_mode          = RES_HIGH;
        probe_gap_percent = 0;
        walk_at_rate(lane_image[0][1], 32, 1'b1, "walk at full rate");
        check_all_credit_back();
        check_lane_registers(1'b1);
    endtask

    // ========================================================================
    // Test: random
    // ========================================================================

    task automatic test_random();
        res_mode            = RES_RANDOM;
        res_ready_percent   = 60 + $urandom_range(35);
        fill_gap_percent    = $urandom_range(30);
        probe_gap_percent   = $urandom_range(30);
        random_pass_percent = 30;
        random_fiber_limit  = 96;
        void'($value$plusargs("fibers=%d", random_fiber_limit));
        random_traffic      = 1'b1;
        random_until_done(200 * random_fiber_limit);
        random_traffic = 1'b0;
        wait_settled(3000);
        check_all_credit_back();
        check_lane_registers(1'b1);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Beats put on the ports in the cycle that a reset ends; they must go in once the design is ready.
    task automatic first_cycle_traffic(int fill_slot, int probe_slot);
        int          keys[$];
        fiber_image  image;
        image = make_fiber(fill_slot, 5, 3000, 1, 5);
        lane_image[2][fill_slot] = image;
        push_fill(image.beat(2, 0), 1'b0, NO_SLOT, 0);
        keys = '{10, 20, 30};
        push_single(keys, probe_slot, 1'b1, 1'b0);
    endtask

    // Random traffic, a core reset of the minimum length, then the first-cycle checks.
    task automatic core_reset_from_traffic(int run_cycles);
        int          old_slot;
        random_traffic = 1'b1;
        random_cycles(run_cycles);
        random_traffic = 1'b0;
        old_slot = random_order.size() > 0 ? random_order[0] : 0;

        rst_n_next = 1'b0;
        tick();
        clear_traffic();
        fill_busy  = 1'b0;
        probe_busy = 1'b0;
        first_cycle_traffic(old_slot, (old_slot + 1) % SLOTS);
        axi_queue.push_back(read_op(ADDR_CTRL));
        idle(CORE_RESET_CYCLES - 1);
        rst_n_next = 1'b1;
        wait_settled(1000);
        if (axi_results.size() != 1 || axi_results[0].resp !== RESP_OKAY || axi_results[0].data !== 32'h1) begin
            fail("CTRL read across the core reset did not return 1");
        end
        axi_results.delete();
        expect_read(lane_address(2, LANE_BALANCE), 32'(LANE_CREDIT - WORD_CREDIT), "LANE_CREDIT[2] after reset");
        check_lane_registers(1'b1);
        push_single('{lane_image[2][old_slot].coordinate[0]}, old_slot, 1'b1, 1'b1);
        wait_settled(300);
        check_all_credit_back();
    endtask

    // A transfer started, a core reset placed offset cycles later. The transfer completes. A beat taken up to
    // the second axi_clk edge of the reset acts on the old state (a write is then lost to the reset), and
    // one taken once the readies rise again acts on the reset state (CTRL = 1).
    task automatic core_reset_in_transfer(int offset, bit write, int length);
        axi_result_t result;
        logic [31:0] value;
        logic [31:0] want;
        longint      last_beat;
        axi_write(ADDR_CTRL, write ? 32'h1 : 32'h0, 4'hF, RESP_OKAY);
        count_enable = 1'b0;
        axi_queue.push_back(write ? write_op(ADDR_CTRL, 32'h0, 4'hF) : read_op(ADDR_CTRL));
        idle(offset);
        rst_n_next = 1'b0;
        idle(length);
        rst_n_next = 1'b1;
        while (axi_results.size() == 0) begin
            tick();
        end
        result = axi_results.pop_front();
        if (result.aborted || result.resp !== RESP_OKAY) begin
            fail($sformatf("transfer with a core reset %0d cycles in: aborted %b response %b", offset,
                           result.aborted, result.resp));
        end
        wait_ready();
        if (write) begin
            last_beat = result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge;
            want      = last_beat > core_release_edge ? 32'h0 : 32'h1;
            read_counter(ADDR_CTRL, value);
        end else begin
            want  = result.ar_edge <= core_reset_cut_edge ? 32'h0 : 32'h1;
            value = result.data;
        end
        if (value !== want) begin
            fail($sformatf("CTRL %s 0x%08h, expected 0x%08h, with a core reset %0d cycles into the transfer",
                           write ? "after a write reads" : "read gives", value, want, offset));
        end
        axi_write(ADDR_CTRL, 32'h1, 4'hF, RESP_OKAY);
        count_enable = 1'b1;
    endtask

    task automatic test_reset_core();
        res_mode            = RES_RANDOM;
        res_ready_percent   = 50;
        random_pass_percent = 30;
        random_fiber_limit  = 1000;
        for (int trial = 0; trial < 4; trial++) begin
            core_reset_from_traffic(100 + $urandom_range(400));
        end
        for (int offset = 0; offset < 14; offset++) begin
            core_reset_in_transfer(offset, offset % 2 == 0, CORE_RESET_CYCLES);
            core_reset_in_transfer(offset, offset % 2 == 1, CORE_RESET_CYCLES);
        end

        // Long enough for the AXI side to see it: the readies must then be low
        for (int offset = 0; offset < 4; offset++) begin
            core_reset_in_transfer(offset, 1'b1, 24);
            core_reset_in_transfer(offset, 1'b0, 24);
        end

        // Core reset with a write queued in the first cycle after it
        rst_n_next = 1'b0;
        idle(CORE_RESET_CYCLES);
        rst_n_next = 1'b1;
        axi_queue.push_back(write_op(lane_address(3, LANE_FILL_ERROR), 32'h55, 4'hF));
        tick();
        while (axi_results.size() == 0) begin
            tick();
        end
        void'(axi_results.pop_front());
        model.lane[3].fill_errors = 32'h55;
        wait_ready();
        check_lane_registers(1'b1);
        expect_read(ADDR_CTRL, 32'h1, "CTRL after core reset");
        expect_read(ADDR_ID, ID_VALUE, "ID after core reset");

        // PROBE_STALL across the release
        for (int length = CORE_RESET_CYCLES; length < 2 * CORE_RESET_CYCLES; length++) begin
            for (int phase = 0; phase < 2; phase++) begin
                for (int k = 0; k < 4; k++) begin
                    probe_stall_across_release(length, phase, 2 * k + 1 - phase);
                end
            end
        end
    endtask

    // probe_valid rises at edge rise of the release, counted from the last edge with rst_n low, and its beat
    // waits for probe_ready. The cycles before edge PROBE_READY_EDGE must not count as stalls.
    task automatic probe_stall_across_release(int length, bit phase, int rise);
        longint release_edge;

        // Reset with the probe beat waiting
        wait_settled(200);
        while ((axi_edge ^ 1'((length + 1) % 2)) != phase) begin
            tick();
        end
        rst_n_next = 1'b0;
        tick();
        release_edge = edge_now + length - 1;
        push_probe(make_probe('{100, 200}, 12, take_tag(), 1'b1, 1'b0), release_edge + rise);
        idle(length - 1);
        rst_n_next = 1'b1;

        // Counter 30 cycles later
        while (edge_now < release_edge + 30) begin
            tick();
        end
        if (core_release_edge != release_edge || probe_last_edge != release_edge + PROBE_READY_EDGE) begin
            fail($sformatf("core reset of %0d cycles ended at edge %0d, probe beat taken at edge %0d, expected %0d",
                           length, core_release_edge, probe_last_edge, release_edge + PROBE_READY_EDGE));
        end
        expect_read(ADDR_PROBE_STALL, 32'h0,
                    $sformatf("PROBE_STALL, reset of %0d cycles, phase %0d, valid from edge %0d", length, phase, rise));
        if (probe_stall_count != 0) begin
            fail($sformatf("bench counted %0d probe stalls across the release", probe_stall_count));
        end
    endtask

    // An AXI transfer, an AXI reset placed offset cycles in, then an access in the first axi cycle after it.
    task automatic axi_reset_in_transfer(int offset, bit write, bit with_core);
        axi_result_t first;
        axi_result_t probe;
        logic [31:0] value;
        logic [31:0] target;
        logic [31:0] want;
        logic [31:0] reset_value;
        longint      last_beat;
        logic [11:0] address;
        address = lane_address(6, LANE_FILL_ERROR);
        target  = 32'hA000_0000 + offset;
        read_counter(address, value);
        axi_queue.push_back(write ? write_op(address, target, 4'hF) : read_op(address));
        idle(offset);
        axi_rst_n_next = 1'b0;
        if (with_core) begin
            rst_n_next = 1'b0;
            idle(CORE_RESET_CYCLES);
            rst_n_next = 1'b1;
            idle(2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES);
        end else begin
            idle(2 * AXI_RESET_CYCLES);
        end
        axi_rst_n_next = 1'b1;
        axi_queue.push_back(read_op(address));
        while (axi_results.size() < 2) begin
            tick();
        end

        // The write may finish after the reset alongside the new read, so results come in either order
        if (axi_results[0].write || !axi_results[1].write) begin
            first = axi_results.pop_front();
            probe = axi_results.pop_front();
        end else begin
            probe = axi_results.pop_front();
            first = axi_results.pop_front();
        end
        if (!first.aborted && first.resp !== RESP_OKAY) begin
            fail($sformatf("transfer across an AXI reset at offset %0d: response %b", offset, first.resp));
        end
        reset_value = with_core ? 32'h0 : value;
        if (!first.aborted && !write && first.data !== reset_value) begin
            fail($sformatf("read across an AXI reset at offset %0d gave 0x%08h", offset, first.data));
        end

        // A write takes effect once both its beats are in, unless the core reset then clears it, and the new
        // read sees it only if its address was taken after the write's last beat
        last_beat = first.aw_edge > first.w_edge ? first.aw_edge : first.w_edge;
        want      = reset_value;
        if (write && first.aw_edge >= 0 && first.w_edge >= 0 && (!with_core || last_beat > core_release_edge) &&
            probe.ar_edge > last_beat) begin
            want = target;
        end
        if (probe.aborted || probe.resp !== RESP_OKAY) begin
            fail($sformatf("read in the first cycle after an AXI reset at offset %0d: response %b", offset,
                           probe.resp));
        end
        if (probe.data !== want) begin
            fail($sformatf("LANE_FILL_ERROR[6] reads 0x%08h after %s at offset %0d, expected 0x%08h", probe.data,
                           with_core ? "both resets" : "an AXI reset", offset, want));
        end
        if (with_core) begin
            wait_ready();
        end
        axi_write(address, 32'h0, 4'hF, RESP_OKAY);
        model.lane[6].fill_errors = 0;
    endtask

    task automatic test_reset_axi();
        axi_write(lane_address(5, LANE_FILL_ERROR), 32'h1234, 4'hF, RESP_OKAY);
        model.lane[5].fill_errors = 32'h1234;

        // Core traffic runs throughout and keeps its scoreboard
        res_mode            = RES_RANDOM;
        res_ready_percent   = 80;
        random_pass_percent = 30;
        random_fiber_limit  = 1000;
        random_traffic      = 1'b1;
        random_cycles(200);
        for (int offset = 0; offset < 16; offset++) begin
            axi_reset_in_transfer(offset, offset % 2 == 0, 1'b0);
            axi_reset_in_transfer(offset, offset % 2 == 1, 1'b0);
            random_cycles($urandom_range(20));
        end

        // Reset at the minimum length while idle, a write in the first axi cycle after it
        axi_rst_n_next = 1'b0;
        idle(2 * AXI_RESET_CYCLES);
        axi_rst_n_next = 1'b1;
        axi_queue.push_back(write_op(lane_address(5, LANE_STALL), 32'h0, 4'hF));
        while (axi_results.size() == 0) begin
            random_cycles(1);
        end
        if (axi_results[0].aborted || axi_results[0].resp !== RESP_OKAY) begin
            fail("write in the first axi cycle after an AXI reset failed");
        end
        axi_results.delete();
        random_fiber_limit = random_fibers_made;
        random_until_done(20000);
        random_traffic = 1'b0;
        wait_settled(3000);
        expect_read(lane_address(5, LANE_FILL_ERROR), 32'h1234, "LANE_FILL_ERROR[5] kept across AXI resets");
        expect_read(ADDR_CTRL, 32'h1, "CTRL kept across AXI resets");
        check_all_credit_back();
        check_lane_registers(1'b1);
    endtask

    task automatic test_reset_both();

        // Both from random traffic, released in either order
        for (int trial = 0; trial < 4; trial++) begin
            random_traffic      = 1'b1;
            random_pass_percent = 30;
            random_fiber_limit  = 1000;
            res_mode            = RES_RANDOM;
            res_ready_percent   = 75;
            axi_write(ADDR_CTRL, 32'h0, 4'hF, RESP_OKAY);
            count_enable = 1'b0;
            random_cycles(100 + $urandom_range(300));
            random_traffic = 1'b0;
            axi_queue.push_back(read_op(ADDR_CTRL));
            idle($urandom_range(5));
            rst_n_next     = 1'b0;
            axi_rst_n_next = 1'b0;
            idle(2);
            clear_traffic();
            fill_busy  = 1'b0;
            probe_busy = 1'b0;
            axi_results.delete();
            axi_queue.delete();
            first_cycle_traffic(trial, trial + 4);
            if (trial % 2 == 0) begin
                idle(CORE_RESET_CYCLES - 2);
                rst_n_next = 1'b1;
                idle(2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES);
                axi_rst_n_next = 1'b1;
            end else begin
                idle(2 * AXI_RESET_CYCLES - 2);
                axi_rst_n_next = 1'b1;
                idle(2);
                rst_n_next = 1'b1;
            end
            axi_queue.push_back(read_op(ADDR_CTRL));
            while (axi_results.size() == 0) begin
                tick();
            end
            if (axi_results[0].aborted || axi_results[0].data !== 32'h1) begin
                fail($sformatf("CTRL read 0x%08h in the first cycle after both resets", axi_results[0].data));
            end
            axi_results.delete();
            wait_settled(1000);
            check_lane_registers(1'b1);
            push_single('{lane_image[2][trial].coordinate[0]}, trial, 1'b1, 1'b1);
            wait_settled(300);
            check_all_credit_back();
        end

        // Both resets at every offset of a transfer
        for (int offset = 0; offset < 14; offset++) begin
            axi_reset_in_transfer(offset, offset % 2 == 0, 1'b1);
            axi_reset_in_transfer(offset, offset % 2 == 1, 1'b1);
        end
        check_lane_registers(1'b1);
        expect_read(ADDR_CTRL, 32'h1, "CTRL after both resets");
    endtask

    // ========================================================================
    // Test: AXI registers
    // ========================================================================

    // A beat that breaks the fill rules counts one fill error and returns its credit.
    function automatic void push_fill_error(int lane, longint not_before);
        fill_beat_t beat;
        beat       = '0;
        beat.lane  = 3'(lane);
        beat.fiber = 4'd15;
        beat.count = 4'd8;
        push_fill(beat, 1'b1, NO_SLOT, not_before);
    endfunction

    task automatic test_axi();
        logic [31:0] value;
        logic [31:0] pattern;
        logic [11:0] address;
        axi_result_t result;
        longint      handshake;
        longint      counted;
        longint      written;
        int          collided;

        // Identity and reset values
        expect_read(ADDR_ID, ID_VALUE, "ID");
        expect_read(ADDR_LANES, 32'(NUM_LANES), "LANES");
        expect_read(ADDR_CTRL, 32'h1, "CTRL");
        expect_read(ADDR_PROBE_STALL, 32'h0, "PROBE_STALL");
        check_lane_registers(1'b0);

        // CTRL: one bit, byte strobes
        axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
        expect_read(ADDR_CTRL, 32'h1, "CTRL after all ones");
        axi_write(ADDR_CTRL, 32'h0, 4'hF, RESP_OKAY);
        expect_read(ADDR_CTRL, 32'h0, "CTRL after zero");
        axi_write(ADDR_CTRL, 32'h1, 4'hE, RESP_OKAY);
        expect_read(ADDR_CTRL, 32'h0, "CTRL after a write without byte 0");
        axi_write(ADDR_CTRL, 32'hFFFF_FF01, 4'h1, RESP_OKAY);
        expect_read(ADDR_CTRL, 32'h1, "CTRL after a byte 0 write");
        count_enable = 1'b0;
        axi_write(ADDR_CTRL, 32'h0, 4'hF, RESP_OKAY);

        // Every counter takes every byte lane alone
        for (int r = -1; r < 3 * NUM_LANES; r++) begin
            address = r < 0 ? ADDR_PROBE_STALL : lane_address(r / 3, 4 * (r % 3));
            pattern = {4'(r), 4'h1, 8'($urandom()), 8'($urandom()), 8'h5A};
            axi_write(address, pattern, 4'hF, RESP_OKAY);
            expect_read(address, pattern, "counter after a full write");
            for (int b = 0; b < 4; b++) begin
                axi_write(address, ~pattern, 4'(1 << b), RESP_OKAY);
                pattern[8*b +: 8] = ~pattern[8*b +: 8];
                expect_read(address, pattern, $sformatf("counter after a write of byte %0d", b));
            end
            axi_write(address, 32'h0, 4'h5, RESP_OKAY);
            pattern[7:0]   = 8'h0;
            pattern[23:16] = 8'h0;
            expect_read(address, pattern, "counter after a write of bytes 0 and 2");
        end

        // Read-only registers ignore writes
        axi_write(ADDR_ID, 32'h0, 4'hF, RESP_OKAY);
        axi_write(ADDR_LANES, 32'h0, 4'hF, RESP_OKAY);
        for (int i = 0; i < NUM_LANES; i++) begin
            axi_write(lane_address(i, LANE_BALANCE), 32'h0, 4'hF, RESP_OKAY);
        end
        expect_read(ADDR_ID, ID_VALUE, "ID after a write");
        expect_read(ADDR_LANES, 32'(NUM_LANES), "LANES after a write");

        // Unmapped and unaligned addresses
        expect_slverr(12'h010);
        expect_slverr(12'h014);
        expect_slverr(12'h080);
        expect_slverr(12'h0FC);
        expect_slverr(lane_address(NUM_LANES, 0));
        expect_slverr(lane_address(NUM_LANES, 12));
        expect_slverr(12'h200);
        expect_slverr(12'h7FC);
        expect_slverr(12'hFFC);
        expect_slverr(12'h001);
        expect_slverr(12'h002);
        expect_slverr(12'h003);
        expect_slverr(12'h00E);
        expect_slverr(12'h101);
        expect_slverr(12'h106);
        expect_slverr(12'h10F);
        expect_slverr(lane_address(NUM_LANES - 1, 14));

        // Nothing moved
        for (int i = 0; i < NUM_LANES; i++) begin
            axi_write(lane_address(i, LANE_STALL), 32'h0, 4'hF, RESP_OKAY);
            axi_write(lane_address(i, LANE_OVERFLOW), 32'h0, 4'hF, RESP_OKAY);
            axi_write(lane_address(i, LANE_FILL_ERROR), 32'h0, 4'hF, RESP_OKAY);
        end
        axi_write(ADDR_PROBE_STALL, 32'h0, 4'hF, RESP_OKAY);
        check_lane_registers(1'b1);
        expect_read(ADDR_CTRL, 32'h0, "CTRL after the unmapped writes");

        // COUNT_EN low: events are not counted
        push_fill_error(2, 0);
        push_fill_error(2, 0);
        wait_settled(100);
        model.lane[2].fill_errors = 0;
        check_lane_registers(1'b0);

        // Counting
        axi_write(ADDR_CTRL, 32'h1, 4'hF, RESP_OKAY);
        count_enable = 1'b1;
        for (int k = 0; k < 3; k++) begin
            push_fill_error(2, 0);
        end
        wait_settled(100);
        check_lane_registers(1'b0);

        // Probe stalls against the bench's own count
        fill_all_lanes(0, 64, 100, 2, 5);
        wait_fill_done(600);
        lead();
        res_mode = RES_LOW;
        for (int p = 0; p < 8; p++) begin
            push_walk(lane_image[0][0], 0, 7, 1, 1'b0, 1'b1, 0);
        end
        idle(40);
        res_mode = RES_HIGH;
        wait_settled(400);
        if (probe_stall_count == 0) begin
            fail("no probe stall with every result port held");
        end
        check_lane_registers(1'b1);
        for (int i = 0; i < NUM_LANES; i++) begin
            read_counter(lane_address(i, LANE_STALL), value);
            if (value == 0) begin
                fail($sformatf("LANE_STALL[%0d] zero after its output queue was held full", i));
            end
        end

        // Saturation
        collided = 0;
        axi_write(lane_address(1, LANE_FILL_ERROR), 32'hFFFF_FFFE, 4'hF, RESP_OKAY);
        for (int k = 0; k < 3; k++) begin
            push_fill_error(1, 0);
        end
        wait_settled(100);
        expect_read(lane_address(1, LANE_FILL_ERROR), 32'hFFFF_FFFF, "LANE_FILL_ERROR[1] saturated");
        axi_write(ADDR_PROBE_STALL, 32'hFFFF_FFF0, 4'hF, RESP_OKAY);
        axi_write(lane_address(4, LANE_STALL), 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
        res_mode = RES_LOW;
        for (int p = 0; p < 8; p++) begin
            push_walk(lane_image[0][0], 0, 7, 1, 1'b0, 1'b1, 0);
        end
        idle(60);
        res_mode = RES_HIGH;
        wait_settled(400);
        expect_read(ADDR_PROBE_STALL, 32'hFFFF_FFFF, "PROBE_STALL saturated");
        expect_read(lane_address(4, LANE_STALL), 32'hFFFF_FFFF, "LANE_STALL[4] saturated");

        // A write and an increment in one core cycle: the write wins. The fill beat moves one edge a step
        // across the write, and only an increment counted after the write's edge may show.
        for (int offset = -12; offset <= 12; offset++) begin
            axi_write(lane_address(0, LANE_FILL_ERROR), 32'h0, 4'hF, RESP_OKAY);
            idle(4);
            while (axi_edge) begin
                tick();
            end
            handshake = edge_now + 21;
            push_fill_error(0, handshake + offset);
            idle(20);
            axi_queue.push_back('{write: 1'b1, address: lane_address(0, LANE_FILL_ERROR), data: 32'h4000_0000,
                                  strobe: 4'hF, address_delay: 0, data_delay: 0, ready_delay: 0});
            while (axi_results.size() == 0) begin
                tick();
            end
            result = axi_results.pop_front();
            wait_settled(100);
            read_counter(lane_address(0, LANE_FILL_ERROR), value);
            counted = fill_accept_edge + FILL_ERROR_COUNTED;
            written = (result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge) + WRITE_LANDS;
            if (counted == written) begin
                collided++;
            end
            if (value !== (counted > written ? 32'h4000_0001 : 32'h4000_0000)) begin
                fail($sformatf("write landing at edge %0d, increment at edge %0d: counter 0x%08h", written, counted,
                               value));
            end
        end
        if (collided != 1) begin
            fail($sformatf("the collision sweep met the write's edge %0d times", collided));
        end
        axi_write(lane_address(0, LANE_FILL_ERROR), 32'h0, 4'hF, RESP_OKAY);
        model.lane[0].fill_errors = 0;
        model.lane[1].fill_errors = 32'hFFFF_FFFF;

        // A read and a write of one register at once: the read sees the write only if its address comes later
        for (int delay = 0; delay < 6; delay++) begin
            axi_write(lane_address(6, LANE_STALL), 32'h1111, 4'hF, RESP_OKAY);
            idle($urandom_range(1));
            axi_queue.push_back('{write: 1'b1, address: lane_address(6, LANE_STALL), data: 32'h2222_0000 + delay,
                                  strobe: 4'hF, address_delay: $urandom_range(2), data_delay: $urandom_range(2),
                                  ready_delay: 0});
            axi_queue.push_back('{write: 1'b0, address: lane_address(6, LANE_STALL), data: '0, strobe: '0,
                                  address_delay: delay, data_delay: 0, ready_delay: $urandom_range(1)});
            while (axi_results.size() < 2) begin
                tick();
            end
            for (int k = 0; k < 2; k++) begin
                result = axi_results.pop_front();
                if (result.write) begin
                    written = result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge;
                end else begin
                    counted = result.ar_edge;
                    value   = result.data;
                end
            end
            if (value !== (counted <= written ? 32'h1111 : 32'h2222_0000 + delay)) begin
                fail($sformatf("read taken at edge %0d with a write completed at edge %0d gave 0x%08h", counted,
                               written, value));
            end
        end
        axi_write(lane_address(6, LANE_STALL), 32'h0, 4'hF, RESP_OKAY);

        // Credit balance with slot 0 held, then returned
        check_lane_registers(1'b0);
        push_walk(lane_image[0][0], 0, 7, 1, 1'b1, 1'b1, 0);
        wait_settled(300);
        check_all_credit_back();
        check_lane_registers(1'b0);
    endtask

    // ========================================================================
    // Test: errors
    // ========================================================================

    task automatic test_errors();
        int          keys[$];
        fill_beat_t  beat;
        fiber_image  shape [SLOTS];
        fiber_image  image;
        fiber_image  intruder;

        for (int s = 0; s < SLOTS; s++) begin
            shape[s] = make_fiber(s, 40, 100 + 2000 * (s % 8), 2, 6);
        end

        // Every lane: a good fiber and one damaged by a short middle beat
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][0] = copy_fiber(shape[0]);
            push_fiber(i, lane_image[i][0]);
            lane_image[i][1] = copy_fiber(shape[1]);
            beat       = lane_image[i][1].beat(i, 1);
            beat.count = 4'd5;
            push_fill(lane_image[i][1].beat(i, 0), 1'b0, 1, 0);
            push_fill(beat, 1'b0, NO_SLOT, 0);
            for (int b = 2; b < lane_image[i][1].beats(); b++) begin
                push_fill(lane_image[i][1].beat(i, b), 1'b0, NO_SLOT, 0);
            end
        end
        wait_fill_done(200);
        lead();

        // Absent and damaged fibers
        keys = '{100, 102, 104};
        push_single(keys, 9, 1'b1, 1'b0);
        push_walk(shape[1], 0, 2, 1, 1'b0, 1'b1, 0);
        wait_settled(200);

        // Keys out of order in a beat, against the pass's bound, then the pass goes on
        word_keys(shape[0], 1, keys);
        push_single('{keys[1], keys[0], keys[2]}, 0, 1'b0, 1'b0);
        push_single('{keys[3]}, 0, 1'b0, 1'b0);
        push_single('{keys[2]}, 0, 1'b0, 1'b0);
        push_probe(make_probe_spread('{keys[3] + 1, keys[3]}, 4'b1010, 0, take_tag(), 1'b0, 1'b0), 0);
        word_keys(shape[0], 3, keys);
        push_single(keys, 0, 1'b1, 1'b0);
        wait_settled(200);

        // Invalid keys that equal coordinates in the window give neither a hit nor a value
        push_probe(with_decoys(make_probe_spread('{shape[0].coordinate[2]}, 4'b0100, 0, take_tag(), 1'b0, 1'b0),
                               '{shape[0].coordinate[0], shape[0].coordinate[1], shape[0].coordinate[9]}), 0);
        push_probe(with_decoys(make_probe_spread('{shape[0].coordinate[17], shape[0].coordinate[21]}, 4'b1010, 0,
                                                 take_tag(), 1'b0, 1'b0),
                               '{shape[0].coordinate[16], shape[0].coordinate[19]}), 0);
        push_probe(with_decoys(make_probe_spread('{}, 4'b0000, 0, take_tag(), 1'b1, 1'b0),
                               '{shape[0].coordinate[20], shape[0].coordinate[22], shape[0].coordinate[23],
                                 shape[0].coordinate[24]}), 0);
        wait_settled(200);

        // Fiber change inside a pass, and as the pass's last beat
        word_keys(shape[0], 0, keys);
        push_single(keys, 0, 1'b0, 1'b0);
        push_single(keys, 1, 1'b0, 1'b0);
        word_keys(shape[0], 1, keys);
        push_single(keys, 0, 1'b0, 1'b0);
        push_single(keys, 3, 1'b1, 1'b0);
        word_keys(shape[0], 0, keys);
        push_single(keys, 0, 1'b1, 1'b0);
        wait_settled(200);

        // Fill rule violations in every lane, each lane's beats in the order of the fill rules table
        model.measure = 1'b1;
        intruder = make_fiber(0, 8, 600, 1, 4);
        for (int i = 0; i < NUM_LANES; i++) begin
            push_fill(intruder.beat(i, 0), 1'b1, NO_SLOT, 0);

            beat       = intruder.beat(i, 0);
            beat.first = 1'b0;
            beat.fiber = 4'd8;
            push_fill(beat, 1'b1, NO_SLOT, 0);

            lane_image[i][3] = copy_fiber(shape[3]);
            push_fill(lane_image[i][3].beat(i, 0), 1'b0, 3, 0);

            // A beat for another slot, in odd lanes with fill_last, leaves the open fiber alone
            beat       = lane_image[i][3].beat(i, 1);
            beat.fiber = 4'd4;
            beat.last  = 1'(i % 2);
            push_fill(beat, 1'b1, NO_SLOT, 0);
            beat       = lane_image[i][3].beat(i, 1);
            beat.count = 4'(9 + i % 7);
            push_fill(beat, 1'b1, NO_SLOT, 0);
            for (int b = 2; b < lane_image[i][3].beats(); b++) begin
                push_fill(lane_image[i][3].beat(i, b), 1'b0, NO_SLOT, 0);
            end

            image      = copy_fiber(shape[5]);
            beat       = image.beat(i, 0);
            beat.count = 4'd9;
            beat.last  = 1'b1;
            push_fill(beat, 1'b1, NO_SLOT, 0);

            lane_image[i][6] = copy_fiber(shape[6]);
            push_fill(lane_image[i][6].beat(i, 0), 1'b0, 6, 0);
            push_fill(lane_image[i][6].beat(i, 1), 1'b0, NO_SLOT, 0);
            lane_image[i][7] = copy_fiber(shape[7]);
            push_fiber(i, lane_image[i][7]);

            lane_image[i][5] = copy_fiber(shape[5]);
            push_fill(lane_image[i][5].beat(i, 0), 1'b0, 5, 0);
            push_fill(lane_image[i][5].beat(i, 0), 1'b1, NO_SLOT, 0);

            lane_image[i][10] = copy_fiber(shape[10]);
            push_fiber(i, lane_image[i][10]);
        end
        wait_fill_done(400);
        wait_settled(300);
        model.measure = 1'b0;
        lead();

        // Outcomes through probes
        push_walk(shape[0], 0, 1, 1, 1'b0, 1'b1, 0);
        push_walk(shape[3], 0, 3, 1, 1'b0, 1'b1, 0);
        push_walk(shape[6], 0, 1, 1, 1'b0, 1'b1, 0);
        push_walk(shape[7], 0, 2, 1, 1'b0, 1'b1, 0);
        push_walk(shape[5], 0, 0, 1, 1'b0, 1'b1, 0);
        wait_settled(300);
        check_lane_registers(1'b1);
        for (int i = 0; i < NUM_LANES; i++) begin
            if (model.lane[i].fill_errors != 6) begin
                fail($sformatf("bench expected six fill errors in lane %0d, model has %0d", i,
                               model.lane[i].fill_errors));
            end
        end
        if (model.discard_latency_worst > DISCARD_LIMIT || model.discard_latency_worst == 0) begin
            fail($sformatf("credit of a discarded beat took %0d cycles", model.discard_latency_worst));
        end
        $display("discarded beat credit latency %0d", model.discard_latency_worst);

        // Retire everything in fill order. Damaged fibers and a last beat with keys out of order still retire.
        word_keys(shape[0], 0, keys);
        push_single('{keys[2], keys[1]}, 0, 1'b1, 1'b1);
        push_walk(shape[1], 0, 0, 1, 1'b1, 1'b1, 0);
        push_walk(shape[3], 0, 0, 1, 1'b1, 1'b1, 0);
        push_walk(shape[6], 0, 0, 1, 1'b1, 1'b1, 0);
        push_walk(shape[7], 0, 0, 1, 1'b1, 1'b1, 0);
        push_walk(shape[5], 0, 0, 1, 1'b1, 1'b1, 0);

        // A pass that mixes shrink and search beats: freed words miss on the next pass
        word_keys(shape[10], 1, keys);
        push_single(keys, 10, 1'b0, 1'b0);
        word_keys(shape[10], 2, keys);
        push_single(keys, 10, 1'b0, 1'b1);
        word_keys(shape[10], 4, keys);
        push_single(keys, 10, 1'b1, 1'b0);
        push_walk(shape[10], 0, 4, 1, 1'b0, 1'b1, 0);
        push_walk(shape[10], 2, 2, 1, 1'b1, 1'b1, 0);
        wait_settled(300);
        check_all_credit_back();
        check_lane_registers(1'b1);

        // First beat for a draining slot
        // The draining fiber retires, and the beat opens a new fiber with no credit back and no fill error.
        image = make_fiber(3, 24, 4000, 1, 5);
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][3] = copy_fiber(image);
            push_fill(lane_image[i][3].beat(i, 0), 1'b0, 3, 0);
            push_fill(lane_image[i][3].beat(i, 1), 1'b0, NO_SLOT, 0);
        end
        wait_fill_done(200);
        lead();
        word_keys(image, 0, keys);
        push_single(keys, 3, 1'b1, 1'b1);
        wait_settled(300);

        image = make_fiber(3, 5, 9000, 1, 4);
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_image[i][3] = copy_fiber(image);
            push_fill(lane_image[i][3].beat(i, 0), 1'b0, NO_SLOT, 0);
        end
        wait_settled(300);
        lead();
        push_single('{image.coordinate[2]}, 3, 1'b1, 1'b0);
        wait_settled(300);
        check_lane_registers(1'b1);
        push_single('{image.coordinate[4]}, 3, 1'b1, 1'b1);
        wait_settled(300);
        check_all_credit_back();

        // Passes ahead of their fill
        model.hand[2] = 1'b1;
        pass_before_fill(1'b0);
        pass_before_fill(1'b1);
        for (int earlier = 8; earlier <= 12; earlier += 2) begin
            pass_held_behind(earlier);
        end
        model.hand[2] = 1'b0;
        check_all_credit_back();
        check_lane_registers(1'b1);
    endtask

    // The first fill beat of slot 5 in lane 2 is taken at edge F and a one-beat pass on the slot at F + 1, with
    // its key in the fifth word. The rest of the fill comes 30 cycles later.
    task automatic pass_before_fill(bit shrink);
        fiber_image  image;
        probe_beat_t beat;
        result_t     retired;
        longint      start;
        int          pass;

        // Fill and pass
        image = make_fiber(5, 48, 6000, 2, 6);
        start = edge_now + 4;
        push_fill(image.beat(2, 0), 1'b0, NO_SLOT, start);
        for (int b = 1; b < image.beats(); b++) begin
            push_fill(image.beat(2, b), 1'b0, NO_SLOT, start + 30);
        end
        beat = make_probe('{image.coordinate[4 * WORD_ENTRIES + 3]}, 5, take_tag(), 1'b1, shrink);
        pass = ++hand_passes;
        push_hand(beat, error_result(beat), fiber_result(beat, image, shrink), pass, start + 1);
        wait_settled(400);
        if (slot_first_edge[2][5] != start || probe_last_edge != start + 1) begin
            fail($sformatf("first fill beat at edge %0d and probe at edge %0d, planned %0d and %0d",
                           slot_first_edge[2][5], probe_last_edge, start, start + 1));
        end

        // Retire the fiber
        // A shrink that saw the fiber has drained it already, and then the slot is empty.
        beat    = make_probe('{image.coordinate[0]}, 5, take_tag(), 1'b1, 1'b1);
        retired = shrink && hand_outcome[pass] == 1 ? error_result(beat) : fiber_result(beat, image, 1'b1);
        push_hand(beat, retired, retired, ++hand_passes, 0);
        wait_settled(400);
        check_all_credit_back();
    endtask

    // Some one-beat passes on an empty slot, then a pass of three beats on slot 5, wait in lane 2 with its
    // res_ready low. The first fill beat of slot 5 is taken after the three beats, then res_ready rises.
    task automatic pass_held_behind(int earlier);
        fiber_image  image;
        probe_beat_t beat;
        int          keys[3];
        int          pass;

        // Pass held in the lane
        image = make_fiber(5, 48, 7000, 2, 6);
        res_low_mask[2] = 1'b1;
        for (int p = 0; p < earlier; p++) begin
            beat = make_probe('{100 + p}, 9, take_tag(), 1'b1, 1'b0);
            push_hand(beat, error_result(beat), error_result(beat), ++hand_passes, 0);
        end
        keys = '{image.coordinate[1], image.coordinate[4 * WORD_ENTRIES + 2],
                 image.coordinate[5 * WORD_ENTRIES + 5]};
        pass = ++hand_passes;
        foreach (keys[k]) begin
            beat = make_probe('{keys[k]}, 5, take_tag(), k == 2, 1'b0);
            push_hand(beat, error_result(beat), fiber_result(beat, image, 1'b0), pass, 0);
        end
        wait_probe_done(200);

        // Fill, then res_ready
        idle(2);
        for (int b = 0; b < image.beats(); b++) begin
            push_fill(image.beat(2, b), 1'b0, NO_SLOT, 0);
        end
        wait_fill_done(100);
        idle(4);
        res_low_mask[2] = 1'b0;
        wait_settled(600);

        // Retire the fiber
        beat = make_probe('{image.coordinate[0]}, 5, take_tag(), 1'b1, 1'b1);
        push_hand(beat, fiber_result(beat, image, 1'b1), fiber_result(beat, image, 1'b1), ++hand_passes, 0);
        wait_settled(400);
        check_all_credit_back();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        finished              = 1'b0;
        model                 = new(NUM_LANES);
        edge_now              = 0;
        axi_edge              = 1'b0;
        rst_n                 = 1'b0;
        axi_rst_n             = 1'b0;
        rst_n_next            = 1'b0;
        axi_rst_n_next        = 1'b0;
        scan_en               = 1'b0;
        scan_in               = '0;
        fill_busy             = 1'b0;
        fill_valid            = 1'b0;
        fill_gap_percent      = 0;
        fill_next_lane        = 0;
        fill_hold             = 1'b0;
        fill_beats_accepted   = 0;
        fill_entries_accepted = 0;
        fill_entries_this_edge = 0;
        fill_accept_edge      = 0;
        probe_busy            = 1'b0;
        probe_valid           = 1'b0;
        probe_gap_percent     = 0;
        probe_beats_accepted  = 0;
        probe_first_edge      = -1;
        probe_last_edge       = -1;
        probe_stall_count     = 0;
        count_enable          = 1'b1;
        res_mode              = RES_HIGH;
        res_ready_percent     = 100;
        res_low_mask          = '0;
        res_ready             = '1;
        result_gap_worst      = 0;
        result_gap_watch      = 1'b0;
        core_release_edge     = 0;
        core_reset_axi_edges  = 0;
        core_reset_seen       = 1'b0;
        axi_release_edges     = 0;
        core_reset_cut_edge   = 0;
        core_reset_event      = 1'b0;
        write_state           = AXI_IDLE;
        read_state            = AXI_IDLE;
        write_b_pending       = 1'b0;
        read_r_pending        = 1'b0;
        random_traffic        = 1'b0;
        random_fiber_limit    = 0;
        random_pass_percent   = 30;
        next_tag              = 0;
        hand_passes           = 0;
        for (int i = 0; i < NUM_LANES; i++) begin
            result_count[i]     = 0;
            result_last_edge[i] = 0;
            for (int s = 0; s < SLOTS; s++) begin
                slot_first_edge[i][s] = -1000;
                slot_last_edge[i][s]  = -1000;
            end
        end
        random_reset();
        write_inputs_idle();
        read_inputs_idle();
        drive_fill();
        drive_probe();

        trace = $test$plusargs("trace");
        seed  = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        start_run();
        case (test_name)
            "workload":     test_workload();
            "latency":      test_latency();
            "shrink":       test_shrink();
            "overflow":     test_overflow();
            "walk":         test_walk();
            "backpressure": test_backpressure();
            "random":       test_random();
            "reset_core":   test_reset_core();
            "reset_axi":    test_reset_axi();
            "reset_both":   test_reset_both();
            "axi":          test_axi();
            "errors":       test_errors();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        wait_settled(2000);
        finish_run();
    end

    // Watchdog
    initial begin
        #(200000.0);
        if (!finished) begin
            $display("ERROR: watchdog: test %s still running at %0t", test_name, $time);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule

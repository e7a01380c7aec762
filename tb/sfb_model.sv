// ============================================================================
// sfb_model.sv: reference model and scoreboard of the fiber buffer
// ============================================================================

package sfb_model_pkg;

    // ========================================================================
    // Sizes and limits
    // ========================================================================

    localparam int SLOTS         = 16;
    localparam int WORD_ENTRIES  = 8;
    localparam int LANE_CREDIT   = 4096;
    localparam int WORD_CREDIT   = 8;
    localparam int NO_SLOT       = -1;
    localparam int NO_KEY        = -1;

    // A probe accepted PROBE_LEAD or more edges after a fill beat that changed its slot must see the change,
    // and an earlier one may see either state. Generated traffic keeps the wider STATUS_LEAD.
    localparam int PROBE_LEAD    = 2;
    localparam int STATUS_LEAD   = 10;

    // ========================================================================
    // Port formats
    // ========================================================================

    typedef struct packed {
        logic             error;
        logic             shrunk;
        logic             last;
        logic [3:0]       fiber;
        logic [15:0]      tag;
        logic [3:0][15:0] value;
        logic [3:0]       hit;
    } result_t;

    typedef struct packed {
        logic [2:0]       lane;
        logic [3:0]       fiber;
        logic [3:0]       count;
        logic             first;
        logic             last;
        logic [7:0][31:0] data;
    } fill_beat_t;

    typedef struct packed {
        logic [3:0][15:0] key;
        logic [3:0]       key_valid;
        logic [3:0]       fiber;
        logic [15:0]      tag;
        logic             last;
        logic             shrink;
    } probe_beat_t;

    typedef enum logic [1:0] {
        SLOT_FREE,
        SLOT_LIVE,
        SLOT_DRAINING
    } slot_state_e;

    typedef enum logic [1:0] {
        MARK_PROBE,
        MARK_FILL
    } mark_kind_e;

    typedef struct {
        probe_beat_t beat;
        longint      when;
        int          pass_fiber;
        bit          pass_start;
        bit          tried;
        int          floor;
        int          start;
    } pending_t;

    typedef struct {
        result_t     word;
        longint      when;
        int          beat_slot;
        int          pass_slot;
    } expected_t;

    typedef struct {
        longint      total;
        longint      when;
        mark_kind_e  kind;
    } credit_mark_t;

    // ========================================================================
    // Fiber content of one slot
    // ========================================================================

    class fiber_content;
        int        word_count[$];
        int        word_last[$];
        bit [15:0] value_of [int];
        int        word_of  [int];

        function void clear();
            word_count.delete();
            word_last.delete();
            value_of.delete();
            word_of.delete();
        endfunction

        function int words();
            return word_count.size();
        endfunction

        function void store(fill_beat_t beat);
            int index;
            int coordinate;
            index = word_count.size();
            word_count.push_back(int'(beat.count));
            word_last.push_back(NO_KEY);
            for (int j = 0; j < int'(beat.count); j++) begin
                coordinate = int'(beat.data[j][31:16]);
                value_of[coordinate] = beat.data[j][15:0];
                word_of[coordinate]  = index;
                word_last[index]     = coordinate;
            end
        endfunction
    endclass

    // ========================================================================
    // One lane: pointer table, storage, search and shrink
    // ========================================================================

    class lane_model;
        int             index;

        // Pointer table
        slot_state_e    state      [SLOTS];
        bit             complete   [SLOTS];
        bit             damaged    [SLOTS];
        int             first_word [SLOTS];
        longint         age        [SLOTS];
        fiber_content   content    [SLOTS];
        int             open_slot;
        longint         next_age;

        // Pass state as this lane resolves it
        int             pass_fiber;
        int             pass_key;
        int             window;

        // Scoreboard queues
        pending_t       pending[$];
        expected_t      expected[$];
        credit_mark_t   marks[$];

        // Credit and counters
        longint         credit_predicted;
        longint         credit_seen;
        longint         retire_credit [SLOTS];
        longint         status_edge   [SLOTS];
        longint         resolved_edge;
        longint         fill_errors;

        // Bench mistakes show up here rather than as design faults
        string          hazard;

        function new(int lane_index);
            index = lane_index;
            for (int s = 0; s < SLOTS; s++) begin
                content[s] = new();
            end
            reset();
        endfunction

        function void reset();
            for (int s = 0; s < SLOTS; s++) begin
                state[s]         = SLOT_FREE;
                complete[s]      = 1'b0;
                damaged[s]       = 1'b0;
                first_word[s]    = 0;
                age[s]           = 0;
                retire_credit[s] = 0;
                status_edge[s]   = -1000;
                content[s].clear();
            end
            open_slot        = NO_SLOT;
            next_age         = 1;
            pass_fiber       = 0;
            pass_key         = NO_KEY;
            window           = 0;
            pending.delete();
            expected.delete();
            marks.delete();
            credit_predicted = 0;
            credit_seen      = 0;
            fill_errors      = 0;
            resolved_edge    = -1;
            hazard           = "";
        endfunction

        // --------------------------------------------------------------------
        // Queries
        // --------------------------------------------------------------------

        function int oldest_live();
            int     oldest;
            longint oldest_age;
            oldest     = NO_SLOT;
            oldest_age = 0;
            for (int s = 0; s < SLOTS; s++) begin
                if (state[s] == SLOT_LIVE && (oldest == NO_SLOT || age[s] < oldest_age)) begin
                    oldest     = s;
                    oldest_age = age[s];
                end
            end
            return oldest;
        endfunction

        function bit slot_free_seen(int s);
            return state[s] == SLOT_FREE && credit_seen >= retire_credit[s];
        endfunction

        function bit settled();
            return pending.size() == 0 && expected.size() == 0 && credit_seen == credit_predicted;
        endfunction

        // --------------------------------------------------------------------
        // Credit bookkeeping
        // --------------------------------------------------------------------

        function void give_credit(int entries, longint when, mark_kind_e kind);
            if (entries == 0) begin
                return;
            end
            credit_predicted += entries;
            marks.push_back('{total: credit_predicted, when: when, kind: kind});
        endfunction

        function void free_words(int s, int upto, longint when);
            int count;
            count = upto - first_word[s];
            if (count <= 0) begin
                return;
            end
            first_word[s]    = upto;
            give_credit(count * WORD_CREDIT, when, MARK_PROBE);
        endfunction

        function void retire(int s);
            state[s]         = SLOT_FREE;
            complete[s]      = 1'b0;
            damaged[s]       = 1'b0;
            retire_credit[s] = credit_predicted;
            content[s].clear();
            first_word[s]    = 0;
            if (open_slot == s) begin
                open_slot = NO_SLOT;
            end
        endfunction

        // --------------------------------------------------------------------
        // Hazards of bench ordering
        // --------------------------------------------------------------------

        // Beats up to resolved_edge are known to be resolved in the lane, because credit that a beat at that
        // edge freed has been seen and the lane resolves in probe order.
        function void status_change(int s, longint when);
            status_edge[s] = when;
            foreach (expected[i]) begin
                if (expected[i].when > resolved_edge && (expected[i].beat_slot == s || expected[i].pass_slot == s)) begin
                    hazard = $sformatf("lane %0d slot %0d changed at edge %0d while a probe on it from edge %0d is in flight",
                                       index, s, when, expected[i].when);
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Fill
        // --------------------------------------------------------------------

        function void close_damaged(int s, longint when);
            damaged[s] = 1'b1;
            if (state[s] == SLOT_DRAINING) begin
                retire(s);
            end else begin
                complete[s] = 1'b1;
            end
            open_slot = NO_SLOT;
            status_change(s, when);
        endfunction

        function void discard(bit drop, bit counted, longint when);
            if (counted) begin
                fill_errors++;
            end
            if (!drop) begin
                give_credit(WORD_CREDIT, when, MARK_FILL);
            end
        endfunction

        function void store_beat(int s, fill_beat_t beat, bit drop);
            if (drop) begin
                damaged[s] = 1'b1;
                return;
            end
            content[s].store(beat);
            if (!beat.last && beat.count < 4'd8) begin
                damaged[s] = 1'b1;
            end
        endfunction

        function void fill(fill_beat_t beat, bit drop, longint when);
            int s;
            bit was_damaged;
            s = int'(beat.fiber);

            if (beat.first) begin
                if (open_slot != NO_SLOT) begin
                    close_damaged(open_slot, when);
                end
                if (state[s] != SLOT_FREE || beat.count > 4'd8) begin
                    discard(drop, 1'b1, when);
                end else begin
                    state[s]      = SLOT_LIVE;
                    complete[s]   = 1'b0;
                    damaged[s]    = 1'b0;
                    first_word[s] = 0;
                    age[s]        = next_age++;
                    content[s].clear();
                    open_slot     = s;
                    store_beat(s, beat, drop);
                    if (beat.last) begin
                        complete[s] = 1'b1;
                        open_slot   = NO_SLOT;
                    end
                    status_change(s, when);
                end
            end else if (open_slot == NO_SLOT || s != open_slot) begin
                discard(drop, 1'b1, when);
            end else if (beat.count > 4'd8) begin
                discard(drop, 1'b1, when);
                damaged[s] = 1'b1;
                if (beat.last) begin
                    complete[s] = 1'b1;
                    open_slot   = NO_SLOT;
                end
                status_change(s, when);
            end else if (state[s] == SLOT_DRAINING) begin
                discard(drop, 1'b0, when);
                if (beat.last) begin
                    retire(s);
                end
            end else begin
                was_damaged = damaged[s];
                store_beat(s, beat, drop);
                if (beat.last) begin
                    complete[s] = 1'b1;
                    open_slot   = NO_SLOT;
                end
                if (damaged[s] != was_damaged) begin
                    status_change(s, when);
                end
            end

            resolve_pending();
        endfunction

        // --------------------------------------------------------------------
        // Probe
        // --------------------------------------------------------------------

        function void probe(probe_beat_t beat, longint when, int stream_pass_fiber, bit pass_start);
            int beat_slot;
            beat_slot = int'(beat.fiber);
            if (when - status_edge[beat_slot] < PROBE_LEAD || when - status_edge[stream_pass_fiber] < PROBE_LEAD) begin
                hazard = $sformatf("lane %0d probe at edge %0d follows a fill change of its slot at edge %0d",
                                   index, when, status_edge[beat_slot] > status_edge[stream_pass_fiber] ?
                                   status_edge[beat_slot] : status_edge[stream_pass_fiber]);
            end
            pending.push_back('{beat: beat, when: when, pass_fiber: stream_pass_fiber, pass_start: pass_start,
                                tried: 1'b0, floor: 0, start: 0});
            resolve_pending();
        endfunction

        function void resolve_pending();
            while (pending.size() > 0) begin
                if (!try_resolve()) begin
                    return;
                end
                void'(pending.pop_front());
            end
        endfunction

        function int largest_key(probe_beat_t beat);
            int largest;
            largest = NO_KEY;
            for (int i = 0; i < 4; i++) begin
                if (beat.key_valid[i] && int'(beat.key[i]) > largest) begin
                    largest = int'(beat.key[i]);
                end
            end
            return largest;
        endfunction

        function bit keys_in_order(probe_beat_t beat);
            int previous;
            previous = NO_KEY;
            for (int i = 0; i < 4; i++) begin
                if (beat.key_valid[i]) begin
                    if (int'(beat.key[i]) <= previous) begin
                        return 1'b0;
                    end
                    if (pass_key != NO_KEY && int'(beat.key[i]) < pass_key) begin
                        return 1'b0;
                    end
                    previous = int'(beat.key[i]);
                end
            end
            return 1'b1;
        endfunction

        // A beat resolves once every word it needs is written, or once it is known to be an error.
        function bit try_resolve();
            pending_t    item;
            probe_beat_t beat;
            result_t     word;
            int          s;
            int          largest;
            int          words;
            bit          error;
            bit          in_order;
            bit          fiber_change;
            bit          shrink_wrong;
            bit          usable;

            item = pending[0];
            beat = item.beat;
            if (item.pass_start && !item.tried) begin
                pass_fiber = item.pass_fiber;
                pass_key   = NO_KEY;
                window     = first_word[pass_fiber];
            end
            s            = pass_fiber;
            largest      = largest_key(beat);
            in_order     = keys_in_order(beat);
            fiber_change = int'(beat.fiber) != s;
            usable       = state[s] == SLOT_LIVE;
            shrink_wrong = beat.shrink && oldest_live() != s;
            error        = fiber_change || !in_order || !usable || damaged[s] || shrink_wrong;
            words        = content[s].words();

            // Keys still hit in the words that this beat's own window walk frees
            if (!item.tried) begin
                if (window < first_word[s]) begin
                    window = first_word[s];
                end
                pending[0].tried = 1'b1;
                pending[0].floor = first_word[s];
                pending[0].start = window;
                item             = pending[0];
            end

            // The window walks as far as the written words allow, and a shrink that moves it frees every word
            // behind it, even while the beat still waits for fill.
            if (!error) begin
                if (largest != NO_KEY) begin
                    while (window < words - 1 && largest > content[s].word_last[window]) begin
                        window++;
                    end
                end
                if (beat.shrink && window > item.start) begin
                    free_words(s, window, item.when);
                end
            end

            // Wait for fill
            if (!error && !complete[s] && largest != NO_KEY) begin
                if (words == first_word[s] || largest > content[s].word_last[words - 1]) begin
                    return 1'b0;
                end
            end

            word        = '0;
            word.error  = error;
            word.last   = beat.last;
            word.fiber  = beat.fiber;
            word.tag    = beat.tag;

            if (!error) begin
                for (int i = 0; i < 4; i++) begin
                    if (beat.key_valid[i] && content[s].word_of.exists(int'(beat.key[i]))) begin
                        if (content[s].word_of[int'(beat.key[i])] >= item.floor) begin
                            word.hit[i]   = 1'b1;
                            word.value[i] = content[s].value_of[int'(beat.key[i])];
                        end
                    end
                end
            end

            // Shrink last beat, also on a damaged oldest fiber or with keys out of order
            if (beat.shrink && beat.last && !fiber_change && usable && !shrink_wrong) begin
                free_words(s, words, item.when);
                word.shrunk = 1'b1;
                if (complete[s]) begin
                    retire(s);
                end else begin
                    state[s] = SLOT_DRAINING;
                end
            end

            // Only beats that keep the key order raise the pass's key bound
            if (!fiber_change && in_order && largest > pass_key) begin
                pass_key = largest;
            end

            expected.push_back('{word: word, when: item.when, beat_slot: int'(beat.fiber), pass_slot: s});
            return 1'b1;
        endfunction
    endclass

    // ========================================================================
    // Whole block: credit manager, counters and scoreboard
    // ========================================================================

    class sfb_model;
        int             lanes;
        lane_model      lane[];
        longint         balance[];
        longint         overflow[];
        int             failures;

        // A directed test checks the searches of these lanes itself, and the model keeps only their balance
        bit             hand[];

        bit             stream_pass_open;
        int             stream_pass_fiber;
        longint         words_checked;
        longint         error_words;
        longint         result_latency_worst;
        longint         credit_latency_worst;
        longint         discard_latency_worst;
        bit             measure;

        function new(int lane_count);
            lanes = lane_count;
            lane  = new[lanes];
            balance  = new[lanes];
            overflow = new[lanes];
            hand     = new[lanes];
            for (int i = 0; i < lanes; i++) begin
                lane[i] = new(i);
                hand[i] = 1'b0;
            end
            failures             = 0;
            words_checked        = 0;
            error_words          = 0;
            result_latency_worst = 0;
            credit_latency_worst = 0;
            discard_latency_worst = 0;
            measure              = 1'b0;
            reset();
        endfunction

        function void reset();
            for (int i = 0; i < lanes; i++) begin
                lane[i].reset();
                balance[i]  = LANE_CREDIT;
                overflow[i] = 0;
            end
            stream_pass_open  = 1'b0;
            stream_pass_fiber = 0;
        endfunction

        function void fail(string text);
            failures++;
            if (failures <= 20) begin
                $display("ERROR: %s", text);
            end
        endfunction

        function void check_hazards();
            for (int i = 0; i < lanes; i++) begin
                if (lane[i].hazard != "") begin
                    fail({"bench ordering hazard: ", lane[i].hazard});
                    lane[i].hazard = "";
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Accepted beats
        // --------------------------------------------------------------------

        // Returns 1 when the beat is an overflow. A beat with too little balance while credit is still on its
        // way could go either way, so the bench must not send one.
        function bit fill_accepted(fill_beat_t beat, longint when);
            int  i;
            bit  drop;
            i = int'(beat.lane);
            if (i >= lanes) begin
                fail($sformatf("fill beat for lane %0d, which does not exist", i));
                return 1'b0;
            end
            drop = balance[i] < WORD_CREDIT;
            if (drop && lane[i].credit_predicted != lane[i].credit_seen) begin
                fail($sformatf("bench ordering hazard: overflow beat for lane %0d at edge %0d with credit still due", i, when));
            end
            if (drop) begin
                overflow[i]++;
            end else begin
                balance[i] -= WORD_CREDIT;
            end
            if (hand[i]) begin
                return drop;
            end
            lane[i].fill(beat, drop, when);
            check_hazards();
            return drop;
        endfunction

        function void probe_accepted(probe_beat_t beat, longint when);
            bit pass_start;
            pass_start = !stream_pass_open;
            if (pass_start) begin
                stream_pass_open  = 1'b1;
                stream_pass_fiber = int'(beat.fiber);
            end
            for (int i = 0; i < lanes; i++) begin
                if (!hand[i]) begin
                    lane[i].probe(beat, when, stream_pass_fiber, pass_start);
                end
            end
            if (beat.last) begin
                stream_pass_open = 1'b0;
            end
            check_hazards();
        endfunction

        // --------------------------------------------------------------------
        // Observed outputs
        // --------------------------------------------------------------------

        function void result_seen(int i, result_t word, longint when);
            expected_t want;
            if (lane[i].expected.size() == 0) begin
                if (lane[i].pending.size() > 0) begin
                    fail($sformatf("lane %0d result at edge %0d for the probe of edge %0d, whose fiber is not yet filled far enough",
                                   i, when, lane[i].pending[0].when));
                end else begin
                    fail($sformatf("lane %0d result at edge %0d that no probe asked for: %h", i, when, word));
                end
                return;
            end
            want = lane[i].expected.pop_front();
            words_checked++;
            if (want.word.error) begin
                error_words++;
            end
            if (word !== want.word) begin
                fail($sformatf("lane %0d result at edge %0d for the probe of edge %0d: expected %s, got %s",
                               i, when, want.when, show(want.word), show(word)));
            end
            if (measure && when - want.when > result_latency_worst) begin
                result_latency_worst = when - want.when;
            end
        endfunction

        function void credit_seen(int i, int count, longint when);
            if (count <= 0 || count % WORD_CREDIT != 0) begin
                fail($sformatf("lane %0d credit count %0d at edge %0d is not a nonzero multiple of 8", i, count, when));
            end
            balance[i] += count;
            if (balance[i] > LANE_CREDIT) begin
                fail($sformatf("lane %0d returned more credit than it was charged: balance %0d at edge %0d", i,
                               balance[i], when));
            end
            if (hand[i]) begin
                return;
            end
            lane[i].credit_seen += count;
            if (lane[i].credit_seen > lane[i].credit_predicted) begin
                fail($sformatf("lane %0d returned %0d credits by edge %0d, but only %0d were freed",
                               i, lane[i].credit_seen, when, lane[i].credit_predicted));
            end
            while (lane[i].marks.size() > 0 && lane[i].marks[0].total <= lane[i].credit_seen) begin
                if (lane[i].marks[0].kind == MARK_PROBE) begin
                    lane[i].resolved_edge = lane[i].marks[0].when;
                    if (measure && when - lane[i].marks[0].when > credit_latency_worst) begin
                        credit_latency_worst = when - lane[i].marks[0].when;
                    end
                end else if (when - lane[i].marks[0].when > discard_latency_worst) begin
                    discard_latency_worst = when - lane[i].marks[0].when;
                end
                void'(lane[i].marks.pop_front());
            end
        endfunction

        // --------------------------------------------------------------------
        // Summaries
        // --------------------------------------------------------------------

        function bit settled();
            for (int i = 0; i < lanes; i++) begin
                if (!lane[i].settled()) begin
                    return 1'b0;
                end
            end
            return 1'b1;
        endfunction

        function longint oldest_due(longint now);
            longint oldest;
            oldest = now;
            for (int i = 0; i < lanes; i++) begin
                if (lane[i].pending.size() > 0 && lane[i].pending[0].when < oldest) begin
                    oldest = lane[i].pending[0].when;
                end
                if (lane[i].expected.size() > 0 && lane[i].expected[0].when < oldest) begin
                    oldest = lane[i].expected[0].when;
                end
                if (lane[i].marks.size() > 0 && lane[i].marks[0].when < oldest) begin
                    oldest = lane[i].marks[0].when;
                end
            end
            return oldest;
        endfunction

        function string show(result_t word);
            return $sformatf("{error %0d shrunk %0d last %0d fiber %0d tag %04h hit %04b values %04h %04h %04h %04h}",
                             word.error, word.shrunk, word.last, word.fiber, word.tag, word.hit,
                             word.value[3], word.value[2], word.value[1], word.value[0]);
        endfunction
    endclass

endpackage

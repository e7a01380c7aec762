// ============================================================================
// sfb_stimulus.sv: fiber images and probe beats for the testbench
// ============================================================================

package sfb_stimulus_pkg;

    import sfb_model_pkg::*;

    // ========================================================================
    // Fiber image
    // ========================================================================

    // With pad_above, the padding of a short last beat carries coordinates just above the fiber's last one.
    // Keys equal to them must still miss.
    class fiber_image;
        int        slot;
        int        coordinate[$];
        bit [15:0] value[$];
        bit        pad_above;

        function new(int fiber_slot);
            slot = fiber_slot;
        endfunction

        function int size();
            return coordinate.size();
        endfunction

        function int beats();
            return coordinate.size() == 0 ? 1 : (coordinate.size() + WORD_ENTRIES - 1) / WORD_ENTRIES;
        endfunction

        function int word_last(int w);
            int last;
            last = (w + 1) * WORD_ENTRIES - 1;
            if (last >= coordinate.size()) begin
                last = coordinate.size() - 1;
            end
            return coordinate[last];
        endfunction

        function fill_beat_t beat(int lane, int b);
            fill_beat_t result;
            int         count;
            count = coordinate.size() - b * WORD_ENTRIES;
            if (count > WORD_ENTRIES) begin
                count = WORD_ENTRIES;
            end
            if (count < 0) begin
                count = 0;
            end
            result       = '0;
            result.lane  = 3'(lane);
            result.fiber = 4'(slot);
            result.count = 4'(count);
            result.first = b == 0;
            result.last  = b == beats() - 1;
            for (int j = 0; j < WORD_ENTRIES; j++) begin
                if (j < count) begin
                    result.data[j] = {16'(coordinate[b * WORD_ENTRIES + j]), value[b * WORD_ENTRIES + j]};
                end else if (pad_above && coordinate.size() > 0) begin
                    result.data[j] = {16'(coordinate[coordinate.size() - 1] + 1 + j - count), 16'($urandom())};
                end else begin
                    result.data[j] = $urandom();
                end
            end
            return result;
        endfunction

    endclass

    // ========================================================================
    // Builders
    // ========================================================================

    // Coordinates rise by a random gap in [gap_low, gap_high] and stop below 65536.
    function automatic fiber_image make_fiber(int slot, int count, int start, int gap_low, int gap_high);
        fiber_image image;
        int         coordinate;
        image      = new(slot);
        coordinate = start;
        for (int i = 0; i < count; i++) begin
            if (coordinate > 65535) begin
                $fatal(1, "fiber of %0d entries from %0d does not fit the coordinate range", count, start);
            end
            image.coordinate.push_back(coordinate);
            image.value.push_back(16'($urandom()));
            coordinate += gap_low + int'($urandom_range(gap_high - gap_low));
        end
        return image;
    endfunction

    // Same coordinates, own values, for another lane.
    function automatic fiber_image copy_fiber(fiber_image source);
        fiber_image image;
        image           = new(source.slot);
        image.pad_above = source.pad_above;
        foreach (source.coordinate[i]) begin
            image.coordinate.push_back(source.coordinate[i]);
            image.value.push_back(16'($urandom()));
        end
        return image;
    endfunction

    // Keys fill positions 0 up; the rest are invalid and carry noise.
    function automatic probe_beat_t make_probe(int keys[$], int fiber, int tag, bit last, bit shrink);
        probe_beat_t beat;
        beat        = '0;
        beat.fiber  = 4'(fiber);
        beat.tag    = 16'(tag);
        beat.last   = last;
        beat.shrink = shrink;
        for (int i = 0; i < 4; i++) begin
            if (i < keys.size()) begin
                beat.key[i]       = 16'(keys[i]);
                beat.key_valid[i] = 1'b1;
            end else begin
                beat.key[i]       = 16'($urandom());
            end
        end
        return beat;
    endfunction

    // Keys at chosen positions only, to leave holes in probe_key_valid.
    function automatic probe_beat_t make_probe_spread(int keys[$], bit [3:0] positions, int fiber, int tag,
                                                      bit last, bit shrink);
        probe_beat_t beat;
        int          next;
        beat        = make_probe('{}, fiber, tag, last, shrink);
        next        = 0;
        for (int i = 0; i < 4; i++) begin
            if (positions[i] && next < keys.size()) begin
                beat.key[i]       = 16'(keys[next]);
                beat.key_valid[i] = 1'b1;
                next++;
            end
        end
        return beat;
    endfunction

    // Invalid key positions carry the given coordinates, which must neither hit nor give a value.
    function automatic probe_beat_t with_decoys(probe_beat_t beat, int decoys[$]);
        int next;
        next = 0;
        for (int i = 0; i < 4; i++) begin
            if (!beat.key_valid[i] && next < decoys.size()) begin
                beat.key[i] = 16'(decoys[next]);
                next++;
            end
        end
        return beat;
    endfunction

    // Four keys inside word w, its last coordinate among them, so a pass walks one word a beat.
    function automatic void word_keys(fiber_image image, int w, ref int keys[$]);
        int first;
        int last;
        keys.delete();
        first = w * WORD_ENTRIES;
        last  = (w + 1) * WORD_ENTRIES - 1;
        if (last >= image.size()) begin
            last = image.size() - 1;
        end
        if (last - first < 3) begin
            for (int i = first; i <= last; i++) begin
                keys.push_back(image.coordinate[i]);
            end
            return;
        end
        keys.push_back(image.coordinate[first]);
        keys.push_back(image.coordinate[first + 2] + 1);
        keys.push_back(image.coordinate[last - 1]);
        keys.push_back(image.coordinate[last]);
        if (keys[1] >= keys[2]) begin
            keys[1] = image.coordinate[first + 1];
        end
    endfunction

    // Sorted random keys in [low, high], about half of them coordinates of the image.
    function automatic void random_keys(fiber_image image, int low, int high, int count, ref int keys[$]);
        int candidate;
        int chosen[$];
        keys.delete();
        if (high < low) begin
            return;
        end
        for (int attempt = 0; attempt < 4 * count && chosen.size() < count; attempt++) begin
            candidate = low + int'($urandom_range(high - low));
            if ($urandom_range(1) == 1 && image != null && image.size() > 0) begin
                foreach (image.coordinate[i]) begin
                    if (image.coordinate[i] >= candidate && image.coordinate[i] <= high) begin
                        candidate = image.coordinate[i];
                        break;
                    end
                end
            end
            if (!(candidate inside {chosen})) begin
                chosen.push_back(candidate);
            end
        end
        chosen.sort();
        foreach (chosen[i]) begin
            keys.push_back(chosen[i]);
        end
    endfunction

endpackage

// ============================================================================
// sfb_lane_probe_queue.sv: probe input register and bypassed queue
// ============================================================================

module sfb_lane_probe_queue (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // Probe beat from the top
    input  logic          probe_valid,
    input  logic [63:0]   probe_key,
    input  logic [3:0]    probe_key_valid,
    input  logic [3:0]    probe_fiber,
    input  logic [15:0]   probe_tag,
    input  logic          probe_last,
    input  logic          probe_shrink,
    output logic          probe_room,

    // Head toward the search unit
    input  logic          take,
    output logic          head_valid,
    output logic [63:0]   head_key,
    output logic [3:0]    head_key_valid,
    output logic [3:0]    head_fiber,
    output logic [15:0]   head_tag,
    output logic          head_last,
    output logic          head_shrink,

    // Both head candidates' slots, for lookups that must not wait for the head select
    output logic          queued,
    output logic [3:0]    first_fiber,
    output logic [3:0]    input_fiber
);

    localparam int BEAT_BITS = 90;
    localparam int RING      = 7;

    // ========================================================================
    // Lane input register
    // ========================================================================

    logic                  input_clk;
    logic                  input_valid;
    logic [BEAT_BITS-1:0]  input_beat;

    sfb_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (probe_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= probe_valid;
        end
    end

    always_ff @(posedge input_clk) begin
        input_beat <= {probe_shrink, probe_last, probe_tag, probe_fiber, probe_key_valid, probe_key};
    end

    // ========================================================================
    // Queue: a head register and a ring of seven
    // ========================================================================

    // The oldest queued beat sits in its own register, so the search unit's
    // start lookup sees a register behind one select and not the ring's read mux.
    logic [3:0]                      count;
    logic [BEAT_BITS-1:0]            first_beat;
    logic                            first_clk;
    logic [RING-1:0][BEAT_BITS-1:0]  ring;
    logic [RING-1:0]                 ring_clk;
    logic [2:0]                      ring_write_ptr;
    logic [2:0]                      ring_read_ptr;
    logic [2:0]                      ring_write_next;
    logic [2:0]                      ring_read_next;
    logic [BEAT_BITS-1:0]            refill_beat;
    logic [3:0]                      count_taken;
    logic [3:0]                      count_held;

    assign ring_write_next = (ring_write_ptr == 3'(RING - 1)) ? 3'd0 : (ring_write_ptr + 3'd1);
    assign ring_read_next  = (ring_read_ptr == 3'(RING - 1)) ? 3'd0 : (ring_read_ptr + 3'd1);
    assign refill_beat     = (count == 4'd1) ? input_beat : ring[ring_read_ptr];

    // Counts for a taken and a held head
    assign count_taken = queued ? (count - 4'd1 + {3'd0, input_valid}) : 4'd0;
    assign count_held  = count + {3'd0, input_valid};

    // The late take reaches only the gate's enable, never a data select
    sfb_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (queued ? take : input_valid),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_beat <= queued ? refill_beat : input_beat;
    end

    // Each input beat behind a queued one is copied into the ring at the write
    // pointer, and the pointer moves only when the beat stays in the ring.
    for (genvar i = 0; i < RING; i++) begin : g_ring
        logic [BEAT_BITS-1:0]  beat;

        sfb_clock_gate u_ring_gate (
            .clk       (clk),
            .enable    (input_valid && queued && (ring_write_ptr == 3'(i))),
            .scan_en   (scan_en),
            .gated_clk (ring_clk[i])
        );

        always_ff @(posedge ring_clk[i]) begin
            beat <= input_beat;
        end

        assign ring[i] = beat;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count          <= 4'd0;
            queued         <= 1'b0;
            ring_write_ptr <= 3'd0;
            ring_read_ptr  <= 3'd0;
        end else begin
            count  <= take ? count_taken : count_held;
            queued <= take ? (count_taken != 4'd0) : (count_held != 4'd0);

            if (input_valid && ((count > 4'd1) || ((count == 4'd1) && !take))) begin
                ring_write_ptr <= ring_write_next;
            end

            if (take && (count > 4'd1)) begin
                ring_read_ptr <= ring_read_next;
            end
        end
    end

    // ========================================================================
    // Head and room
    // ========================================================================

    logic [BEAT_BITS-1:0]  head_beat;

    assign head_valid = input_valid || queued;
    assign head_beat  = queued ? first_beat : input_beat;

    assign {head_shrink, head_last, head_tag, head_fiber, head_key_valid, head_key} = head_beat;

    assign first_fiber = first_beat[71:68];
    assign input_fiber = input_beat[71:68];

    // Room falls at four held beats, so the three beats that can still arrive
    // after it falls, plus the one it cannot see yet, fit in the eight entries.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            probe_room <= 1'b0;
        end else begin
            probe_room <= ({1'b0, count} + {4'd0, input_valid}) < 5'd4;
        end
    end

endmodule

// ============================================================================
// sfb_counters.sv: control register, event counters and register read
// ============================================================================

module sfb_counters #(
    parameter int NUM_LANES = 8
) (
    input  logic                       clk,
    input  logic                       scan_en,
    input  logic                       core_reset_axi_n,

    input  logic                       probe_stall,
    input  logic [NUM_LANES-1:0]       lane_stall,
    input  logic [NUM_LANES-1:0]       lane_overflow,
    input  logic [NUM_LANES-1:0]       lane_fill_error,
    input  logic [NUM_LANES-1:0][12:0] lane_balance,

    input  logic                       write_request,
    input  logic [11:0]                write_address,
    input  logic [31:0]                write_data,
    input  logic [3:0]                 write_strobe,
    input  logic                       read_request,
    input  logic [11:0]                read_address,
    output logic [31:0]                read_data
);

    localparam int          NUM_COUNTERS        = 1 + 3 * NUM_LANES;
    localparam logic [11:0] ADDRESS_ID          = 12'h000;
    localparam logic [11:0] ADDRESS_LANES       = 12'h004;
    localparam logic [11:0] ADDRESS_CTRL        = 12'h008;
    localparam logic [11:0] ADDRESS_PROBE_STALL = 12'h00C;
    localparam logic [11:0] ADDRESS_LANE_PAGE   = 12'h100;
    localparam logic [31:0] ID_VALUE            = 32'h5346_4201;

    logic                    counter_reset_n;
    logic                    write_seen;
    logic                    read_seen;
    logic                    write_action;
    logic                    read_action;
    logic                    count_enable;
    logic                    control_write;
    logic [NUM_COUNTERS-1:0] counter_write;
    logic                    read_capture;
    logic                    id_read;
    logic                    lanes_read;
    logic                    control_read;
    logic [NUM_COUNTERS-1:0] counter_read;
    logic [NUM_LANES-1:0]    credit_read;
    logic [NUM_COUNTERS-1:0] count_event;
    logic [NUM_COUNTERS-1:0] event_reg;
    logic [31:0]             count [NUM_COUNTERS];
    logic [31:0]             read_value;

    // Counter k sits at PROBE_STALL for k = 0, else in the lane page at
    // lane (k - 1) / 3, register (k - 1) % 3
    function automatic logic [11:0] counter_address(input int index);
        if (index == 0) begin
            return ADDRESS_PROBE_STALL;
        end
        return ADDRESS_LANE_PAGE + 12'(16 * ((index - 1) / 3) + 4 * ((index - 1) % 3));
    endfunction

    function automatic logic [11:0] credit_address(input int lane);
        return ADDRESS_LANE_PAGE + 12'(16 * lane + 12);
    endfunction

    function automatic logic [31:0] merge_bytes(
        input logic [31:0] old_value,
        input logic [31:0] new_value,
        input logic [3:0]  strobe
    );
        logic [31:0] merged;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            merged[8*byte_index +: 8] = strobe[byte_index] ? new_value[8*byte_index +: 8] : old_value[8*byte_index +: 8];
        end
        return merged;
    endfunction

    // ------------------------------------------------------------------------
    // Reset and requests from the AXI domain
    // ------------------------------------------------------------------------

    // The counters take their reset from the AXI side's copy of the core
    // reset, so it reaches them only after the AXI readies are low. None of
    // these registers has a reset, so that each follows its source through
    // either reset and never makes a false request edge.
    always_ff @(posedge clk) begin
        counter_reset_n <= core_reset_axi_n;
        write_seen      <= write_request;
        read_seen       <= read_request;
        event_reg       <= count_event;
    end

    // A request stays high for one AXI cycle, two core cycles
    assign write_action = write_request & !write_seen;
    assign read_action  = read_request & !read_seen;

    // Writes are decoded into one register per target first, which keeps the
    // address compare and the fanout to 32 bits in separate cycles. The write
    // lands one core edge later, still before any read accepted after its
    // response can sample.
    always_ff @(posedge clk) begin
        control_write <= write_action && (write_address == ADDRESS_CTRL) && write_strobe[0];
        for (int index = 0; index < NUM_COUNTERS; index++) begin
            counter_write[index] <= write_action && (write_address == counter_address(index));
        end
    end

    // ------------------------------------------------------------------------
    // Control register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!counter_reset_n) begin
            count_enable <= 1'b1;
        end else if (control_write) begin
            count_enable <= write_data[0];
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    always_comb begin
        count_event[0] = probe_stall;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            count_event[1+3*lane] = lane_stall[lane];
            count_event[2+3*lane] = lane_overflow[lane];
            count_event[3+3*lane] = lane_fill_error[lane];
        end
    end

    for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
        logic        counter_step;
        logic        counter_clk;
        logic [31:0] value;

        assign counter_step = count_enable && event_reg[index] && !(&value);

        sfb_clock_gate u_gate (
            .clk       (clk),
            .enable    (!counter_reset_n || counter_write[index] || counter_step),
            .scan_en   (scan_en),
            .gated_clk (counter_clk)
        );

        // A write and an increment in the same cycle: the write wins
        always_ff @(posedge counter_clk) begin
            if (!counter_reset_n) begin
                value <= 32'd0;
            end else if (counter_write[index]) begin
                value <= merge_bytes(value, write_data, write_strobe);
            end else begin
                value <= value + 32'd1;
            end
        end

        assign count[index] = value;
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    // Reads are decoded into one register per source first, like writes, and
    // the value is taken at the next core edge.
    always_ff @(posedge clk) begin
        read_capture <= read_action;
        id_read      <= read_action && (read_address == ADDRESS_ID);
        lanes_read   <= read_action && (read_address == ADDRESS_LANES);
        control_read <= read_action && (read_address == ADDRESS_CTRL);
        for (int index = 0; index < NUM_COUNTERS; index++) begin
            counter_read[index] <= read_action && (read_address == counter_address(index));
        end
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            credit_read[lane] <= read_action && (read_address == credit_address(lane));
        end
    end

    // Unlisted addresses select nothing and read 0
    always_comb begin
        read_value = {32{id_read}} & ID_VALUE;
        read_value = read_value | ({32{lanes_read}} & 32'(NUM_LANES));
        read_value = read_value | ({32{control_read}} & {31'd0, count_enable});
        for (int index = 0; index < NUM_COUNTERS; index++) begin
            read_value = read_value | ({32{counter_read[index]}} & count[index]);
        end
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            read_value = read_value | ({32{credit_read[lane]}} & {19'd0, lane_balance[lane]});
        end
    end

    always_ff @(posedge clk) begin
        if (read_capture) begin
            read_data <= read_value;
        end
    end

endmodule

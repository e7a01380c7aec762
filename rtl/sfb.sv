// ============================================================================
// sfb.sv: sparse fiber buffer top level
// ============================================================================

module sfb #(
    parameter int NUM_LANES = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     axi_clk,
    input  logic                     axi_rst_n,
    input  logic                     scan_en,
    input  logic [4*NUM_LANES+4:0]   scan_in,
    output logic [4*NUM_LANES+4:0]   scan_out,

    input  logic                     fill_valid,
    output logic                     fill_ready,
    input  logic [2:0]               fill_lane,
    input  logic [3:0]               fill_fiber,
    input  logic [3:0]               fill_count,
    input  logic                     fill_first,
    input  logic                     fill_last,
    input  logic [255:0]             fill_data,

    input  logic                     probe_valid,
    output logic                     probe_ready,
    input  logic [63:0]              probe_key,
    input  logic [3:0]               probe_key_valid,
    input  logic [3:0]               probe_fiber,
    input  logic [15:0]              probe_tag,
    input  logic                     probe_last,
    input  logic                     probe_shrink,

    output logic [NUM_LANES-1:0]     credit_valid,
    output logic [13*NUM_LANES-1:0]  credit_count,

    output logic [NUM_LANES-1:0]     res_valid,
    output logic [91*NUM_LANES-1:0]  res_data,
    input  logic [NUM_LANES-1:0]     res_ready,

    input  logic [11:0]              s_axi_awaddr,
    input  logic                     s_axi_awvalid,
    output logic                     s_axi_awready,
    input  logic [31:0]              s_axi_wdata,
    input  logic [3:0]               s_axi_wstrb,
    input  logic                     s_axi_wvalid,
    output logic                     s_axi_wready,
    output logic [1:0]               s_axi_bresp,
    output logic                     s_axi_bvalid,
    input  logic                     s_axi_bready,
    input  logic [11:0]              s_axi_araddr,
    input  logic                     s_axi_arvalid,
    output logic                     s_axi_arready,
    output logic [31:0]              s_axi_rdata,
    output logic [1:0]               s_axi_rresp,
    output logic                     s_axi_rvalid,
    input  logic                     s_axi_rready
);

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // Resets
    logic                       core_reset_n;
    logic                       west_reset_n;
    logic                       core_reset_axi_n;
    logic [NUM_LANES-1:0]       lane_reset_n;
    logic                       fill_reset_n;
    logic                       probe_reset_n;
    logic                       credit_reset_n;
    logic [NUM_LANES-1:0]       result_reset_n;

    // Fill
    logic                       beat_valid;
    logic [2:0]                 beat_lane;
    logic                       beat_drop;
    logic [NUM_LANES-1:0]       lane_fill_valid;
    logic                       lane_fill_drop;
    logic [3:0]                 lane_fill_fiber;
    logic [3:0]                 lane_fill_count;
    logic                       lane_fill_first;
    logic                       lane_fill_last;
    logic [255:0]               lane_fill_data;

    // Probe
    logic                       lane_probe_valid;
    logic [63:0]                lane_probe_key;
    logic [3:0]                 lane_probe_key_valid;
    logic [3:0]                 lane_probe_fiber;
    logic [15:0]                lane_probe_tag;
    logic                       lane_probe_last;
    logic                       lane_probe_shrink;
    logic [NUM_LANES-1:0]       lane_probe_room;

    // Credit, results and events
    logic [NUM_LANES-1:0]       lane_credit_valid;
    logic [NUM_LANES-1:0][12:0] lane_credit_count;
    logic [NUM_LANES-1:0][12:0] lane_balance;
    logic [NUM_LANES-1:0]       lane_res_valid;
    logic [NUM_LANES-1:0][90:0] lane_res_data;
    logic [NUM_LANES-1:0]       lane_res_credit;
    logic [NUM_LANES-1:0]       lane_stall;
    logic [NUM_LANES-1:0]       lane_fill_error;
    logic [NUM_LANES-1:0]       lane_overflow;
    logic                       probe_stall;

    // Register requests
    logic                       write_request;
    logic [11:0]                write_address;
    logic [31:0]                write_data;
    logic [3:0]                 write_strobe;
    logic                       read_request;
    logic [11:0]                read_address;
    logic [31:0]                read_data;

    // Top scan chains are stitched after placement
    assign scan_out[4*NUM_LANES+4:4*NUM_LANES] = '0;

    // ------------------------------------------------------------------------
    // South strip: reset tree
    // ------------------------------------------------------------------------

    sfb_reset_tree #(
        .NUM_LANES (NUM_LANES)
    ) u_reset_tree (
        .clk            (clk),
        .rst_n          (rst_n),
        .core_reset_n   (core_reset_n),
        .west_reset_n   (west_reset_n),
        .lane_reset_n   (lane_reset_n),
        .fill_reset_n   (fill_reset_n),
        .probe_reset_n  (probe_reset_n),
        .credit_reset_n (credit_reset_n),
        .result_reset_n (result_reset_n)
    );

    // ------------------------------------------------------------------------
    // West strip: fill, probe and credit ports
    // ------------------------------------------------------------------------

    sfb_fill_demux #(
        .NUM_LANES (NUM_LANES)
    ) u_fill_demux (
        .clk             (clk),
        .scan_en         (scan_en),
        .core_reset_n    (west_reset_n),
        .fill_reset_n    (fill_reset_n),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_lane       (fill_lane),
        .fill_fiber      (fill_fiber),
        .fill_count      (fill_count),
        .fill_first      (fill_first),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .beat_valid      (beat_valid),
        .beat_lane       (beat_lane),
        .beat_drop       (beat_drop),
        .lane_fill_valid (lane_fill_valid),
        .lane_fill_drop  (lane_fill_drop),
        .lane_fill_fiber (lane_fill_fiber),
        .lane_fill_count (lane_fill_count),
        .lane_fill_first (lane_fill_first),
        .lane_fill_last  (lane_fill_last),
        .lane_fill_data  (lane_fill_data)
    );

    sfb_credit_manager #(
        .NUM_LANES (NUM_LANES)
    ) u_credit_manager (
        .clk               (clk),
        .core_reset_n      (west_reset_n),
        .credit_reset_n    (credit_reset_n),
        .beat_valid        (beat_valid),
        .beat_lane         (beat_lane),
        .beat_drop         (beat_drop),
        .lane_credit_valid (lane_credit_valid),
        .lane_credit_count (lane_credit_count),
        .credit_valid      (credit_valid),
        .credit_count      (credit_count),
        .lane_overflow     (lane_overflow),
        .lane_balance      (lane_balance)
    );

    sfb_probe_broadcast #(
        .NUM_LANES (NUM_LANES)
    ) u_probe_broadcast (
        .clk                  (clk),
        .scan_en              (scan_en),
        .core_reset_n         (west_reset_n),
        .probe_reset_n        (probe_reset_n),
        .probe_valid          (probe_valid),
        .probe_ready          (probe_ready),
        .probe_key            (probe_key),
        .probe_key_valid      (probe_key_valid),
        .probe_fiber          (probe_fiber),
        .probe_tag            (probe_tag),
        .probe_last           (probe_last),
        .probe_shrink         (probe_shrink),
        .lane_probe_room      (lane_probe_room),
        .lane_probe_valid     (lane_probe_valid),
        .lane_probe_key       (lane_probe_key),
        .lane_probe_key_valid (lane_probe_key_valid),
        .lane_probe_fiber     (lane_probe_fiber),
        .lane_probe_tag       (lane_probe_tag),
        .lane_probe_last      (lane_probe_last),
        .lane_probe_shrink    (lane_probe_shrink),
        .probe_stall          (probe_stall)
    );

    // ------------------------------------------------------------------------
    // Lane row
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
        sfb_lane u_lane (
            .clk             (clk),
            .rst_n           (lane_reset_n[i]),
            .scan_en         (scan_en),
            .scan_in         (scan_in[4*i +: 4]),
            .scan_out        (scan_out[4*i +: 4]),
            .fill_valid      (lane_fill_valid[i]),
            .fill_drop       (lane_fill_drop),
            .fill_fiber      (lane_fill_fiber),
            .fill_count      (lane_fill_count),
            .fill_first      (lane_fill_first),
            .fill_last       (lane_fill_last),
            .fill_data       (lane_fill_data),
            .probe_valid     (lane_probe_valid),
            .probe_key       (lane_probe_key),
            .probe_key_valid (lane_probe_key_valid),
            .probe_fiber     (lane_probe_fiber),
            .probe_tag       (lane_probe_tag),
            .probe_last      (lane_probe_last),
            .probe_shrink    (lane_probe_shrink),
            .probe_room      (lane_probe_room[i]),
            .credit_valid    (lane_credit_valid[i]),
            .credit_count    (lane_credit_count[i]),
            .res_valid       (lane_res_valid[i]),
            .res_data        (lane_res_data[i]),
            .res_credit      (lane_res_credit[i]),
            .stall           (lane_stall[i]),
            .fill_error      (lane_fill_error[i])
        );
    end

    // ------------------------------------------------------------------------
    // East strip: result queues
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < NUM_LANES; i++) begin : g_port
        sfb_result_queue u_result_queue (
            .clk             (clk),
            .scan_en         (scan_en),
            .rst_n           (rst_n),
            .result_reset_n  (result_reset_n[i]),
            .lane_res_valid  (lane_res_valid[i]),
            .lane_res_data   (lane_res_data[i]),
            .lane_res_credit (lane_res_credit[i]),
            .res_valid       (res_valid[i]),
            .res_data        (res_data[91*i +: 91]),
            .res_ready       (res_ready[i])
        );
    end

    // ------------------------------------------------------------------------
    // North strip: counters and AXI slave
    // ------------------------------------------------------------------------

    sfb_counters #(
        .NUM_LANES (NUM_LANES)
    ) u_counters (
        .clk              (clk),
        .scan_en          (scan_en),
        .core_reset_axi_n (core_reset_axi_n),
        .probe_stall      (probe_stall),
        .lane_stall       (lane_stall),
        .lane_overflow    (lane_overflow),
        .lane_fill_error  (lane_fill_error),
        .lane_balance     (lane_balance),
        .write_request    (write_request),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_strobe     (write_strobe),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_data        (read_data)
    );

    sfb_axi_slave #(
        .NUM_LANES (NUM_LANES)
    ) u_axi_slave (
        .axi_clk          (axi_clk),
        .axi_rst_n        (axi_rst_n),
        .core_reset_n     (core_reset_n),
        .core_reset_axi_n (core_reset_axi_n),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .write_request    (write_request),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_strobe     (write_strobe),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_data        (read_data)
    );

endmodule

// ============================================================================
// sfb_x_tb.sv: four-state check of control outputs after reset
// ============================================================================

module sfb_x_tb;

    localparam int NUM_LANES  = 8;
    localparam int SCAN_WIDTH = 4 * NUM_LANES + 5;

    reg                      clk;
    reg                      axi_clk;
    reg                      rst_n;
    reg                      axi_rst_n;
    reg                      fill_valid;
    reg  [2:0]               fill_lane;
    reg  [3:0]               fill_fiber;
    reg  [3:0]               fill_count;
    reg                      fill_first;
    reg                      fill_last;
    reg  [255:0]             fill_data;
    reg                      probe_valid;
    reg  [63:0]              probe_key;
    reg  [3:0]               probe_key_valid;
    reg  [3:0]               probe_fiber;
    reg  [15:0]              probe_tag;
    reg                      probe_last;
    reg                      probe_shrink;
    reg  [NUM_LANES-1:0]     res_ready;
    reg  [11:0]              s_axi_awaddr;
    reg                      s_axi_awvalid;
    reg  [31:0]              s_axi_wdata;
    reg  [3:0]               s_axi_wstrb;
    reg                      s_axi_wvalid;
    reg                      s_axi_bready;
    reg  [11:0]              s_axi_araddr;
    reg                      s_axi_arvalid;
    reg                      s_axi_rready;

    wire                     fill_ready;
    wire                     probe_ready;
    wire [NUM_LANES-1:0]     credit_valid;
    wire [13*NUM_LANES-1:0]  credit_count;
    wire [NUM_LANES-1:0]     res_valid;
    wire [91*NUM_LANES-1:0]  res_data;
    wire [SCAN_WIDTH-1:0]    scan_out;
    wire                     s_axi_awready;
    wire                     s_axi_wready;
    wire [1:0]               s_axi_bresp;
    wire                     s_axi_bvalid;
    wire                     s_axi_arready;
    wire [31:0]              s_axi_rdata;
    wire [1:0]               s_axi_rresp;
    wire                     s_axi_rvalid;

    integer                  errors;
    integer                  cycle;
    integer                  lane;

    sfb dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .axi_clk         (axi_clk),
        .axi_rst_n       (axi_rst_n),
        .scan_en         (1'b0),
        .scan_in         ({SCAN_WIDTH{1'b0}}),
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

    // Whole time units only, so that the check runs under any default timescale
    initial begin
        clk     = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #1;
            clk     = 1'b1;
            axi_clk = ~axi_clk;
            #1;
            clk     = 1'b0;
        end
    end

    // ========================================================================
    // Check
    // ========================================================================

    // Controls are sampled at every falling clk edge, in reset as well as after it.
    always @(negedge clk) begin
        if (^{fill_ready, probe_ready, credit_valid, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
              s_axi_arready, s_axi_rvalid} === 1'bx) begin
            $display("cycle %0d: unknown control output: fill_ready %b probe_ready %b credit_valid %b res_valid %b",
                     cycle, fill_ready, probe_ready, credit_valid, res_valid);
            $display("cycle %0d: awready %b wready %b bvalid %b arready %b rvalid %b", cycle, s_axi_awready,
                     s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
            errors = errors + 1;
        end
        if (s_axi_bvalid === 1'b1 && ^s_axi_bresp === 1'bx) begin
            $display("cycle %0d: bresp %b with bvalid", cycle, s_axi_bresp);
            errors = errors + 1;
        end
        if (s_axi_rvalid === 1'b1 && ^s_axi_rresp === 1'bx) begin
            $display("cycle %0d: rresp %b with rvalid", cycle, s_axi_rresp);
            errors = errors + 1;
        end
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin
            if (credit_valid[lane] === 1'b1 && ^credit_count[13*lane +: 13] === 1'bx) begin
                $display("cycle %0d: unknown credit count of lane %0d", cycle, lane);
                errors = errors + 1;
            end
            if (res_valid[lane] === 1'b1 && ^res_data[91*lane+88 +: 3] === 1'bx) begin
                $display("cycle %0d: unknown result flags of lane %0d", cycle, lane);
                errors = errors + 1;
            end
        end
        cycle = cycle + 1;
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        errors          = 0;
        cycle           = 0;
        rst_n           = 1'b0;
        axi_rst_n       = 1'b0;
        fill_valid      = 1'b0;
        fill_lane       = 3'd0;
        fill_fiber      = 4'd0;
        fill_count      = 4'd0;
        fill_first      = 1'b0;
        fill_last       = 1'b0;
        fill_data       = 256'd0;
        probe_valid     = 1'b0;
        probe_key       = 64'd0;
        probe_key_valid = 4'd0;
        probe_fiber     = 4'd0;
        probe_tag       = 16'd0;
        probe_last      = 1'b0;
        probe_shrink    = 1'b0;
        res_ready       = {NUM_LANES{1'b1}};
        s_axi_awaddr    = 12'd0;
        s_axi_awvalid   = 1'b0;
        s_axi_wdata     = 32'd0;
        s_axi_wstrb     = 4'd0;
        s_axi_wvalid    = 1'b0;
        s_axi_bready    = 1'b1;
        s_axi_araddr    = 12'd0;
        s_axi_arvalid   = 1'b0;
        s_axi_rready    = 1'b1;

        // Resets at their minimum lengths, 4 clk and 4 axi_clk cycles, then settle
        wait_cycles(4);
        rst_n     = 1'b1;
        wait_cycles(4);
        axi_rst_n = 1'b1;
        wait_cycles(20);

        // One fiber, one probe on it and one on an empty slot
        fill_valid = 1'b1;
        fill_first = 1'b1;
        fill_last  = 1'b1;
        fill_count = 4'd2;
        fill_data  = {192'd0, 16'd20, 16'h3F80, 16'd10, 16'h4000};
        wait_cycles(1);
        fill_valid = 1'b0;
        wait_cycles(12);
        probe_valid     = 1'b1;
        probe_key       = {32'd0, 16'd20, 16'd10};
        probe_key_valid = 4'b0011;
        probe_last      = 1'b1;
        probe_shrink    = 1'b1;
        wait_cycles(1);
        probe_fiber  = 4'd3;
        probe_shrink = 1'b0;
        wait_cycles(1);
        probe_valid = 1'b0;

        // One AXI write and one read of a mapped and an unmapped address
        wait_cycles(1);
        s_axi_awaddr  = 12'h008;
        s_axi_wdata   = 32'h1;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        wait_cycles(8);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        wait_cycles(8);
        s_axi_araddr  = 12'h010;
        s_axi_arvalid = 1'b1;
        wait_cycles(4);
        s_axi_arvalid = 1'b0;
        wait_cycles(40);

        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d unknown samples", errors);
        end
        $finish;
    end

endmodule

// ============================================================================
// sfb_axi_slave.sv: AXI4-Lite slave of the register block
// ============================================================================

module sfb_axi_slave #(
    parameter int NUM_LANES = 8
) (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        core_reset_n,
    output logic        core_reset_axi_n,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        write_request,
    output logic [11:0] write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    output logic        read_request,
    output logic [11:0] read_address,
    input  logic [31:0] read_data
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic        axi_reset_n;
    logic        slave_open;
    logic        aw_ready_reg;
    logic        w_ready_reg;
    logic        ar_ready_reg;
    logic        b_valid_reg;
    logic        r_valid_reg;
    logic        aw_accept;
    logic        w_accept;
    logic        ar_accept;
    logic        b_accept;
    logic        r_accept;
    logic        aw_held;
    logic        w_held;
    logic        aw_held_next;
    logic        w_held_next;
    logic        b_valid_next;
    logic        r_valid_next;
    logic        read_pending;
    logic        write_complete;
    logic [11:4] write_group;
    logic [1:0]  write_offset;
    logic        write_error;
    logic        read_error;
    logic [1:0]  read_response;

    // Every register group is four words, so bits 3:2 never decide
    function automatic logic address_valid(input logic [11:4] group, input logic [1:0] offset);
        if (offset != 2'b00) begin
            return 1'b0;
        end
        if (group == 8'h00) begin
            return 1'b1;
        end
        return (group[11:8] == 4'h1) && (32'(group[7:4]) < NUM_LANES);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    sfb_reset_sync u_axi_reset_sync (
        .clk       (axi_clk),
        .rst_n_in  (axi_rst_n),
        .rst_n_out (axi_reset_n)
    );

    // Left out of the AXI reset on purpose, so that an AXI reset alone never
    // looks like a core reset and keeps the counters.
    sfb_sync_2ff u_core_reset_sync (
        .clk   (axi_clk),
        .rst_n (1'b1),
        .d     (core_reset_n),
        .q     (core_reset_axi_n)
    );

    // ------------------------------------------------------------------------
    // Handshakes
    // ------------------------------------------------------------------------

    assign slave_open    = axi_reset_n & core_reset_axi_n;
    assign s_axi_awready = aw_ready_reg & slave_open;
    assign s_axi_wready  = w_ready_reg & slave_open;
    assign s_axi_arready = ar_ready_reg & slave_open;
    assign s_axi_bvalid  = b_valid_reg & axi_reset_n;
    assign s_axi_rvalid  = r_valid_reg & axi_reset_n;

    assign aw_accept = s_axi_awvalid & s_axi_awready;
    assign w_accept  = s_axi_wvalid & s_axi_wready;
    assign ar_accept = s_axi_arvalid & s_axi_arready;
    assign b_accept  = s_axi_bvalid & s_axi_bready;
    assign r_accept  = s_axi_rvalid & s_axi_rready;

    // ------------------------------------------------------------------------
    // Write
    // ------------------------------------------------------------------------

    assign write_complete = (aw_held | aw_accept) & (w_held | w_accept);
    assign aw_held_next   = (aw_held | aw_accept) & !write_complete;
    assign w_held_next    = (w_held | w_accept) & !write_complete;
    assign b_valid_next   = write_complete | (b_valid_reg & !b_accept);
    assign write_group    = aw_accept ? s_axi_awaddr[11:4] : write_address[11:4];
    assign write_offset   = aw_accept ? s_axi_awaddr[1:0] : write_address[1:0];
    assign write_error    = !address_valid(write_group, write_offset);

    always_ff @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            aw_ready_reg  <= 1'b0;
            w_ready_reg   <= 1'b0;
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            write_request <= 1'b0;
            b_valid_reg   <= 1'b0;
            s_axi_bresp   <= RESP_OKAY;
        end else begin
            aw_ready_reg  <= core_reset_axi_n && !aw_held_next && !b_valid_next;
            w_ready_reg   <= core_reset_axi_n && !w_held_next && !b_valid_next;
            aw_held       <= aw_held_next;
            w_held        <= w_held_next;
            write_request <= write_complete;
            b_valid_reg   <= b_valid_next;
            if (write_complete) begin
                s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (aw_accept) begin
            write_address <= s_axi_awaddr;
        end
        if (w_accept) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    // The core decodes a read at the first core edge after the request and
    // registers the value at the second, so it is taken two AXI edges later.
    assign r_valid_next  = read_pending | (r_valid_reg & !r_accept);
    assign read_response = read_error ? RESP_SLVERR : RESP_OKAY;

    always_ff @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            ar_ready_reg <= 1'b0;
            read_request <= 1'b0;
            read_pending <= 1'b0;
            r_valid_reg  <= 1'b0;
            s_axi_rdata  <= 32'd0;
            s_axi_rresp  <= RESP_OKAY;
        end else begin
            ar_ready_reg <= core_reset_axi_n && !ar_accept && !read_request && !r_valid_next;
            read_request <= ar_accept;
            read_pending <= read_request;
            r_valid_reg  <= r_valid_next;
            if (read_pending) begin
                s_axi_rdata <= read_data;
                s_axi_rresp <= read_response;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (ar_accept) begin
            read_address <= s_axi_araddr;
            read_error   <= !address_valid(s_axi_araddr[11:4], s_axi_araddr[1:0]);
        end
    end

endmodule

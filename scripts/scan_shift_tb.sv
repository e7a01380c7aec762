// ============================================================================
// scan_shift_tb.sv: shift patterns through every scan chain
// ============================================================================

module scan_shift_tb;

    parameter int    CHAINS = 4;
    parameter int    CYCLES = 1200;
    parameter string TABLE  = "chains.txt";

    localparam int MARGIN = 32;

    reg               clk;
    reg               scan_en;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg  [CHAINS-1:0] sent     [0:CYCLES];
    reg  [CHAINS-1:0] received [0:CYCLES];
    integer           length   [0:CHAINS-1];
    integer           inverted [0:CHAINS-1];

    integer           file;
    integer           fields;
    integer           chain;
    integer           cycle;
    integer           offset;
    integer           polarity;
    integer           found;
    integer           found_polarity;
    integer           compared;
    integer           mismatches;
    integer           unknown;
    integer           failed;
    reg  [31:0]       lfsr;

    scan_dut dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
        end
        file = $fopen(TABLE, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open %0s", TABLE);
            $finish;
        end
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %d %d\n", chain, offset, polarity);
            if (fields != 3 || chain < 0 || chain >= CHAINS) begin
                $display("SCAN SHIFT FAIL: unreadable line in %0s", TABLE);
                $finish;
            end
            length[chain]   = offset;
            inverted[chain] = polarity;
        end
        $fclose(file);
    end

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // One maximal-length LFSR bit per chain and cycle, so chains that were
    // swapped or joined show as data errors
    initial begin
        lfsr = 32'h1d87_2b41;
        for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[cycle][chain] = lfsr[0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge and outputs are sampled just before
    // the rising edge, so a chain of n flops shows the bit sent n + 1
    // samples earlier and a wire through shows it one sample earlier.
    initial begin
        clk     = 1'b0;
        scan_en = 1'b1;
        scan_in = sent[0];
        #5;
        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            received[cycle] = scan_out;
            clk = 1'b1;
            #5;
            clk = 1'b0;
            scan_in = sent[cycle];
            #5;
        end
        check;
        $finish;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    // Bit k of a chain against the sample taken offset + 1 cycles later, with
    // the polarity applied: 1 when it matches, 0 when it differs, and 2 for
    // an unknown output
    function automatic integer compare(input integer which, input integer index,
                                       input integer offset_in, input integer polarity_in);
        reg bit_out;
        begin
            bit_out = received[index + 1 + offset_in][which];
            if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
                compare = 2;
            end else begin
                compare = (bit_out ^ polarity_in[0]) == sent[index][which] ? 1 : 0;
            end
        end
    endfunction

    task automatic check;
        integer result;
        begin
            failed = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] < 0 || length[chain] + 1 + MARGIN > CYCLES) begin
                    $display("CHAIN %0d no usable length in the table (%0d)", chain, length[chain]);
                    failed = failed + 1;
                    continue;
                end

                // Expected length and polarity, over every bit that reached
                // the output
                compared   = 0;
                mismatches = 0;
                unknown    = 0;
                for (cycle = 0; cycle + 1 + length[chain] <= CYCLES; cycle = cycle + 1) begin
                    result = compare(chain, cycle, length[chain], inverted[chain]);
                    compared = compared + 1;
                    if (result == 0) mismatches = mismatches + 1;
                    if (result == 2) unknown = unknown + 1;
                end

                // Measured length and polarity, only when the expected ones
                // fail, since the search is slow
                found          = -1;
                found_polarity = 0;
                if (mismatches == 0 && unknown == 0) begin
                    found          = length[chain];
                    found_polarity = inverted[chain];
                end else begin
                    for (offset = 0; offset + 1 + MARGIN <= CYCLES && found < 0; offset = offset + 1) begin
                        for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
                            found = offset;
                            for (cycle = 0; cycle + 1 + offset <= CYCLES && found >= 0; cycle = cycle + 1) begin
                                if (compare(chain, cycle, offset, polarity) != 1) found = -1;
                            end
                            if (found >= 0) found_polarity = polarity;
                        end
                    end
                end

                $display("CHAIN %0d length %0d expected %0d inverted %0d expected %0d compared %0d mismatches %0d unknown %0d",
                         chain, found, length[chain], found_polarity, inverted[chain],
                         compared, mismatches, unknown);
                if (mismatches != 0 || unknown != 0 || compared == 0) failed = failed + 1;
            end
            if (failed != 0) begin
                $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            end else begin
                $display("SCAN SHIFT PASS: %0d chains", CHAINS);
            end
        end
    endtask

endmodule

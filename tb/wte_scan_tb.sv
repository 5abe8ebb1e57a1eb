`timescale 1ns/1ps

module wte_scan_tb;

    localparam CHAINS = 16;
    localparam real PERIOD = 5.0;         // shift clock, ns
    localparam MAX_LENGTH = 4096;
    localparam MARGIN = 32;               // compared bits beyond the longest chain

    reg         ck_f = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    integer lengths [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:2*MAX_LENGTH+MARGIN-1];
    integer compared [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    integer first_wrong [0:CHAINS-1];

    // DESIGN IN SHIFT MODE
    wte dut (
        .ck_f        (ck_f),
        .rst_n       (1'b1),
        .pclk        (1'b0),
        .apb_presetn (1'b1),
        .phy_edc     (64'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // PATTERNS
    // Each chain gets its own xorshift sequence, so a chain that is one flop long or short, or
    // that picks up another chain's data, shows a mismatch within a few bits. The top bit is
    // taken after a few warm-up steps, because the low bits change slowly from the seed.
    reg [31:0] state;
    integer    chain;
    integer    cycle;
    integer    cycles;
    integer    longest;
    integer    passed;
    integer    failed;
    reg        expected;
    reg [1023:0] length_file;

    initial begin
        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("FAIL no +lengths file");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lengths[chain] = 0;
        end
        $readmemh(length_file, lengths);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
                $display("FAIL chain %0d has length %0d in the chain report", chain, lengths[chain]);
                $finish;
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        cycles = 2 * longest + MARGIN;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);
            for (cycle = -8; cycle < cycles; cycle = cycle + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                if (cycle >= 0) begin
                    pattern[chain][cycle] = state[31];
                end
            end
            compared[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
        end

        // SHIFT
        // scan_in changes and scan_out is sampled on the falling edge, half a period from the
        // rising edge. After rising edge e the chain output is bit e - length + 1 of its
        // pattern, inverted once per SDFH stage.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(PERIOD / 2) ck_f = 1'b1;
            #(PERIOD / 2) ck_f = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= lengths[chain] - 1) begin
                    expected = pattern[chain][cycle - lengths[chain] + 1] ^ (lengths[chain] % 2 == 1);
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (first_wrong[chain] < 0) begin
                            first_wrong[chain] = cycle;
                        end
                    end
                end
            end
        end

        // RESULTS
        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (wrong[chain] == 0 && compared[chain] >= lengths[chain] + MARGIN) begin
                passed = passed + 1;
                $display("PASS chain %0d: length %0d, %0d bits compared", chain, lengths[chain], compared[chain]);
            end else begin
                failed = failed + 1;
                $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong, first after edge %0d",
                         chain, lengths[chain], wrong[chain], compared[chain], first_wrong[chain]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

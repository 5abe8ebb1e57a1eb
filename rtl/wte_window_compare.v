// Window compare lane of one channel: EDC capture, latency search and burst judgement.
module wte_window_compare #(
    parameter COMPARE_OFFSETS = 32           // 16 to 32
) (
    input             clk,
    input             rst_f,
    input             test_mode,
    input             stream_run,            // a search is dropped, without search_done, if this falls before its last compare
    input             search_start,
    input             search_stopped,        // held from an accepted STOP of a search to the next command
    input      [5:0]  set_latency,
    input      [15:0] set_search_cycles,
    input      [15:0] set_search_threshold,
    input      [15:0] phy_edc,               // this channel's EDC bits, i in bit i
    input      [15:0] expected_word,         // this channel's bits of the latency buffer output
    input             expected_mark,
    output reg        search_done,
    output reg [1:0]  lock_state,
    output reg [4:0]  lock_offset,
    output reg [15:0] fail_count,
    output reg        count_done
);

    localparam PASSES = (COMPARE_OFFSETS < 32) ? 2 : 1;
    localparam SECOND_OFFSETS = 32 - COMPARE_OFFSETS;   // offsets left for the second pass

    localparam [1:0] LOCK_NONE      = 2'd0;
    localparam [1:0] LOCK_LOCKED    = 2'd1;
    localparam [1:0] LOCK_AMBIGUOUS = 2'd2;

    // EDC PORT AND WORD HISTORY
    // Against edc_0 the expected words have the ages L + 3, L + 4 and L + 5 in port cycles
    reg  [15:0] edc_0;                       // port register
    reg  [15:0] edc_1;
    reg  [15:0] edc_2;
    reg  [15:0] expected_0;
    reg  [15:0] expected_1;
    reg  [15:0] expected_2;
    reg         mark_0;
    reg         mark_1;
    reg         mark_2;

    always @(posedge clk) begin
        edc_0 <= phy_edc;
        edc_1 <= edc_0;
        edc_2 <= edc_1;
        expected_0 <= expected_word;
        expected_1 <= expected_0;
        expected_2 <= expected_1;
    end

    always @(posedge clk) begin
        if (rst_f) begin
            mark_0 <= 1'b0;
            mark_1 <= 1'b0;
            mark_2 <= 1'b0;
        end else begin
            mark_0 <= expected_mark;
            mark_1 <= mark_0;
            mark_2 <= mark_1;
        end
    end

    wire [47:1] expected_window = {expected_0, expected_1, expected_2[15:1]};
    wire [47:0] received_window = {edc_0, edc_1, edc_2};

    // SEARCH CONTROL
    reg         search_wait;
    reg  [6:0]  search_delay;
    reg         compare_active;
    reg         compare_first;
    reg         compare_pass;                // second pass, base moved to COMPARE_OFFSETS
    reg  [15:0] compare_remaining;
    reg         count_active;
    reg         count_first;
    reg         count_last;
    reg         count_pass;
    reg         capture;
    reg         capture_pass;
    reg         decide;

    wire compare_begin = search_wait & (search_delay == 7'd0);
    wire compare_last = compare_active & (compare_remaining == 16'd0);
    wire compare_repeat = compare_last & (PASSES == 2) & !compare_pass;
    wire search_drop = !stream_run & (search_wait | compare_active);
    wire search_clear = rst_f | search_drop | search_start;

    // The first compare of EDC cycle k0 + L + 8 falls L + 13 cycles after search_start
    always @(posedge clk) begin
        if (rst_f | search_drop) begin
            search_wait <= 1'b0;
            search_delay <= 7'd0;
        end else if (search_start) begin
            search_wait <= 1'b1;
            search_delay <= {1'b0, set_latency} + 7'd11;
        end else if (search_wait) begin
            search_wait <= !compare_begin;
            search_delay <= search_delay - 7'd1;
        end
    end

    always @(posedge clk) begin
        if (search_clear) begin
            compare_active <= 1'b0;
            compare_first <= 1'b0;
            compare_pass <= 1'b0;
            compare_remaining <= 16'd0;
        end else if (compare_begin | compare_repeat) begin
            compare_active <= 1'b1;
            compare_first <= 1'b1;
            compare_pass <= compare_repeat;
            compare_remaining <= set_search_cycles - 16'd1;
        end else if (compare_active) begin
            compare_active <= !compare_last;
            compare_first <= 1'b0;
            compare_remaining <= compare_remaining - 16'd1;
        end
    end

    always @(posedge clk) begin
        if (search_clear) begin
            count_active <= 1'b0;
            count_first <= 1'b0;
            count_last <= 1'b0;
            count_pass <= 1'b0;
            capture <= 1'b0;
            capture_pass <= 1'b0;
            decide <= 1'b0;
        end else begin
            count_active <= compare_active;
            count_first <= compare_first;
            count_last <= compare_last;
            count_pass <= compare_pass;
            capture <= count_last;
            capture_pass <= count_pass;
            decide <= capture & (capture_pass | (PASSES == 1));
        end
    end

    // MATCH COUNTERS
    // The counters and match bits only run during a search, so they sit behind one clock gate.
    // The counters take a stale match in the first compare cycle, which the count_first load then replaces.
    wire                       counter_clk;
    wire [COMPARE_OFFSETS-1:0] match_next;
    wire [COMPARE_OFFSETS-1:0] above_next;

    reg  [COMPARE_OFFSETS-1:0] match;

    wte_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (compare_active | count_active),
        .test_mode (test_mode),
        .gated_clk (counter_clk)
    );

    always @(posedge counter_clk) begin
        match <= match_next;
    end

    genvar i;
    generate
        // Below 32 offsets, the lower lanes take offsets COMPARE_OFFSETS and up in the second pass
        for (i = 0; i < COMPARE_OFFSETS; i = i + 1) begin : g_offset
            if (i < SECOND_OFFSETS) begin : g_two_pass
                wire [15:0] expected_slice = compare_pass ? expected_window[32 - COMPARE_OFFSETS - i +: 16] : expected_window[32 - i +: 16];

                assign match_next[i] = (edc_0 == expected_slice);
            end else begin : g_one_pass
                assign match_next[i] = (edc_0 == expected_window[32 - i +: 16]);
            end
        end

        // Counts never pass SEARCH_CYCLES, which fits in 16 bits, so no saturation logic is built
        for (i = 0; i < COMPARE_OFFSETS; i = i + 1) begin : g_counter
            reg [15:0] match_count;

            always @(posedge counter_clk) begin
                match_count <= (count_first ? 16'd0 : match_count) + {15'd0, match[i]};
            end

            assign above_next[i] = (match_count >= set_search_threshold);
        end
    endgenerate

    // LOCK DECISION
    reg  [31:0] above;                       // count at or above the threshold, per offset

    generate
        if (PASSES == 1) begin : g_capture_single
            always @(posedge clk) begin
                if (capture)
                    above <= above_next;
            end
        end else begin : g_capture_two
            always @(posedge clk) begin
                if (capture & !capture_pass)
                    above[COMPARE_OFFSETS-1:0] <= above_next;
                if (capture & capture_pass)
                    above[31:COMPARE_OFFSETS] <= above_next[SECOND_OFFSETS-1:0];
            end
        end
    endgenerate

    wire [31:0] above_before;                // some lower offset is above as well
    wire [4:0]  above_offset;
    wire        above_any = |above;
    wire        above_many = |(above & above_before);

    genvar n;
    generate
        assign above_before[0] = 1'b0;
        for (n = 1; n < 32; n = n + 1) begin : g_before
            assign above_before[n] = above_before[n - 1] | above[n - 1];
        end

        for (n = 0; n < 5; n = n + 1) begin : g_encode
            wire [31:0] selected;

            for (i = 0; i < 32; i = i + 1) begin : g_offset_bit
                assign selected[i] = above[i] & ((i >> n) % 2 == 1);
            end

            assign above_offset[n] = |selected;
        end
    endgenerate

    // A stopped search clears the locks and takes no later decision
    always @(posedge clk) begin
        if (rst_f | search_start | search_stopped) begin
            lock_state <= LOCK_NONE;
            lock_offset <= 5'd0;
            search_done <= 1'b0;
        end else begin
            search_done <= decide;
            if (decide) begin
                if (!above_any) begin
                    lock_state <= LOCK_NONE;
                end else if (above_many) begin
                    lock_state <= LOCK_AMBIGUOUS;
                end else begin
                    lock_state <= LOCK_LOCKED;
                    lock_offset <= above_offset;
                end
            end
        end
    end

    // BURST JUDGEMENT AT THE LOCKED OFFSET
    // Received bits are aligned to the oldest expected word, so each burst is judged in one cycle
    reg  [15:0] mismatch;                    // E1
    reg  [1:0]  burst_fail;                  // E2, burst b in bit b
    reg         judge_1;
    reg         judge_2;
    reg         judge_3;

    wire [15:0] received_aligned = received_window[{1'b0, lock_offset} +: 16];

    always @(posedge clk) begin
        mismatch <= received_aligned ^ expected_2;
        burst_fail <= {|mismatch[15:8], |mismatch[7:0]};
    end

    always @(posedge clk) begin
        if (rst_f) begin
            judge_1 <= 1'b0;
            judge_2 <= 1'b0;
            judge_3 <= 1'b0;
            count_done <= 1'b0;
        end else begin
            judge_1 <= mark_2;
            judge_2 <= judge_1;
            judge_3 <= judge_2;
            count_done <= judge_2 & !judge_1;
        end
    end

    // FAIL COUNT
    // A run of 2 x DWELL bursts can exceed 16 bits, so the count saturates
    wire [1:0]  burst_fails = {1'b0, burst_fail[0]} + {1'b0, burst_fail[1]};
    wire [16:0] fail_sum = {1'b0, judge_3 ? fail_count : 16'd0} + {15'd0, burst_fails};

    always @(posedge clk) begin
        if (rst_f)
            fail_count <= 16'd0;
        else if (judge_2)
            fail_count <= fail_sum[16] ? 16'hffff : fail_sum[15:0];
    end

endmodule

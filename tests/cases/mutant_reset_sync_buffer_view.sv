// Latency buffer behind the original clock and reset unit and behind the copy under test.
`define BUFFER_CONTROL(buffer) { \
    buffer.write_pointer, buffer.read_pointer, buffer.mark_delay, buffer.mark_ring, buffer.mark_read, buffer.expected_mark}

module mutant_reset_sync_buffer_view (
    input        ck_f,
    input        rst_n,
    input [5:0]  set_latency,
    input [63:0] crc_word,
    input        count_mark
);

    localparam SETTLED = 66;              // ck_f edges after the first edge outside rst_f

    // Functional mode only, where scan_en and test_mode are 0 by case analysis
    wire scan_en = 1'b0;
    wire test_mode = 1'b0;

    // CLOCK AND RESET UNITS
    // pclk and apb_presetn play no part in rst_f, so they are tied off
    wire rst_f_gold;
    wire rst_f_mutant;

    wte_clock_reset gold_clock (
        .ck_f          (ck_f),
        .pclk          (1'b0),
        .rst_n         (rst_n),
        .apb_presetn   (1'b1),
        .test_mode     (test_mode),
        .ck_h          (),
        .ck_q          (),
        .ck_p          (),
        .rst_f         (rst_f_gold),
        .rst_h         (),
        .rst_q         (),
        .rst_p         (),
        .core_refuse_p (),
        .port_enable_h (),
        .port_enable_q (),
        .h_edge_next   (),
        .q_edge_next   ()
    );

    wte_clock_reset_mutant mutant_clock (
        .ck_f          (ck_f),
        .pclk          (1'b0),
        .rst_n         (rst_n),
        .apb_presetn   (1'b1),
        .test_mode     (test_mode),
        .ck_h          (),
        .ck_q          (),
        .ck_p          (),
        .rst_f         (rst_f_mutant),
        .rst_h         (),
        .rst_q         (),
        .rst_p         (),
        .core_refuse_p (),
        .port_enable_h (),
        .port_enable_q (),
        .h_edge_next   (),
        .q_edge_next   ()
    );

    wire stage_gold = gold_clock.u_reset_f.stage_1;
    wire async_gold = gold_clock.rst_f_async;
    wire async_mutant = mutant_clock.rst_f_async;

    // LATENCY BUFFERS
    wire [63:0] expected_gold;
    wire [63:0] expected_mutant;
    wire        mark_gold;
    wire        mark_mutant;

    wte_crc_delay gold (
        .clk           (ck_f),
        .rst_f         (rst_f_gold),
        .scan_en       (scan_en),
        .set_latency   (set_latency),
        .crc_word      (crc_word),
        .count_mark    (count_mark),
        .expected_word (expected_gold),
        .expected_mark (mark_gold)
    );

    wte_crc_delay mutant (
        .clk           (ck_f),
        .rst_f         (rst_f_mutant),
        .scan_en       (scan_en),
        .set_latency   (set_latency),
        .crc_word      (crc_word),
        .count_mark    (count_mark),
        .expected_word (expected_mutant),
        .expected_mark (mark_mutant)
    );

    // HISTORY
    wire       ck_f_rise;
    wire       ck_p_rise;
    wire [2:0] fast_count;
    wire       spacing_held;
    wire [1:0] reset_fast;
    wire [2:0] reset_slow;
    wire       reset_held;
    wire       released;
    wire [6:0] release_edges;
    wire [2:0] release_slow;

    mutant_reset_sync_clocks u_clocks (
        .ck_f          (ck_f),
        .ck_p          (1'b0),
        .rst_n         (rst_n),
        .ck_f_rise     (ck_f_rise),
        .ck_p_rise     (ck_p_rise),
        .fast_count    (fast_count),
        .spacing_held  (spacing_held),
        .reset_fast    (reset_fast),
        .reset_slow    (reset_slow),
        .reset_held    (reset_held),
        .released      (released),
        .release_edges (release_edges),
        .release_slow  (release_slow)
    );

    wire first_step;

    initial_step u_first_step (
        .active (first_step)
    );

    reg [6:0]  gold_edges = 7'd0;         // ck_f edges with gold out of rst_f after the release, saturating
    reg [63:0] fresh = 64'd0;             // written by both copies since both left rst_f

    // Counted from the release only, because rst_f may start low and is asserted one edge late
    always @(posedge ck_f) begin
        if (released && ~rst_f_gold && (gold_edges != 7'd127))
            gold_edges <= gold_edges + 7'd1;
        if (released & ~rst_f_gold & ~rst_f_mutant)
            fresh[gold.write_pointer] <= 1'b1;
    end

    // REGISTER FILE
    // A read finds the same word in both copies when the mutant reads one address above gold and
    // gold wrote that address after both resets ended. This is sound because the checks below
    // prove that every write from then on goes one address above in the mutant with equal data.
    // Before the release the two copies are one circuit with one history, so they read the same
    // word as well. That matters because rst_f may start low and clears the buffer one edge late.
    wire [5:0] read_above = gold.read_pointer + 6'd1;
    wire [5:0] write_above = gold.write_pointer + 6'd1;
    wire       same_word = ~released | ((mutant.read_pointer == read_above) & fresh[gold.read_pointer]);

    // RESULTS
    wire [63:0] ring_gold = gold.mark_ring;
    wire [63:0] ring_mutant = mutant.mark_ring;

    wire held_pointers = (gold_edges == 7'd0) | ((mutant.write_pointer == write_above) & (mutant.read_pointer == read_above));
    wire held_marks = (gold.mark_delay == mutant.mark_delay) & (gold.mark_read == mutant.mark_read) & (mark_gold == mark_mutant);
    wire held_ring = (gold_edges == 7'd0) ? (ring_gold == ring_mutant)
                                          : (ring_mutant == {ring_gold[62:0], ring_gold[63]});
    wire held_marked_word = ~mark_gold | (expected_gold == expected_mutant);
    wire held_settled = (gold_edges < SETTLED) | (expected_gold == expected_mutant);

    // INVARIANTS
    // The synchronizers and the free edges of gold against the edges since the rise of rst_n
    wire held_stages = released ? ((stage_gold == (release_edges == 7'd0)) & (async_gold == (release_edges <= 7'd1))
                                   & (rst_f_gold == (release_edges <= 7'd2))
                                   & (async_mutant == (release_edges == 7'd0)) & (rst_f_mutant == (release_edges <= 7'd1))
                                   & ((release_edges == 7'd127) ? (gold_edges >= 7'd124)
                                      : (gold_edges == ((release_edges <= 7'd3) ? 7'd0 : release_edges - 7'd3))))
                                : (stage_gold & async_gold & async_mutant & (rst_f_gold == rst_f_mutant)
                                   & ((reset_fast < 2'd2) | rst_f_gold) & (gold_edges == 7'd0) & (release_edges == 7'd0));

    // Both copies hold their reset values after a ck_f edge in reset, and the mutant's first free
    // edge moves only its pointers
    wire reset_seen = released ? (release_edges <= 7'd3) : (reset_fast == 2'd3);
    wire [5:0] mutant_write = ((release_edges == 7'd3) ? 6'd1 : 6'd0);
    wire held_reset = ~reset_seen | ((gold.write_pointer == 6'd0) & (gold.read_pointer == 6'd63)
                                     & (mutant.write_pointer == mutant_write) & ((release_edges == 7'd3) | (mutant.read_pointer == 6'd63))
                                     & (ring_gold == 64'd0) & (ring_mutant == 64'd0) & (gold.mark_delay == 5'd0)
                                     & ~gold.mark_read & ~mark_gold & (fresh == 64'd0));
    wire held_start = released | ((`BUFFER_CONTROL(gold) == `BUFFER_CONTROL(mutant)) & (fresh == 64'd0)
                                  & (gold.read_data == mutant.read_data) & (expected_gold == expected_mutant));

    // A word is fresh once both copies wrote it after their release, and every mark is on a fresh word
    wire [6:0]  fresh_count = (gold_edges >= 7'd64) ? 7'd64 : gold_edges;
    wire [64:0] fresh_mask = (65'd1 << fresh_count) - 65'd1;
    wire held_fresh = (~released & ~reset_seen)
                    | ((fresh == fresh_mask[63:0]) & ((gold_edges == 7'd127) | (gold.write_pointer == gold_edges[5:0]))
                       & ((ring_gold & ~fresh) == 64'd0));

    // Reads that found one word in both copies
    wire held_read = (~(gold.mark_read | (gold_edges >= SETTLED - 1)) | (gold.read_data == mutant.read_data));

    // CHECKS
    // Both copies start from one arbitrary state, as they are equal until the first release.
    // rst_n is low at the start for at least 3 ck_f edges and then rises once. count_mark is a
    // sequencer register that rst_f clears, and the early-edge check shows that the sequencer
    // stays idle in the mutant's first free edge, so it is low while gold is in reset.
    always @(*) begin
        assume (~first_step | ~rst_n);
        assume (~first_step | ((`BUFFER_CONTROL(gold) == `BUFFER_CONTROL(mutant)) & (rst_f_gold == rst_f_mutant)
                               & (gold.read_data == mutant.read_data) & (expected_gold == expected_mutant)));
        assume (~(released & ~rst_n));
        assume (~rst_n | reset_held);
        assume (~(count_mark & rst_f_gold));
        assume (~same_word | (gold.u_regfile.u_macro.access_word == mutant.u_regfile.u_macro.access_word));

        assert (first_step | held_pointers);
        assert (first_step | held_marks);
        assert (first_step | held_ring);
        assert (first_step | held_marked_word);
        assert (first_step | held_settled);
        assert (first_step | held_stages);
        assert (first_step | held_reset);
        assert (first_step | held_start);
        assert (first_step | held_fresh);
        assert (first_step | held_read);
    end

endmodule

// Clock and reset history for the rst_n release proofs, for formal runs after clk2fflogic.
module mutant_reset_sync_clocks #(
    parameter RESET_PCLK_EDGES = 3
) (
    input        ck_f,
    input        ck_p,
    input        rst_n,
    output       ck_f_rise,
    output       ck_p_rise,
    output [2:0] fast_count,              // ck_f edges since the last pclk edge, saturating
    output       spacing_held,            // at least 4 ck_f edges between pclk edges
    output [1:0] reset_fast,              // ck_f edges while rst_n was low, saturating
    output [2:0] reset_slow,              // pclk edges while rst_n was low, saturating
    output       reset_held,              // 3 ck_f and RESET_PCLK_EDGES pclk edges while rst_n was low
    output       released,                // rst_n has risen
    output [6:0] release_edges,           // ck_f edges since rst_n rose, saturating
    output [2:0] release_slow             // pclk edges since rst_n rose, saturating
);

    // Every count includes an edge in the current step, because the registers under test
    // show that edge's update in the same step. An edge in the step in which rst_n rises
    // counts as one in reset, because clk2fflogic holds an asynchronous reset for that step.
    // A reset needs 3 ck_f edges, because rst_f is asserted one edge after rst_n falls and an
    // edge in the first step takes the start values.
    reg       ck_f_last = 1'b0;
    reg       ck_p_last = 1'b0;
    reg [2:0] fast_last = 3'd0;
    reg [1:0] reset_fast_last = 2'd0;
    reg [2:0] reset_slow_last = 3'd0;
    reg       high_last = 1'b0;
    reg [6:0] high_count_last = 7'd0;
    reg [2:0] high_slow_last = 3'd0;

    assign ck_f_rise = ck_f & ~ck_f_last;
    assign ck_p_rise = ck_p & ~ck_p_last;

    wire [2:0] fast_next = (ck_f_rise && (fast_last != 3'd7)) ? fast_last + 3'd1 : fast_last;
    assign reset_fast = (!high_last && ck_f_rise && (reset_fast_last != 2'd3)) ? reset_fast_last + 2'd1 : reset_fast_last;

    assign fast_count = ck_p_rise ? 3'd0 : fast_next;
    assign spacing_held = ~ck_p_rise | (fast_next >= 3'd4);
    assign reset_slow = (!high_last && ck_p_rise && (reset_slow_last != RESET_PCLK_EDGES)) ? reset_slow_last + 3'd1 : reset_slow_last;
    assign reset_held = (reset_fast == 2'd3) & (reset_slow == RESET_PCLK_EDGES);
    assign released = high_last | rst_n;
    assign release_edges = (high_last && ck_f_rise && (high_count_last != 7'd127)) ? high_count_last + 7'd1 : high_count_last;
    assign release_slow = (high_last && ck_p_rise && (high_slow_last != 3'd4)) ? high_slow_last + 3'd1 : high_slow_last;

    always @($global_clock) begin
        ck_f_last <= ck_f;
        ck_p_last <= ck_p;
        fast_last <= fast_count;
        reset_fast_last <= reset_fast;
        reset_slow_last <= reset_slow;
        high_last <= released;
        high_count_last <= release_edges;
        high_slow_last <= release_slow;
    end

endmodule

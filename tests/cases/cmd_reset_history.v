// rst_n history for the command port reset check, and the rule for its late copies, for formal runs after clk2fflogic.
module cmd_reset_history (
    input        first_step,
    input        ck_f,
    input        ck_h,
    input        rst_n,
    input        rst_n_f_sync,            // copy taken by the ck_f reset synchronizer
    input        rst_n_h_sync,            // copy taken by the ck_h reset synchronizer
    output       held,                    // the assumptions on rst_n and its copies
    output       cut,                     // rst_n has fallen a second time
    output [1:0] cut_edges                // ck_h edges since that fall, saturating
);

    // The power-up reset lasts 32 ck_f edges, then rst_n rises once and may fall once more.
    // A copy may follow rst_n one step late, which stands for a flop after the synchronizer
    // that resolves on the next edge of its clock. An edge in the step of the fall counts as
    // the first edge after it.
    reg       rst_n_last = 1'b0;
    reg       ck_f_last = 1'b0;
    reg       ck_h_last = 1'b0;
    reg       risen = 1'b0;
    reg       fallen = 1'b0;
    reg [5:0] power_up_edges = 6'd0;
    reg [1:0] edges_last = 2'd0;

    wire ck_f_rise = ck_f & ~ck_f_last;
    wire ck_h_rise = ck_h & ~ck_h_last;

    assign cut = fallen | (risen & !rst_n);
    assign cut_edges = (cut && ck_h_rise && (edges_last != 2'd3)) ? edges_last + 2'd1 : edges_last;

    assign held = (first_step ? !rst_n : 1'b1)
                & (!rst_n | risen | (power_up_edges == 6'd32))
                & (!fallen | !rst_n)
                & ((rst_n_f_sync == rst_n) | (rst_n_f_sync == rst_n_last))
                & ((rst_n_h_sync == rst_n) | (rst_n_h_sync == rst_n_last));

    always @($global_clock) begin
        rst_n_last <= rst_n;
        ck_f_last <= ck_f;
        ck_h_last <= ck_h;
        risen <= risen | rst_n;
        fallen <= cut;
        edges_last <= cut_edges;
        if (!risen && ck_f_rise && power_up_edges != 6'd32)
            power_up_edges <= power_up_edges + 6'd1;
    end

endmodule

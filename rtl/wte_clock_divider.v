// Divide-by-2 and divide-by-4 clock generator on ck_f.
module wte_clock_divider (
    input  ck_f,
    input  run,
    output ck_h_div,
    output ck_q_div,
    output h_edge_next,
    output q_edge_next
);

    reg h;                      // ck_h source
    reg q;                      // ck_q source
    reg h_state;                // copy of h for ck_f logic
    reg q_state;                // copy of q for ck_f logic

    // DIVIDER STATE
    // Stopping clears both registers, so a restart begins from (0,0) and the
    // first ck_h and ck_q rising edges fall on the same ck_f edge.
    // h and q take blocking assignments so that in RTL simulation the divided
    // clocks rise before any ck_f register updates, and ck_h and ck_q registers
    // capture ck_f data from before the edge, as in silicon. Nothing else reads
    // them, and the edge flags come from the copies below.
    /* verilator lint_off BLKSEQ */
    always @(posedge ck_f) begin
        if (!run) begin
            q = 1'b0;
            h = 1'b0;
        end else begin
            if (!h) begin
                q = ~q;
            end
            h = ~h;
        end
    end
    /* verilator lint_on BLKSEQ */

    always @(posedge ck_f) begin
        if (!run) begin
            q_state <= 1'b0;
            h_state <= 1'b0;
        end else begin
            if (!h_state) begin
                q_state <= ~q_state;
            end
            h_state <= ~h_state;
        end
    end

    // EDGE FLAGS
    assign h_edge_next = run & ~h_state;
    assign q_edge_next = run & ~h_state & ~q_state;

    // OUTPUT GATES
    // The generated clocks are defined on these cells, so they must keep their names
    BUFx4_ASAP7_75t_R u_gate_h (
        .A (h),
        .Y (ck_h_div)
    );

    BUFx4_ASAP7_75t_R u_gate_q (
        .A (q),
        .Y (ck_q_div)
    );

endmodule

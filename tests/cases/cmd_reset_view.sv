// Command port behind the clock and reset unit, with a check of the transfers after rst_n falls.
module cmd_reset_view (
    input        ck_f,
    input        rst_n,
    input        rst_n_f_sync,
    input        rst_n_h_sync,
    input        cmd_request,
    input  [1:0] cmd_request_op
);

    // Functional mode only, where test_mode is 0 by case analysis. pclk and apb_presetn reach
    // nothing on the way to cmd_valid.
    wire test_mode = 1'b0;

    // CLOCK AND RESET UNIT
    wire ck_h, ck_q, ck_p, rst_f, rst_h, rst_q, rst_p, core_refuse_p;
    wire port_enable_h, port_enable_q, h_edge_next, q_edge_next;

    wte_clock_reset_resolve u_clock_reset (
        .ck_f          (ck_f),
        .pclk          (1'b0),
        .rst_n         (rst_n),
        .rst_n_f_sync  (rst_n_f_sync),
        .rst_n_h_sync  (rst_n_h_sync),
        .apb_presetn   (1'b1),
        .test_mode     (test_mode),
        .ck_h          (ck_h),
        .ck_q          (ck_q),
        .ck_p          (ck_p),
        .rst_f         (rst_f),
        .rst_h         (rst_h),
        .rst_q         (rst_q),
        .rst_p         (rst_p),
        .core_refuse_p (core_refuse_p),
        .port_enable_h (port_enable_h),
        .port_enable_q (port_enable_q),
        .h_edge_next   (h_edge_next),
        .q_edge_next   (q_edge_next)
    );

    // COMMAND PORT
    wire       cmd_ready;
    wire [3:0] cmd_valid;
    wire [7:0] cmd_op;

    wte_cmd_port u_cmd_port (
        .ck_f           (ck_f),
        .rst_f          (rst_f),
        .h_edge_next    (h_edge_next),
        .port_enable_h  (port_enable_h),
        .cmd_request    (cmd_request),
        .cmd_request_op (cmd_request_op),
        .cmd_ready      (cmd_ready),
        .ck_h           (ck_h),
        .rst_h          (rst_h),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op)
    );

    // RESET HISTORY
    wire       first_step;
    wire       held;
    wire       cut;
    wire [1:0] cut_edges;

    initial_step u_first_step (
        .active (first_step)
    );

    cmd_reset_history u_history (
        .first_step   (first_step),
        .ck_f         (ck_f),
        .ck_h         (ck_h),
        .rst_n        (rst_n),
        .rst_n_f_sync (rst_n_f_sync),
        .rst_n_h_sync (rst_n_h_sync),
        .held         (held),
        .cut          (cut),
        .cut_edges    (cut_edges)
    );

    // The sequencer raises a request only while cmd_ready, and never after an edge that took rst_f
    reg sequencer_reset;

    always @(posedge ck_f) begin
        sequencer_reset <= rst_f;
    end

    always @(*) begin
        assume (held);
        assume (!cmd_request | cmd_ready);
        assume (!cmd_request | !sequencer_reset);
    end

    // A transfer can start on the first ck_h edge after the fall of rst_n, and none starts later
    always @(*) begin
        assert (!cut | (cut_edges < 2'd2) | (cmd_valid == 4'd0));
    end

endmodule

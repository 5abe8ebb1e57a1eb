// Divided clocks, test clock muxes and reset synchronizers for every domain.
module wte_clock_reset (
    input      ck_f,
    input      pclk,
    /* verilator lint_off SYNCASYNCNET */
    input      rst_n,                     // also taken as data by the divider control
    /* verilator lint_on SYNCASYNCNET */
    input      apb_presetn,
    input      test_mode,
    output     ck_h,
    output     ck_q,
    output     ck_p,
    output reg rst_f,
    output reg rst_h,
    output reg rst_q,
    output reg rst_p,
    output     core_refuse_p,
    output reg port_enable_h,
    output reg port_enable_q,
    output     h_edge_next,
    output     q_edge_next
);

    localparam STOP_DELAY = 14;           // ck_f cycles the dividers run on after rst_n_f falls
    localparam OPEN_DELAY = 4'd9;         // ck_f cycles from the first divided edge to the port gate

    wire ck_h_div;
    wire ck_q_div;
    wire rst_n_f;                         // rst_n on ck_f, released and asserted synchronously
    wire rst_f_async;
    wire rst_h_async;
    wire rst_q_async;
    wire rst_p_async;

    reg [STOP_DELAY-1:0] stop_history;
    reg                  run;
    reg [3:0]            open_count;
    reg                  core_reset_flag;

    // CK_F RESET
    // The synchronizer output asserts at once, and ck_f always runs, so a plain flop follows
    // it. Every ck_f register and SRAM enable then sees the assertion on the same edge.
    wte_reset_sync u_reset_f (
        .clk     (ck_f),
        .reset_n (rst_n),
        .reset   (rst_f_async)
    );

    always @(posedge ck_f) begin
        rst_f <= rst_f_async;
    end

    // DIVIDER CONTROL
    // The divider is run from a plain synchronized copy of rst_n, never from
    // rst_f, so that it starts and stops only on ck_f edges.
    wte_sync u_sync_run (
        .clk      (ck_f),
        .data_in  (rst_n),
        .data_out (rst_n_f)
    );

    always @(posedge ck_f) begin
        stop_history <= {stop_history[STOP_DELAY-2:0], rst_n_f};
    end

    always @(posedge ck_f) begin
        run <= rst_n_f | (|stop_history);
    end

    wte_clock_divider u_clock_divider (
        .ck_f        (ck_f),
        .run         (run),
        .ck_h_div    (ck_h_div),
        .ck_q_div    (ck_q_div),
        .h_edge_next (h_edge_next),
        .q_edge_next (q_edge_next)
    );

    // TEST CLOCK MUXES
    wte_clock_mux u_mux_h (
        .clk_func  (ck_h_div),
        .clk_test  (ck_f),
        .test_mode (test_mode),
        .clk       (ck_h)
    );

    wte_clock_mux u_mux_q (
        .clk_func  (ck_q_div),
        .clk_test  (ck_f),
        .test_mode (test_mode),
        .clk       (ck_q)
    );

    wte_clock_mux u_mux_p (
        .clk_func  (pclk),
        .clk_test  (ck_f),
        .test_mode (test_mode),
        .clk       (ck_p)
    );

    // PORT GATES
    // The gates reach cmd_valid and sb_valid through a false path, so they may change
    // only while the valid registers are 0. They open OPEN_DELAY cycles after the
    // dividers restart, when rst_h and rst_q have cleared the valids, and close on
    // the edge that stops the dividers, long after that clear. Neither edge is a
    // rising edge of ck_h or ck_q.
    always @(posedge ck_f) begin
        if (!run) begin
            open_count <= 4'd0;
        end else if (open_count != OPEN_DELAY) begin
            open_count <= open_count + 4'd1;
        end
    end

    always @(posedge ck_f) begin
        port_enable_h <= run & (open_count == OPEN_DELAY);
        port_enable_q <= run & (open_count == OPEN_DELAY);
    end

    // CK_H AND CK_Q RESETS
    // The synchronizer output asserts at once, so a plain flop follows it to make
    // the clear at the port registers synchronous to their own clock. The closed
    // port gate holds the domain in reset as well, because the synchronizer sees no
    // clock edge during a power-up reset and would leave the first edges unknown.
    wte_reset_sync u_reset_h (
        .clk     (ck_h),
        .reset_n (rst_n),
        .reset   (rst_h_async)
    );

    always @(posedge ck_h) begin
        rst_h <= rst_h_async | ~port_enable_h;
    end

    wte_reset_sync u_reset_q (
        .clk     (ck_q),
        .reset_n (rst_n),
        .reset   (rst_q_async)
    );

    always @(posedge ck_q) begin
        rst_q <= rst_q_async | ~port_enable_q;
    end

    // PCLK RESETS
    // pclk can run when apb_presetn falls, so its reset has the same flop after the synchronizer.
    wte_reset_sync u_reset_p (
        .clk     (ck_p),
        .reset_n (apb_presetn),
        .reset   (rst_p_async)
    );

    always @(posedge ck_p) begin
        rst_p <= rst_p_async;
    end

    // Core refusal flag, set by rst_n and released through a pclk synchronizer
    always @(posedge ck_p or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_flag <= 1'b1;
        end else begin
            core_reset_flag <= 1'b0;
        end
    end

    wte_sync u_sync_refuse (
        .clk      (ck_p),
        .data_in  (core_reset_flag),
        .data_out (core_refuse_p)
    );

endmodule

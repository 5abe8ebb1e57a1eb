// Clock and reset unit and APB register file from an arbitrary power-up state, with no command ending after the reset.
module irq_power_up_view (
    // CLOCKS AND RESETS
    input          ck_f,
    input          pclk,
    input          rst_n,
    input          apb_presetn,

    // APB
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,

    // CORE ANSWERS AND STATUS
    input          cmd_response,
    input          cmd_response_error,
    input          pat_response,
    input          pat_response_error,
    input          map_response,
    input          map_response_error,
    input          status_busy,
    input  [2:0]   status_command,
    input          status_sweep_completed,
    input          status_sweep_stopped,
    input  [7:0]   lock_state,
    input  [5:0]   lock_latency,
    input  [19:0]  lock_offset,
    input          command_done
);

    // Functional mode only, where test_mode is 0 by case analysis
    wire test_mode = 1'b0;

    // CLOCK AND RESET UNIT
    wire ck_h, ck_q, ck_p, rst_f, rst_h, rst_q, rst_p, core_refuse_p;
    wire port_enable_h, port_enable_q, h_edge_next, q_edge_next;

    wte_clock_reset u_clock_reset (
        .ck_f          (ck_f),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .apb_presetn   (apb_presetn),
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

    // REGISTER FILE
    wte_apb_regs u_regs (
        .ck_p                   (ck_p),
        .rst_p                  (rst_p),
        .core_refuse_p          (core_refuse_p),
        .test_mode              (test_mode),
        .apb_psel               (apb_psel),
        .apb_penable            (apb_penable),
        .apb_pwrite             (apb_pwrite),
        .apb_paddr              (apb_paddr),
        .apb_pwdata             (apb_pwdata),
        .apb_prdata             (),
        .apb_pready             (),
        .apb_pslverr            (),
        .irq                    (),
        .cfg_latency            (),
        .cfg_search_cycles      (),
        .cfg_search_threshold   (),
        .cfg_settle             (),
        .cfg_dwell              (),
        .cfg_sweep_range        (),
        .cfg_source             (),
        .cfg_prbs_seed          (),
        .cfg_pat_first          (),
        .cfg_pat_last           (),
        .cfg_nominal            (),
        .ck_f                   (ck_f),
        .rst_f                  (rst_f),
        .core_request           (),
        .core_request_kind      (),
        .core_request_write     (),
        .core_request_index     (),
        .core_request_data      (),
        .cmd_response           (cmd_response),
        .cmd_response_error     (cmd_response_error),
        .pat_response           (pat_response),
        .pat_response_error     (pat_response_error),
        .pat_response_data      (256'd0),
        .map_response           (map_response),
        .map_response_error     (map_response_error),
        .map_response_data      (128'd0),
        .status_busy            (status_busy),
        .status_command         (status_command),
        .status_sweep_completed (status_sweep_completed),
        .status_sweep_stopped   (status_sweep_stopped),
        .lock_state             (lock_state),
        .lock_latency           (lock_latency),
        .lock_offset            (lock_offset),
        .command_done           (command_done)
    );

    // CLOCK SPACING
    wire [2:0] fast_count;
    wire       spacing_held;

    bank_clock_ratio u_ratio (
        .ck_f         (ck_f),
        .ck_p         (ck_p),
        .fast_count   (fast_count),
        .spacing_held (spacing_held)
    );

    // RESET HISTORY
    // Edges are counted on the clocks themselves, so each count shows an edge in the step
    // that takes it, as the registers under test do.
    wire first_step;

    initial_step u_first_step (
        .active (first_step)
    );

    wire core_once;
    wire apb_once;

    reset_rise_once u_core_once (
        .first_step (first_step),
        .reset_n    (rst_n),
        .held       (core_once)
    );

    reset_rise_once u_apb_once (
        .first_step (first_step),
        .reset_n    (apb_presetn),
        .held       (apb_once)
    );

    reg [1:0] fast_edges = 2'd0;            // ck_f edges from the start, saturating
    reg [2:0] core_slow = 3'd0;             // pclk edges with rst_n low, saturating
    reg [2:0] apb_slow = 3'd0;              // pclk edges with apb_presetn low, saturating
    reg       cleared = 1'b0;               // a pclk edge has taken rst_p

    always @(posedge ck_f) begin
        if (fast_edges != 2'd3)
            fast_edges <= fast_edges + 2'd1;
    end

    always @(posedge ck_p) begin
        if (!rst_n && core_slow != 3'd7)
            core_slow <= core_slow + 3'd1;
        if (!apb_presetn && apb_slow != 3'd7)
            apb_slow <= apb_slow + 3'd1;
        if (rst_p)
            cleared <= 1'b1;
    end

    // ASSUMPTIONS
    // Both resets are low from power-up and rise once, in either order, after 3 pclk edges for
    // rst_n and 4 for apb_presetn. command_done may hold any value until the sequencer has taken
    // rst_f on the second ck_f edge, and then stays low, because no command ends.
    always @(*) begin
        assume (spacing_held);
        assume (core_once);
        assume (apb_once);
        assume (!rst_n | core_slow >= 3'd3);
        assume (!apb_presetn | apb_slow >= 3'd4);
        assume (fast_edges < 2'd2 | !command_done);
    end

    // IRQ_STATUS is set only by a command end, and no command ends after the reset
    always @(*) begin
        assert (!cleared | !u_regs.irq_status);
    end

endmodule

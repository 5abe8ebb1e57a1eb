// APB register file with a check that every status snapshot taken by pclk was still for one ck_f period.
module mutant_reset_snapshot_view #(
    parameter RESET_FREE = 0              // rst_f driven by the free input, else held at 0
) (
    // PCLK DOMAIN
    input          ck_p,
    input          rst_p,
    input          core_refuse_p,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,

    // CK_F DOMAIN
    input          ck_f,
    input          rst_f,
    input          status_busy,
    input  [2:0]   status_command,
    input          status_sweep_completed,
    input          status_sweep_stopped,
    input  [7:0]   lock_state,
    input  [5:0]   lock_latency,
    input  [19:0]  lock_offset,
    input          command_done
);

    // REGISTER FILE
    wte_apb_regs u_regs (
        .ck_p                   (ck_p),
        .rst_p                  (rst_p),
        .core_refuse_p          (core_refuse_p),
        .test_mode              (1'b0),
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
        .rst_f                  (RESET_FREE ? rst_f : 1'b0),
        .core_request           (),
        .core_request_kind      (),
        .core_request_write     (),
        .core_request_index     (),
        .core_request_data      (),
        .cmd_response           (1'b0),
        .cmd_response_error     (1'b0),
        .pat_response           (1'b0),
        .pat_response_error     (1'b0),
        .pat_response_data      (256'd0),
        .map_response           (1'b0),
        .map_response_error     (1'b0),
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

    bank_clock_ratio u_clock_ratio (
        .ck_f         (ck_f),
        .ck_p         (ck_p),
        .fast_count   (fast_count),
        .spacing_held (spacing_held)
    );

    // SNAPSHOT STABILITY
    reg [42:0] snapshot_last;             // snapshot_f before the last ck_f edge

    always @(posedge ck_f) begin
        snapshot_last <= u_regs.snapshot_f;
    end

    wire safe;

    mutant_reset_stability u_stability (
        .ck_f    (ck_f),
        .ck_p    (ck_p),
        .take    (u_regs.u_gate_status.enable),
        .changed (u_regs.snapshot_f != snapshot_last),
        .safe    (safe)
    );

    // CHECKS
    wire first_step;

    initial_step u_first_step (
        .active (first_step)
    );

    // pclk (10 ns) and ck_f (941 ps) give at least 10 ck_f edges in every pclk period, and 4 are
    // assumed. The run starts with the handshake at rest, as after both resets.
    always @(*) begin
        assume (spacing_held);

        if (first_step) begin
            assume (~u_regs.snapshot_request_f & ~u_regs.snapshot_acknowledge_p);
            assume (~u_regs.u_sync_snapshot_request.stage_1 & ~u_regs.u_sync_snapshot_request.stage_2);
            assume (~u_regs.u_sync_snapshot_acknowledge.stage_1 & ~u_regs.u_sync_snapshot_acknowledge.stage_2);
            assume (u_regs.snapshot_f == snapshot_last);
        end

        assert (first_step | safe);
    end

endmodule

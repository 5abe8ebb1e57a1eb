// APB register file and a mutant of it on shared inputs, with the assertions that compare them.
`define APB_REGS_OUTPUTS(regs) { \
    regs.apb_pready, regs.apb_pslverr, regs.irq, \
    regs.cfg_latency, regs.cfg_search_cycles, regs.cfg_search_threshold, regs.cfg_settle, regs.cfg_dwell, \
    regs.cfg_sweep_range, regs.cfg_source, regs.cfg_prbs_seed, regs.cfg_pat_first, regs.cfg_pat_last, \
    regs.cfg_nominal, \
    regs.core_request, regs.core_request_kind, regs.core_request_write, regs.core_request_index, \
    regs.core_request_data}

`define APB_REGS_PCLK_STATE(regs) { \
    regs.latency, regs.search_cycles, regs.search_threshold, regs.settle, regs.dwell, regs.sweep_range, \
    regs.source, regs.prbs_seed, regs.pat_first, regs.pat_last, regs.irq_status, regs.irq_enable, \
    regs.pat_index, regs.map_index, regs.nominal, \
    regs.state, regs.request_p, regs.request_kind, regs.request_write, regs.request_index, \
    regs.request_command, regs.response_error_p, regs.expected_count, \
    regs.pat_staging, regs.map_staging, regs.read_buffer, regs.read_tag, regs.read_valid, \
    regs.status_p, regs.snapshot_acknowledge_p, regs.status_primed, \
    regs.apb_pready, regs.apb_pslverr}

`define APB_REGS_CK_F_STATE(regs) { \
    regs.armed, regs.pending, regs.abandoned, regs.acknowledge_f, regs.pending_kind, \
    regs.response_error_f, regs.response_data_f, regs.response_count_f, \
    regs.count_delay_1, regs.count_delay_2, regs.snapshot_request_f, regs.snapshot_f, regs.done_pending}

`define APB_REGS_SYNC_STATE(regs) { \
    regs.u_sync_request.stage_1, regs.u_sync_request.stage_2, \
    regs.u_sync_acknowledge.stage_1, regs.u_sync_acknowledge.stage_2, \
    regs.u_sync_snapshot_request.stage_1, regs.u_sync_snapshot_request.stage_2, \
    regs.u_sync_snapshot_acknowledge.stage_1, regs.u_sync_snapshot_acknowledge.stage_2}

`define APB_REGS_UNCONNECTED \
    .apb_prdata (), .apb_pready (), .apb_pslverr (), .irq (), \
    .cfg_latency (), .cfg_search_cycles (), .cfg_search_threshold (), .cfg_settle (), .cfg_dwell (), \
    .cfg_sweep_range (), .cfg_source (), .cfg_prbs_seed (), .cfg_pat_first (), .cfg_pat_last (), \
    .cfg_nominal (), \
    .core_request (), .core_request_kind (), .core_request_write (), .core_request_index (), \
    .core_request_data ()

module apb_regs_view #(
    parameter COMPARE_OFFSETS = 24
) (
    // PCLK DOMAIN
    input          ck_p,
    input          rst_p,
    input          core_refuse_p,
    input          test_mode,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,

    // CK_F DOMAIN
    input          ck_f,
    input          rst_f,
    input          cmd_response,
    input          cmd_response_error,
    input          pat_response,
    input          pat_response_error,
    input  [255:0] pat_response_data,
    input          map_response,
    input          map_response_error,
    input  [127:0] map_response_data,
    input          status_busy,
    input  [2:0]   status_command,
    input          status_sweep_completed,
    input          status_sweep_stopped,
    input  [7:0]   lock_state,
    input  [5:0]   lock_latency,
    input  [19:0]  lock_offset,
    input          command_done
);

    localparam STATE_RESPOND = 3'd1;

    // GOLD AND MUTANT
    wte_apb_regs #(
        .COMPARE_OFFSETS (COMPARE_OFFSETS)
    ) gold (
        .*,
        `APB_REGS_UNCONNECTED
    );

    wte_apb_regs_mutant #(
        .COMPARE_OFFSETS (COMPARE_OFFSETS)
    ) mutant (
        .*,
        `APB_REGS_UNCONNECTED
    );

    // START AND RESET
    wire first_step;

    initial_step u_first_step (
        .active (first_step)
    );

    reg reset_seen = 1'b0;                // rst_p taken on a pclk edge

    always @(posedge ck_p) begin
        if (rst_p) begin
            reset_seen <= 1'b1;
        end
    end

    // COMPARISON
    // Both copies start from the same arbitrary state. Before the first rst_p the state
    // machine may hold FINISH with apb_pready high, so the handshake invariant and the
    // read data are checked only once rst_p has been taken.
    always @(*) begin
        if (first_step) begin
            assume (`APB_REGS_PCLK_STATE(gold) == `APB_REGS_PCLK_STATE(mutant));
            assume (`APB_REGS_CK_F_STATE(gold) == `APB_REGS_CK_F_STATE(mutant));
            assume (`APB_REGS_SYNC_STATE(gold) == `APB_REGS_SYNC_STATE(mutant));
        end

        assert (`APB_REGS_PCLK_STATE(gold) == `APB_REGS_PCLK_STATE(mutant));
        assert (`APB_REGS_CK_F_STATE(gold) == `APB_REGS_CK_F_STATE(mutant));
        assert (`APB_REGS_SYNC_STATE(gold) == `APB_REGS_SYNC_STATE(mutant));
        assert (`APB_REGS_OUTPUTS(gold) == `APB_REGS_OUTPUTS(mutant));

        if (reset_seen) begin
            assert (~gold.apb_pready | (gold.state == STATE_RESPOND));
            assert (~mutant.apb_pready | (mutant.state == STATE_RESPOND));
            assert (~gold.apb_pready | (gold.apb_prdata == mutant.apb_prdata));
        end
    end

endmodule

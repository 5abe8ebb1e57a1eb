// Register files and clock units beside copies that release rst_f one edge early, and the ck_f units in that edge.
`define CLOCK_STATE(unit) { \
    unit.u_sync_run.stage_1, unit.u_sync_run.stage_2, unit.stop_history, unit.run, unit.open_count, \
    unit.port_enable_h, unit.port_enable_q, \
    unit.u_clock_divider.h, unit.u_clock_divider.q, unit.u_clock_divider.h_state, unit.u_clock_divider.q_state, \
    unit.u_reset_h.stage_1, unit.u_reset_h.stage_2, unit.rst_h, unit.u_reset_q.stage_1, unit.u_reset_q.stage_2, unit.rst_q, \
    unit.u_reset_p.stage_1, unit.u_reset_p.stage_2, unit.core_reset_flag, \
    unit.u_sync_refuse.stage_1, unit.u_sync_refuse.stage_2}

// ck_f registers of the register file that rst_f clears
`define HANDSHAKE_RESET(regs) { \
    regs.armed, regs.pending, regs.abandoned, regs.acknowledge_f, regs.response_count_f, regs.done_pending}

// Every register of the register file but armed
`define REGS_STATE(regs) { \
    regs.latency, regs.search_cycles, regs.search_threshold, regs.settle, regs.dwell, regs.sweep_range, \
    regs.source, regs.prbs_seed, regs.pat_first, regs.pat_last, regs.irq_status, regs.irq_enable, \
    regs.pat_index, regs.map_index, regs.nominal, \
    regs.state, regs.request_p, regs.request_kind, regs.request_write, regs.request_index, \
    regs.request_command, regs.response_error_p, regs.expected_count, \
    regs.pat_staging, regs.map_staging, regs.read_buffer, regs.read_tag, regs.read_valid, \
    regs.status_p, regs.snapshot_acknowledge_p, regs.status_primed, \
    regs.apb_pready, regs.apb_pslverr, regs.apb_prdata, \
    regs.pending, regs.abandoned, regs.acknowledge_f, regs.pending_kind, \
    regs.response_error_f, regs.response_data_f, regs.response_count_f, \
    regs.count_delay_1, regs.count_delay_2, regs.snapshot_request_f, regs.snapshot_f, regs.done_pending, \
    regs.u_sync_request.stage_1, regs.u_sync_request.stage_2, \
    regs.u_sync_acknowledge.stage_1, regs.u_sync_acknowledge.stage_2, \
    regs.u_sync_snapshot_request.stage_1, regs.u_sync_snapshot_request.stage_2, \
    regs.u_sync_snapshot_acknowledge.stage_1, regs.u_sync_snapshot_acknowledge.stage_2}

module mutant_reset_sync_view #(
    parameter CHECK = "relation"          // or "stability", proven apart
) (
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

    // Functional mode only, where test_mode is 0 by case analysis
    wire test_mode = 1'b0;

    // CLOCK AND RESET UNITS
    wire ck_h_gold, ck_q_gold, ck_p_gold, rst_f_gold, rst_h_gold, rst_q_gold, rst_p_gold, refuse_gold;
    wire enable_h_gold, enable_q_gold, h_next_gold, q_next_gold;
    wire ck_h_mutant, ck_q_mutant, ck_p_mutant, rst_f_mutant, rst_h_mutant, rst_q_mutant, rst_p_mutant, refuse_mutant;
    wire enable_h_mutant, enable_q_mutant, h_next_mutant, q_next_mutant;

    wte_clock_reset gold_clock (
        .ck_f          (ck_f),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .apb_presetn   (apb_presetn),
        .test_mode     (test_mode),
        .ck_h          (ck_h_gold),
        .ck_q          (ck_q_gold),
        .ck_p          (ck_p_gold),
        .rst_f         (rst_f_gold),
        .rst_h         (rst_h_gold),
        .rst_q         (rst_q_gold),
        .rst_p         (rst_p_gold),
        .core_refuse_p (refuse_gold),
        .port_enable_h (enable_h_gold),
        .port_enable_q (enable_q_gold),
        .h_edge_next   (h_next_gold),
        .q_edge_next   (q_next_gold)
    );

    wte_clock_reset_mutant mutant_clock (
        .ck_f          (ck_f),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .apb_presetn   (apb_presetn),
        .test_mode     (test_mode),
        .ck_h          (ck_h_mutant),
        .ck_q          (ck_q_mutant),
        .ck_p          (ck_p_mutant),
        .rst_f         (rst_f_mutant),
        .rst_h         (rst_h_mutant),
        .rst_q         (rst_q_mutant),
        .rst_p         (rst_p_mutant),
        .core_refuse_p (refuse_mutant),
        .port_enable_h (enable_h_mutant),
        .port_enable_q (enable_q_mutant),
        .h_edge_next   (h_next_mutant),
        .q_edge_next   (q_next_mutant)
    );

    // REGISTER FILES
    wire        request_gold, request_mutant;
    wire [1:0]  kind_gold, kind_mutant;
    wire        write_gold, write_mutant;
    wire [12:0] index_gold, index_mutant;
    wire [255:0] data_gold, data_mutant;
    wire [31:0] prdata_gold, prdata_mutant;
    wire        pready_gold, pready_mutant;
    wire        pslverr_gold, pslverr_mutant;
    wire        irq_gold, irq_mutant;

    wte_apb_regs #(
        .COMPARE_OFFSETS (24)
    ) gold (
        .ck_p                   (ck_p_gold),
        .rst_p                  (rst_p_gold),
        .core_refuse_p          (refuse_gold),
        .test_mode              (test_mode),
        .apb_psel               (apb_psel),
        .apb_penable            (apb_penable),
        .apb_pwrite             (apb_pwrite),
        .apb_paddr              (apb_paddr),
        .apb_pwdata             (apb_pwdata),
        .apb_prdata             (prdata_gold),
        .apb_pready             (pready_gold),
        .apb_pslverr            (pslverr_gold),
        .irq                    (irq_gold),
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
        .rst_f                  (rst_f_gold),
        .core_request           (request_gold),
        .core_request_kind      (kind_gold),
        .core_request_write     (write_gold),
        .core_request_index     (index_gold),
        .core_request_data      (data_gold),
        .cmd_response           (cmd_response),
        .cmd_response_error     (cmd_response_error),
        .pat_response           (pat_response),
        .pat_response_error     (pat_response_error),
        .pat_response_data      (pat_response_data),
        .map_response           (map_response),
        .map_response_error     (map_response_error),
        .map_response_data      (map_response_data),
        .status_busy            (status_busy),
        .status_command         (status_command),
        .status_sweep_completed (status_sweep_completed),
        .status_sweep_stopped   (status_sweep_stopped),
        .lock_state             (lock_state),
        .lock_latency           (lock_latency),
        .lock_offset            (lock_offset),
        .command_done           (command_done)
    );

    wte_apb_regs #(
        .COMPARE_OFFSETS (24)
    ) mutant (
        .ck_p                   (ck_p_mutant),
        .rst_p                  (rst_p_mutant),
        .core_refuse_p          (refuse_mutant),
        .test_mode              (test_mode),
        .apb_psel               (apb_psel),
        .apb_penable            (apb_penable),
        .apb_pwrite             (apb_pwrite),
        .apb_paddr              (apb_paddr),
        .apb_pwdata             (apb_pwdata),
        .apb_prdata             (prdata_mutant),
        .apb_pready             (pready_mutant),
        .apb_pslverr            (pslverr_mutant),
        .irq                    (irq_mutant),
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
        .rst_f                  (rst_f_mutant),
        .core_request           (request_mutant),
        .core_request_kind      (kind_mutant),
        .core_request_write     (write_mutant),
        .core_request_index     (index_mutant),
        .core_request_data      (data_mutant),
        .cmd_response           (cmd_response),
        .cmd_response_error     (cmd_response_error),
        .pat_response           (pat_response),
        .pat_response_error     (pat_response_error),
        .pat_response_data      (pat_response_data),
        .map_response           (map_response),
        .map_response_error     (map_response_error),
        .map_response_data      (map_response_data),
        .status_busy            (status_busy),
        .status_command         (status_command),
        .status_sweep_completed (status_sweep_completed),
        .status_sweep_stopped   (status_sweep_stopped),
        .lock_state             (lock_state),
        .lock_latency           (lock_latency),
        .lock_offset            (lock_offset),
        .command_done           (command_done)
    );

    // CLOCK AND RESET HISTORY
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
        .ck_p          (pclk),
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

    // CORE ACTIVITY
    // The answers and the status come from ck_f units that rst_f holds at their reset values
    // and that move only after a core request, so they are 0 until the first one.
    reg requested;                        // gold has raised a core request

    always @(posedge ck_f) begin
        if (request_gold)
            requested <= 1'b1;
    end

    wire core_quiet = ~requested & ~request_gold;
    wire [8:0]  answers = {cmd_response, cmd_response_error, pat_response, pat_response_error, |pat_response_data,
                           map_response, map_response_error, |map_response_data, command_done};
    wire [41:0] status = {lock_offset, lock_latency, lock_state, status_sweep_stopped, status_sweep_completed,
                          status_command, status_busy};

    // SNAPSHOT STABILITY
    reg [42:0] snapshot_last_gold;        // snapshot_f before the last ck_f edge
    reg [42:0] snapshot_last_mutant;

    always @(posedge ck_f) begin
        snapshot_last_gold <= gold.snapshot_f;
        snapshot_last_mutant <= mutant.snapshot_f;
    end

    wire stable_gold;
    wire stable_mutant;

    mutant_reset_stability u_stability_gold (
        .ck_f    (ck_f),
        .ck_p    (pclk),
        .take    (gold.u_gate_status.enable),
        .changed (gold.snapshot_f != snapshot_last_gold),
        .safe    (stable_gold)
    );

    mutant_reset_stability u_stability_mutant (
        .ck_f    (ck_f),
        .ck_p    (pclk),
        .take    (mutant.u_gate_status.enable),
        .changed (mutant.snapshot_f != snapshot_last_mutant),
        .safe    (stable_mutant)
    );

    // SHORTHANDS
    wire stage_gold = gold_clock.u_reset_f.stage_1;
    wire async_gold = gold_clock.rst_f_async;
    wire async_mutant = mutant_clock.rst_f_async;
    wire request_p = gold.request_p;
    wire request_stage_1 = gold.u_sync_request.stage_1;
    wire request_f = gold.request_f;
    wire flag = gold_clock.core_reset_flag;
    wire refuse_stage_1 = gold_clock.u_sync_refuse.stage_1;
    wire refuse_stage_2 = gold_clock.u_sync_refuse.stage_2;

    // RESULTS
    wire [10:0] clock_gold = {ck_h_gold, ck_q_gold, ck_p_gold, rst_h_gold, rst_q_gold, rst_p_gold, refuse_gold,
                              enable_h_gold, enable_q_gold, h_next_gold, q_next_gold};
    wire [10:0] clock_mutant = {ck_h_mutant, ck_q_mutant, ck_p_mutant, rst_h_mutant, rst_q_mutant, rst_p_mutant, refuse_mutant,
                                enable_h_mutant, enable_q_mutant, h_next_mutant, q_next_mutant};

    wire held_clocks = (clock_gold == clock_mutant) & (`CLOCK_STATE(gold_clock) == `CLOCK_STATE(mutant_clock));
    wire held_window = (rst_f_gold == rst_f_mutant) | (rst_f_gold & ~rst_f_mutant & ~stage_gold & ~async_gold);
    wire held_quiet = (rst_f_gold == rst_f_mutant) | (~request_gold & ~request_mutant);
    wire held_request = (request_gold == request_mutant)
                      & (~request_gold | ((kind_gold == kind_mutant) & (write_gold == write_mutant) & (index_gold == index_mutant)
                                          & (data_gold == data_mutant)));
    wire held_apb = (pready_gold == pready_mutant) & (pslverr_gold == pslverr_mutant) & (irq_gold == irq_mutant)
                  & (prdata_gold == prdata_mutant);

    // INVARIANTS
    // The reset synchronizers against the edges since the rise of rst_n
    wire held_stages = released ? ((stage_gold == (release_edges == 7'd0)) & (async_gold == (release_edges <= 7'd1))
                                   & (rst_f_gold == (release_edges <= 7'd2))
                                   & (async_mutant == (release_edges == 7'd0)) & (rst_f_mutant == (release_edges <= 7'd1)))
                                : (stage_gold & async_gold & async_mutant & (rst_f_mutant == rst_f_gold)
                                   & ((reset_fast < 2'd2) | rst_f_gold));

    // The refusal flag and the request through reset and release
    wire held_low = rst_n | ((~(reset_slow >= 3'd1) | (flag & refuse_stage_1)) & (~(reset_slow >= 3'd2) | refuse_stage_2)
                             & (~(reset_slow >= 3'd3) | ~request_p));
    wire held_high = ~released | (reset_slow < 3'd3)
                   | ((release_slow == 3'd0) & flag & refuse_stage_1 & refuse_stage_2 & ~request_p)
                   | ((release_slow == 3'd1) & ~flag & refuse_stage_1 & refuse_stage_2 & ~request_p)
                   | ((release_slow == 3'd2) & ~flag & ~refuse_stage_1 & refuse_stage_2 & ~request_p)
                   | ((release_slow == 3'd3) & ~flag & ~refuse_stage_1 & ~refuse_stage_2 & ~request_p)
                   | (release_slow == 3'd4);
    wire held_spacing = released ? ((release_slow == 3'd0) | ((fast_count <= release_edges) & (~(release_slow >= 3'd2) | (release_edges >= 7'd4))))
                                : ((release_slow == 3'd0) & (release_edges == 7'd0));

    // Both copies agree on armed, but for one ck_f cycle after the mutant's first free edge. This
    // and the next invariant need the request withdrawn in reset, which takes the third pclk edge,
    // so they are waived after a shorter reset and the results show what then happens.
    wire held_armed = (reset_slow < 3'd3) | (gold.armed == mutant.armed)
                    | (~gold.armed & mutant.armed & (release_edges == 7'd3) & ~request_p & ~request_stage_1 & ~request_f);
    wire held_entry = ~(rst_f_gold & ~rst_f_mutant) | (reset_slow < 3'd3) | (~request_p & ~request_stage_1 & ~gold.armed & ~mutant.armed);
    wire reset_seen = released ? (release_edges <= 7'd2) : (reset_fast == 2'd3);
    wire held_reset = ~reset_seen | ((`HANDSHAKE_RESET(gold) == 7'd0) & (`HANDSHAKE_RESET(mutant) == 7'd0));

    // The start holds rst_f low, so the ck_f edge that asserts it may still set armed
    wire held_idle = (release_edges > 7'd3)
                   | (~requested & ((~released & ~reset_seen & rst_f_gold & rst_f_mutant & (gold.armed == mutant.armed))
                                    | (~gold.armed & (~mutant.armed | (release_edges == 7'd3)))));
    wire held_state = `REGS_STATE(gold) == `REGS_STATE(mutant);

    // CHECKS
    // rst_n is low from the start and rises once. The low time covers 3 ck_f edges and 3 pclk
    // edges, as 32 ck_f cycles (30.1 ns) do with the 10 ns pclk. pclk edges are at least 4 ck_f
    // edges apart.
    always @(*) begin
        assume (~first_step | ~rst_n);
        assume (~(released & ~rst_n));
        assume (~rst_n | reset_held);
        assume (spacing_held);
        assume (~core_quiet | ((answers == 9'd0) & (status == 42'd0)));
    end

    generate
        if (CHECK == "stability") begin : g_stability
            always @(*) begin
                assert (first_step | stable_gold);
                assert (first_step | stable_mutant);
            end
        end else begin : g_relation
            always @(*) begin
                assert (first_step | held_clocks);
                assert (first_step | held_window);
                assert (first_step | held_quiet);
                assert (first_step | held_request);
                assert (first_step | held_apb);
                assert (first_step | held_stages);
                assert (first_step | held_low);
                assert (first_step | held_high);
                assert (first_step | held_spacing);
                assert (first_step | held_armed);
                assert (first_step | held_entry);
                assert (first_step | held_reset);
                assert (first_step | held_idle);
                assert (first_step | held_state);
            end
        end
    endgenerate

endmodule

// ck_f units of the block around a ck_f edge that leaves rst_f's reset state, with rst_f free.
module mutant_reset_sync_core_view (
    input           ck_f,
    input           rst_n,
    input           pclk,
    input           apb_presetn,
    input  [63:0]   phy_edc,
    input           apb_psel,
    input           apb_penable,
    input           apb_pwrite,
    input  [11:0]   apb_paddr,
    input  [31:0]   apb_pwdata
);

    wte u_dut (
        .ck_f        (ck_f),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .apb_presetn (apb_presetn),
        .phy_wdata   (),
        .phy_wvalid  (),
        .phy_edc     (phy_edc),
        .sb_clk      (),
        .sb_valid    (),
        .sb_dq       (),
        .sb_eye      (),
        .sb_delay    (),
        .sb_vref     (),
        .cmd_clk     (),
        .cmd_valid   (),
        .cmd_op      (),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .irq         (),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (16'd0),
        .scan_out    ()
    );

    wire first_step;

    initial_step u_first_step (
        .active (first_step)
    );

    // REGISTERS THAT RST_F CLEARS
    // Left out: the latency buffer pointers, armed and the two port edge flags, which may leave
    // their reset values in this edge.
    wire regs_reset = ~|{u_dut.u_apb_regs.pending, u_dut.u_apb_regs.abandoned, u_dut.u_apb_regs.acknowledge_f,
                              u_dut.u_apb_regs.response_count_f, u_dut.u_apb_regs.done_pending,
                              u_dut.u_cmd_port.hold_pending, u_dut.u_sideband.hold_pending,
                              u_dut.u_pattern_buffer.stream_read, u_dut.u_pattern_buffer.pat_response,
                              u_dut.u_pattern_buffer.pat_response_error, u_dut.u_pattern_buffer.read_response,
                              u_dut.u_crc_delay.mark_read, u_dut.u_crc_delay.expected_mark};
    wire buffer_reset = ~|{u_dut.u_crc_delay.mark_delay, u_dut.u_crc_delay.mark_ring};

    wire sequencer_reset = ~|{u_dut.u_sweep_sequencer.state, u_dut.u_sweep_sequencer.command,
                                   u_dut.u_sweep_sequencer.stop_requested, u_dut.u_sweep_sequencer.done_seen,
                                   u_dut.u_sweep_sequencer.stream_run, u_dut.u_sweep_sequencer.stream_start,
                                   u_dut.u_sweep_sequencer.search_start, u_dut.u_sweep_sequencer.count_mark,
                                   u_dut.u_sweep_sequencer.update_valid, u_dut.u_sweep_sequencer.clear_start,
                                   u_dut.u_sweep_sequencer.command_done, u_dut.u_sweep_sequencer.cmd_response,
                                   u_dut.u_sweep_sequencer.cmd_response_error, u_dut.u_sweep_sequencer.lock_latency,
                                   u_dut.u_sweep_sequencer.status_sweep_completed, u_dut.u_sweep_sequencer.status_sweep_stopped,
                                   u_dut.u_sweep_sequencer.start_waiting, u_dut.u_sweep_sequencer.search_stopped};

    wire accumulator_reset = ~|{u_dut.u_error_accumulator.read_stage, u_dut.u_error_accumulator.modify_stage,
                                     u_dut.u_error_accumulator.write_stage, u_dut.u_error_accumulator.clear_active,
                                     u_dut.u_error_accumulator.map_pending, u_dut.u_error_accumulator.map_capture,
                                     u_dut.u_error_accumulator.map_response, u_dut.u_error_accumulator.map_response_error};

    wire [3:0]  lane_reset;
    wire [3:0]  compare_reset;
    wire [7:0]  bank_reset;
    wire [3:0]  word_reset;
    wire [3:0]  lane_load;
    wire [3:0]  compare_load;
    wire [3:0]  word_load;
    wire [7:0]  bank_access;

    genvar c;
    genvar k;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            wire lane_idle = ~|{u_dut.g_channel[c].u_write_lane.bits_valid, u_dut.g_channel[c].u_write_lane.select_valid,
                               u_dut.g_channel[c].u_write_lane.write_valid, u_dut.g_channel[c].u_write_lane.phy_wvalid};

            wire compare_idle = ~|{u_dut.g_channel[c].u_window_compare.mark_0, u_dut.g_channel[c].u_window_compare.mark_1,
                                   u_dut.g_channel[c].u_window_compare.mark_2, u_dut.g_channel[c].u_window_compare.search_wait,
                                   u_dut.g_channel[c].u_window_compare.search_delay, u_dut.g_channel[c].u_window_compare.compare_active,
                                   u_dut.g_channel[c].u_window_compare.compare_first, u_dut.g_channel[c].u_window_compare.compare_pass,
                                   u_dut.g_channel[c].u_window_compare.compare_remaining, u_dut.g_channel[c].u_window_compare.count_active,
                                   u_dut.g_channel[c].u_window_compare.count_first, u_dut.g_channel[c].u_window_compare.count_last,
                                   u_dut.g_channel[c].u_window_compare.count_pass, u_dut.g_channel[c].u_window_compare.capture,
                                   u_dut.g_channel[c].u_window_compare.capture_pass, u_dut.g_channel[c].u_window_compare.decide,
                                   u_dut.g_channel[c].u_window_compare.lock_state, u_dut.g_channel[c].u_window_compare.lock_offset,
                                   u_dut.g_channel[c].u_window_compare.search_done, u_dut.g_channel[c].u_window_compare.judge_1,
                                   u_dut.g_channel[c].u_window_compare.judge_2, u_dut.g_channel[c].u_window_compare.judge_3,
                                   u_dut.g_channel[c].u_window_compare.count_done, u_dut.g_channel[c].u_window_compare.fail_count};

            assign lane_reset[c] = lane_idle;
            assign compare_reset[c] = compare_idle;
            assign word_reset[c] = ~u_dut.u_error_accumulator.g_word[c].answer;

            // Load enables of the registers that rst_f does not clear
            assign lane_load[c] = u_dut.g_channel[c].u_write_lane.u_clock_gate.enable;
            assign compare_load[c] = u_dut.g_channel[c].u_window_compare.u_clock_gate.enable
                                   | u_dut.g_channel[c].u_window_compare.capture;
            assign word_load[c] = u_dut.u_error_accumulator.g_word[c].u_clock_gate_word.enable;
        end

        for (k = 0; k < 8; k = k + 1) begin : g_bank
            assign bank_reset[k] = ~u_dut.u_error_accumulator.g_bank[k].select_merged
                                 & ~u_dut.u_error_accumulator.g_bank[k].select_zero
                                 & ~u_dut.u_error_accumulator.g_bank[k].select_read;
            assign bank_access[k] = u_dut.u_error_accumulator.g_bank[k].enable;
        end
    endgenerate

    wire idle = regs_reset & buffer_reset & sequencer_reset & accumulator_reset
              & (&lane_reset) & (&compare_reset) & (&bank_reset) & (&word_reset);

    // LOAD ENABLES
    wire sequencer_load = u_dut.u_sweep_sequencer.u_clock_gate_settings.enable | u_dut.u_sweep_sequencer.u_clock_gate_nominal.enable
                        | u_dut.u_sweep_sequencer.entering | u_dut.u_sweep_sequencer.counting
                        | u_dut.u_sweep_sequencer.load_step | u_dut.u_sweep_sequencer.point_step;
    wire accumulator_load = u_dut.u_error_accumulator.u_clock_gate_update.enable | u_dut.u_error_accumulator.clear_start
                          | u_dut.u_error_accumulator.clear_active | u_dut.u_error_accumulator.map_take;
    wire pattern_load = u_dut.u_pattern_buffer.stream_start | u_dut.u_pattern_buffer.stream_run | u_dut.u_pattern_buffer.pat_access
                      | (|u_dut.u_pattern_buffer.g_bank[0].u_sram.enable) | (|u_dut.u_pattern_buffer.g_bank[1].u_sram.enable)
                      | (|u_dut.u_pattern_buffer.g_bank[2].u_sram.enable) | (|u_dut.u_pattern_buffer.g_bank[3].u_sram.enable);
    wire port_load = u_dut.cmd_request | u_dut.sb_request | u_dut.core_request | u_dut.u_apb_regs.answer;
    wire loads = sequencer_load | accumulator_load | pattern_load | port_load
               | (|lane_load) | (|compare_load) | (|word_load) | (|bank_access);

    // CHECKS
    // The run starts from any state in which every register that rst_f clears holds its reset
    // value, as after one ck_f edge in rst_f, and takes one more ck_f edge with rst_f either way.
    // sat steps every register in each step, whatever its clock or gate, so the checks read only
    // the registers that rst_f clears and the load enables of the others.
    always @(*) begin
        if (first_step) begin
            assume (idle);
            assume (~u_dut.u_apb_regs.armed);
            assume (u_dut.u_crc_delay.write_pointer == 6'd0);
            assume (u_dut.u_crc_delay.read_pointer == 6'd63);
            assume (~u_dut.u_cmd_port.h_edge_last & ~u_dut.u_sideband.q_edge_last);

            assert (~loads);
        end else begin
            assert (idle);
        end
    end

endmodule

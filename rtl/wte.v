// GDDR7 write-training engine, top level.
module wte #(
    parameter COMPARE_OFFSETS = 24
) (
    // CLOCKS AND RESETS
    input           ck_f,
    input           rst_n,
    input           pclk,
    input           apb_presetn,

    // PHY DATA AND EDC
    output [1023:0] phy_wdata,
    output [3:0]    phy_wvalid,
    input  [63:0]   phy_edc,

    // SIDEBAND
    output          sb_clk,
    output [3:0]    sb_valid,
    output [11:0]   sb_dq,
    output [3:0]    sb_eye,
    output [19:0]   sb_delay,
    output [15:0]   sb_vref,

    // COMMAND PORT
    output          cmd_clk,
    output [3:0]    cmd_valid,
    output [7:0]    cmd_op,

    // APB
    input           apb_psel,
    input           apb_penable,
    input           apb_pwrite,
    input  [11:0]   apb_paddr,
    input  [31:0]   apb_pwdata,
    output [31:0]   apb_prdata,
    output          apb_pready,
    output          apb_pslverr,
    output          irq,

    // TEST
    input           test_mode,
    input           scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]   scan_in,                // scan flops and chains are inserted in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]   scan_out
);

    // CLOCKS AND RESETS
    wire ck_h;
    wire ck_q;
    wire ck_p;
    wire rst_f;
    wire rst_h;
    wire rst_q;
    wire rst_p;
    wire core_refuse_p;
    wire port_enable_h;
    wire port_enable_q;
    wire h_edge_next;
    wire q_edge_next;

    // SETTINGS
    wire [5:0]   cfg_latency;
    wire [15:0]  cfg_search_cycles;
    wire [15:0]  cfg_search_threshold;
    wire [7:0]   cfg_settle;
    wire [15:0]  cfg_dwell;
    wire [25:0]  cfg_sweep_range;
    wire [31:0]  cfg_source;
    wire [8:0]   cfg_prbs_seed;
    wire [5:0]   cfg_pat_first;
    wire [5:0]   cfg_pat_last;
    wire [415:0] cfg_nominal;

    wire [5:0]   set_latency;
    wire [15:0]  set_search_cycles;
    wire [15:0]  set_search_threshold;
    wire [31:0]  set_source;
    wire [8:0]   set_prbs_seed;
    wire [5:0]   set_pat_first;
    wire [5:0]   set_pat_last;

    // STREAM
    wire         stream_run;
    wire         stream_start;
    wire         count_mark;
    wire         search_start;
    wire         search_stopped;
    wire [1023:0] pattern_word;
    wire [63:0]  crc_word;
    wire [63:0]  expected_word;
    wire         expected_mark;

    // COMPARE RESULTS
    wire [3:0]   search_done;
    wire [7:0]   lock_state;
    wire [19:0]  lock_offset;
    wire [3:0]   count_done;
    wire [63:0]  fail_count;

    // SIDEBAND AND COMMAND REQUESTS
    wire         sb_request;
    wire [11:0]  sb_request_dq;
    wire [3:0]   sb_request_eye;
    wire [19:0]  sb_request_delay;
    wire [15:0]  sb_request_vref;
    wire         sb_ready;
    wire         sb_accepted;
    wire         cmd_request;
    wire [1:0]   cmd_request_op;
    wire         cmd_ready;

    // ACCUMULATOR
    wire         update_valid;
    wire         update_eye;
    wire [2:0]   update_dq;
    wire [4:0]   update_delay;
    wire [3:0]   update_vref;
    wire [63:0]  update_fails;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         update_busy;               // updates are spaced by the point time, at least 16 cycles
    /* verilator lint_on UNUSEDSIGNAL */
    wire         clear_start;
    wire         clear_busy;
    wire         sweep_active;

    // CORE REQUESTS
    wire         core_request;
    wire [1:0]   core_request_kind;
    wire         core_request_write;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0]  core_request_index;        // bits 12:11 are always 0
    /* verilator lint_on UNUSEDSIGNAL */
    wire [255:0] core_request_data;
    wire         cmd_response;
    wire         cmd_response_error;
    wire         pat_response;
    wire         pat_response_error;
    wire [255:0] pat_response_data;
    wire         map_response;
    wire         map_response_error;
    wire [127:0] map_response_data;

    // STATUS
    wire         status_busy;
    wire [2:0]   status_command;
    wire         status_sweep_completed;
    wire         status_sweep_stopped;
    wire [5:0]   lock_latency;
    wire         command_done;

    // CLOCK AND RESET UNIT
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

    assign cmd_clk = ck_h;
    assign sb_clk = ck_q;

    // CHANNELS
    genvar c;
    genvar b;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            wire [255:0] crc_message;

            wte_write_lane #(
                .CHANNEL (c)
            ) u_write_lane (
                .clk           (ck_f),
                .rst_f         (rst_f),
                .test_mode     (test_mode),
                .stream_run    (stream_run),
                .stream_start  (stream_start),
                .set_source    (set_source[8*c+7:8*c]),
                .set_prbs_seed (set_prbs_seed),
                .pattern_word  (pattern_word[256*c+255:256*c]),
                .crc_message   (crc_message),
                .phy_wdata     (phy_wdata[256*c+255:256*c]),
                .phy_wvalid    (phy_wvalid[c])
            );

            for (b = 0; b < 2; b = b + 1) begin : g_burst
                wte_crc8 u_crc8 (
                    .clk     (ck_f),
                    .message (crc_message[128*b+127:128*b]),
                    .crc     (crc_word[16*c+8*b+7:16*c+8*b])
                );
            end

            wte_window_compare #(
                .COMPARE_OFFSETS (COMPARE_OFFSETS)
            ) u_window_compare (
                .clk                  (ck_f),
                .rst_f                (rst_f),
                .test_mode            (test_mode),
                .stream_run           (stream_run),
                .search_start         (search_start),
                .search_stopped       (search_stopped),
                .set_latency          (set_latency),
                .set_search_cycles    (set_search_cycles),
                .set_search_threshold (set_search_threshold),
                .phy_edc              (phy_edc[16*c+15:16*c]),
                .expected_word        (expected_word[16*c+15:16*c]),
                .expected_mark        (expected_mark),
                .search_done          (search_done[c]),
                .lock_state           (lock_state[2*c+1:2*c]),
                .lock_offset          (lock_offset[5*c+4:5*c]),
                .fail_count           (fail_count[16*c+15:16*c]),
                .count_done           (count_done[c])
            );
        end
    endgenerate

    // PATTERN BUFFER
    wte_pattern_buffer u_pattern_buffer (
        .clk                (ck_f),
        .rst_f              (rst_f),
        .scan_en            (scan_en),
        .stream_run         (stream_run),
        .stream_start       (stream_start),
        .set_pat_first      (set_pat_first),
        .set_pat_last       (set_pat_last),
        .core_request       (core_request),
        .core_request_kind  (core_request_kind),
        .core_request_write (core_request_write),
        .core_request_index (core_request_index[7:0]),
        .core_request_data  (core_request_data),
        .pat_response       (pat_response),
        .pat_response_error (pat_response_error),
        .pat_response_data  (pat_response_data),
        .pattern_word       (pattern_word)
    );

    // LATENCY BUFFER
    wte_crc_delay u_crc_delay (
        .clk           (ck_f),
        .rst_f         (rst_f),
        .scan_en       (scan_en),
        .set_latency   (set_latency),
        .crc_word      (crc_word),
        .count_mark    (count_mark),
        .expected_word (expected_word),
        .expected_mark (expected_mark)
    );

    // ERROR ACCUMULATOR
    wte_error_accumulator u_error_accumulator (
        .clk                (ck_f),
        .rst_f              (rst_f),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .update_valid       (update_valid),
        .update_eye         (update_eye),
        .update_dq          (update_dq),
        .update_delay       (update_delay),
        .update_vref        (update_vref),
        .update_fails       (update_fails),
        .update_busy        (update_busy),
        .clear_start        (clear_start),
        .clear_busy         (clear_busy),
        .sweep_active       (sweep_active),
        .core_request       (core_request),
        .core_request_kind  (core_request_kind),
        .core_request_write (core_request_write),
        .core_request_index (core_request_index[10:0]),
        .core_request_data  (core_request_data[127:0]),
        .map_response       (map_response),
        .map_response_error (map_response_error),
        .map_response_data  (map_response_data)
    );

    // SWEEP SEQUENCER
    wte_sweep_sequencer u_sweep_sequencer (
        .clk                    (ck_f),
        .rst_f                  (rst_f),
        .test_mode              (test_mode),
        .core_request           (core_request),
        .core_request_kind      (core_request_kind),
        .core_request_write     (core_request_write),
        .core_request_data      (core_request_data[2:0]),
        .cmd_response           (cmd_response),
        .cmd_response_error     (cmd_response_error),
        .cfg_latency            (cfg_latency),
        .cfg_search_cycles      (cfg_search_cycles),
        .cfg_search_threshold   (cfg_search_threshold),
        .cfg_settle             (cfg_settle),
        .cfg_dwell              (cfg_dwell),
        .cfg_sweep_range        (cfg_sweep_range),
        .cfg_source             (cfg_source),
        .cfg_prbs_seed          (cfg_prbs_seed),
        .cfg_pat_first          (cfg_pat_first),
        .cfg_pat_last           (cfg_pat_last),
        .cfg_nominal            (cfg_nominal),
        .set_latency            (set_latency),
        .set_search_cycles      (set_search_cycles),
        .set_search_threshold   (set_search_threshold),
        .set_source             (set_source),
        .set_prbs_seed          (set_prbs_seed),
        .set_pat_first          (set_pat_first),
        .set_pat_last           (set_pat_last),
        .stream_run             (stream_run),
        .stream_start           (stream_start),
        .count_mark             (count_mark),
        .search_start           (search_start),
        .search_stopped         (search_stopped),
        .search_done            (search_done),
        .lock_state             (lock_state),
        .count_done             (count_done),
        .fail_count             (fail_count),
        .sb_request             (sb_request),
        .sb_request_dq          (sb_request_dq),
        .sb_request_eye         (sb_request_eye),
        .sb_request_delay       (sb_request_delay),
        .sb_request_vref        (sb_request_vref),
        .sb_ready               (sb_ready),
        .sb_accepted            (sb_accepted),
        .cmd_request            (cmd_request),
        .cmd_request_op         (cmd_request_op),
        .cmd_ready              (cmd_ready),
        .update_valid           (update_valid),
        .update_eye             (update_eye),
        .update_dq              (update_dq),
        .update_delay           (update_delay),
        .update_vref            (update_vref),
        .update_fails           (update_fails),
        .clear_start            (clear_start),
        .clear_busy             (clear_busy),
        .sweep_active           (sweep_active),
        .status_busy            (status_busy),
        .status_command         (status_command),
        .status_sweep_completed (status_sweep_completed),
        .status_sweep_stopped   (status_sweep_stopped),
        .lock_latency           (lock_latency),
        .command_done           (command_done)
    );

    // COMMAND PORT (CK_H)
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

    // SIDEBAND (CK_Q)
    wte_sideband u_sideband (
        .ck_f             (ck_f),
        .rst_f            (rst_f),
        .q_edge_next      (q_edge_next),
        .port_enable_q    (port_enable_q),
        .sb_request       (sb_request),
        .sb_request_dq    (sb_request_dq),
        .sb_request_eye   (sb_request_eye),
        .sb_request_delay (sb_request_delay),
        .sb_request_vref  (sb_request_vref),
        .sb_ready         (sb_ready),
        .sb_accepted      (sb_accepted),
        .ck_q             (ck_q),
        .rst_q            (rst_q),
        .sb_valid         (sb_valid),
        .sb_dq            (sb_dq),
        .sb_eye           (sb_eye),
        .sb_delay         (sb_delay),
        .sb_vref          (sb_vref)
    );

    // APB REGISTERS (PCLK)
    wte_apb_regs #(
        .COMPARE_OFFSETS (COMPARE_OFFSETS)
    ) u_apb_regs (
        .ck_p                   (ck_p),
        .rst_p                  (rst_p),
        .core_refuse_p          (core_refuse_p),
        .test_mode              (test_mode),
        .apb_psel               (apb_psel),
        .apb_penable            (apb_penable),
        .apb_pwrite             (apb_pwrite),
        .apb_paddr              (apb_paddr),
        .apb_pwdata             (apb_pwdata),
        .apb_prdata             (apb_prdata),
        .apb_pready             (apb_pready),
        .apb_pslverr            (apb_pslverr),
        .irq                    (irq),
        .cfg_latency            (cfg_latency),
        .cfg_search_cycles      (cfg_search_cycles),
        .cfg_search_threshold   (cfg_search_threshold),
        .cfg_settle             (cfg_settle),
        .cfg_dwell              (cfg_dwell),
        .cfg_sweep_range        (cfg_sweep_range),
        .cfg_source             (cfg_source),
        .cfg_prbs_seed          (cfg_prbs_seed),
        .cfg_pat_first          (cfg_pat_first),
        .cfg_pat_last           (cfg_pat_last),
        .cfg_nominal            (cfg_nominal),
        .ck_f                   (ck_f),
        .rst_f                  (rst_f),
        .core_request           (core_request),
        .core_request_kind      (core_request_kind),
        .core_request_write     (core_request_write),
        .core_request_index     (core_request_index),
        .core_request_data      (core_request_data),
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

    // SCAN
    assign scan_out = 16'd0;

endmodule

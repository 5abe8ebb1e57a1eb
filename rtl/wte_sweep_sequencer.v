// Command engine for nominal load, latency search, eye sweep and map clear.
module wte_sweep_sequencer (
    input          clk,
    input          rst_f,
    input          test_mode,

    // CORE REQUESTS
    input          core_request,
    input  [1:0]   core_request_kind,
    input          core_request_write,
    input  [2:0]   core_request_data,       // command code, bits [2:0] of the request data
    output reg     cmd_response,
    output reg     cmd_response_error,      // low whenever cmd_response is low

    // SETTINGS BUS FROM THE REGISTERS
    input  [5:0]   cfg_latency,
    input  [15:0]  cfg_search_cycles,
    input  [15:0]  cfg_search_threshold,
    input  [7:0]   cfg_settle,
    input  [15:0]  cfg_dwell,
    input  [25:0]  cfg_sweep_range,
    input  [31:0]  cfg_source,
    input  [8:0]   cfg_prbs_seed,
    input  [5:0]   cfg_pat_first,
    input  [5:0]   cfg_pat_last,
    input  [415:0] cfg_nominal,

    // SETTINGS COPY
    output reg [5:0]  set_latency,
    output reg [15:0] set_search_cycles,
    output reg [15:0] set_search_threshold,
    output reg [31:0] set_source,
    output reg [8:0]  set_prbs_seed,
    output reg [5:0]  set_pat_first,
    output reg [5:0]  set_pat_last,

    // STREAM
    output reg     stream_run,
    output reg     stream_start,
    output reg     count_mark,
    output reg     search_start,
    output reg     search_stopped,

    // WINDOW COMPARE
    input  [3:0]   search_done,
    input  [7:0]   lock_state,
    input  [3:0]   count_done,
    input  [63:0]  fail_count,

    // SIDEBAND
    output         sb_request,
    output [11:0]  sb_request_dq,
    output [3:0]   sb_request_eye,
    output [19:0]  sb_request_delay,
    output [15:0]  sb_request_vref,
    input          sb_ready,
    input          sb_accepted,

    // COMMAND PORT
    output         cmd_request,
    output [1:0]   cmd_request_op,
    input          cmd_ready,

    // ERROR ACCUMULATOR
    output reg     update_valid,
    output         update_eye,
    output [2:0]   update_dq,
    output [4:0]   update_delay,
    output [3:0]   update_vref,
    output [63:0]  update_fails,            // fail_count passed through, sampled with update_valid
    output reg     clear_start,
    input          clear_busy,
    output         sweep_active,

    // STATUS
    output         status_busy,
    output [2:0]   status_command,          // 0 while idle
    output reg     status_sweep_completed,
    output reg     status_sweep_stopped,
    output reg [5:0] lock_latency,
    output reg     command_done
);

    // COMMAND CODES
    localparam [2:0] LOAD_NOMINAL = 3'd1;
    localparam [2:0] SEARCH       = 3'd2;
    localparam [2:0] SWEEP        = 3'd3;
    localparam [2:0] STOP         = 3'd4;
    localparam [2:0] CLEAR_MAP    = 3'd5;

    // STATES
    localparam [4:0] IDLE         = 5'd0;
    localparam [4:0] LOAD_SEND    = 5'd1;
    localparam [4:0] LOAD_ACCEPT  = 5'd2;
    localparam [4:0] LOAD_SETTLE  = 5'd3;
    localparam [4:0] SEARCH_WAIT  = 5'd4;
    localparam [4:0] RESTORE_SEND = 5'd5;
    localparam [4:0] POINT_SEND   = 5'd6;
    localparam [4:0] POINT_ACCEPT = 5'd7;
    localparam [4:0] POINT_SETTLE = 5'd8;
    localparam [4:0] POINT_DWELL  = 5'd9;
    localparam [4:0] POINT_COUNT  = 5'd10;
    localparam [4:0] POINT_UPDATE = 5'd11;
    localparam [4:0] FINAL_SEND   = 5'd12;
    localparam [4:0] FINAL_ACCEPT = 5'd13;
    localparam [4:0] STREAM_STOP  = 5'd14;
    localparam [4:0] STOP_SEND    = 5'd15;
    localparam [4:0] STOP_WAIT    = 5'd16;
    localparam [4:0] CLEAR_BEGIN  = 5'd17;
    localparam [4:0] CLEAR_WAIT   = 5'd18;

    // The stop request leaves STOP_DELAY + 1 cycles after the last stream cycle. Any value
    // from 3 to 5 puts cmd_valid in the ck_h cycle after the fall of phy_wvalid, or the one
    // after, for either ck_h phase.
    localparam [15:0] STOP_DELAY  = 16'd4;

    reg  [4:0]   state;
    reg  [4:0]   state_next;
    reg  [2:0]   command;                   // running command, 0 while idle
    reg          stop_requested;
    reg  [15:0]  wait_count;
    reg  [3:0]   done_seen;

    reg  [2:0]   point_dq;                  // also the DQ counter of the nominal load
    reg          point_eye;                 // also the eye counter of the nominal load
    reg  [4:0]   point_delay;
    reg  [3:0]   point_vref;

    reg  [7:0]   copy_settle;
    reg  [15:0]  copy_dwell;
    reg  [25:0]  copy_range;
    reg  [415:0] copy_nominal;

    // COMMAND ACCEPTANCE
    wire        command_request = core_request & (core_request_kind == 2'd0);
    wire [2:0]  code = core_request_data;
    wire        idle = (state == IDLE);
    wire        code_known = (code != 3'd0) & (code <= CLEAR_MAP);
    wire        all_locked = (lock_state == 8'h55);
    wire        latency_match = (lock_latency == cfg_latency);
    wire [16:0] point_spacing = {9'd0, cfg_settle} + {1'b0, cfg_dwell};
    wire        spacing_short = (point_spacing < 17'd16);
    wire        sweep_refused = ~all_locked | ~latency_match | spacing_short;

    wire refused = ~core_request_write
                 | ~code_known
                 | (~idle & (code != STOP))
                 | (idle & (code == STOP))
                 | ((code == SWEEP) & sweep_refused);

    wire accept = command_request & ~refused;
    wire start = accept & idle;
    wire stop_accept = accept & ~idle;
    wire start_stream = start & ((code == SEARCH) | (code == SWEEP));

    // SETTINGS COPY
    // Take the cfg_* bus on the accepting edge only. The registers hold it stable only
    // while the request is pending.
    wire settings_clock;
    wire nominal_clock;

    wte_clock_gate u_clock_gate_settings (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (settings_clock)
    );

    wte_clock_gate u_clock_gate_nominal (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (nominal_clock)
    );

    always @(posedge settings_clock) begin
        set_latency <= cfg_latency;
        set_search_cycles <= cfg_search_cycles;
        set_search_threshold <= cfg_search_threshold;
        set_source <= cfg_source;
        set_prbs_seed <= cfg_prbs_seed;
        set_pat_first <= cfg_pat_first;
        set_pat_last <= cfg_pat_last;
        copy_settle <= cfg_settle;
        copy_dwell <= cfg_dwell;
        copy_range <= cfg_sweep_range;
    end

    always @(posedge nominal_clock) begin
        copy_nominal <= cfg_nominal;
    end

    // SWEEP RANGE
    // A last value below the first makes the range the first value alone.
    wire [2:0] first_dq = copy_range[2:0];
    wire [2:0] last_dq = copy_range[5:3];
    wire       first_eye = copy_range[6];
    wire       last_eye = copy_range[7];
    wire [4:0] first_delay = copy_range[12:8];
    wire [4:0] last_delay = copy_range[17:13];
    wire [3:0] first_vref = copy_range[21:18];
    wire [3:0] last_vref = copy_range[25:22];

    wire dq_last = (point_dq >= last_dq);
    wire eye_last = point_eye | ~last_eye;
    wire delay_last = (point_delay >= last_delay);
    wire vref_last = (point_vref >= last_vref);
    wire pair_last = delay_last & vref_last;
    wire sweep_last = pair_last & eye_last & dq_last;

    // NEXT POINT
    wire [4:0] next_delay = delay_last ? first_delay : point_delay + 5'd1;
    wire [3:0] next_vref = ~delay_last ? point_vref : (vref_last ? first_vref : point_vref + 4'd1);
    wire       next_eye = ~pair_last ? point_eye : (eye_last ? first_eye : 1'b1);
    wire [2:0] next_dq = (pair_last & eye_last) ? point_dq + 3'd1 : point_dq;

    wire load_last = (point_dq == 3'd7) & point_eye;

    // STATE MACHINE
    wire sending = (state == LOAD_SEND) | (state == RESTORE_SEND) | (state == POINT_SEND) | (state == FINAL_SEND);
    wire wait_last = (wait_count == 16'd1);
    wire settle_zero = (copy_settle == 8'd0);
    wire all_done = &(done_seen | count_done);
    wire counting = (state == LOAD_SETTLE) | (state == POINT_SETTLE) | (state == POINT_DWELL) | (state == STREAM_STOP);
    wire search_decided = |search_done;

    reg [4:0] load_target;

    always @(*) begin
        if (command == LOAD_NOMINAL) begin
            load_target = IDLE;
        end else if (stop_requested) begin
            load_target = STREAM_STOP;
        end else if (command == SEARCH) begin
            load_target = SEARCH_WAIT;
        end else begin
            load_target = POINT_SEND;
        end
    end

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = (code == CLEAR_MAP) ? CLEAR_BEGIN : LOAD_SEND;
                end
            end
            LOAD_SEND: begin
                if (sb_ready & load_last) begin
                    state_next = LOAD_ACCEPT;
                end
            end
            LOAD_ACCEPT: begin
                if (sb_accepted) begin
                    state_next = settle_zero ? load_target : LOAD_SETTLE;
                end
            end
            LOAD_SETTLE: begin
                if (wait_last) begin
                    state_next = load_target;
                end
            end
            SEARCH_WAIT: begin
                if (search_decided | stop_requested) begin
                    state_next = STREAM_STOP;
                end
            end
            RESTORE_SEND: begin
                if (sb_ready) begin
                    state_next = POINT_SEND;
                end
            end
            POINT_SEND: begin
                if (sb_ready) begin
                    state_next = POINT_ACCEPT;
                end
            end
            POINT_ACCEPT: begin
                if (sb_accepted) begin
                    state_next = settle_zero ? POINT_DWELL : POINT_SETTLE;
                end
            end
            POINT_SETTLE: begin
                if (wait_last) begin
                    state_next = POINT_DWELL;
                end
            end
            POINT_DWELL: begin
                if (wait_last) begin
                    state_next = POINT_COUNT;
                end
            end
            POINT_COUNT: begin
                if (all_done) begin
                    state_next = POINT_UPDATE;
                end
            end
            POINT_UPDATE: begin
                if (sweep_last | stop_requested) begin
                    state_next = FINAL_SEND;
                end else if (pair_last) begin
                    state_next = RESTORE_SEND;
                end else begin
                    state_next = POINT_SEND;
                end
            end
            FINAL_SEND: begin
                if (sb_ready) begin
                    state_next = FINAL_ACCEPT;
                end
            end
            FINAL_ACCEPT: begin
                if (sb_accepted) begin
                    state_next = STREAM_STOP;
                end
            end
            STREAM_STOP: begin
                if (wait_last) begin
                    state_next = STOP_SEND;
                end
            end
            STOP_SEND: begin
                if (cmd_ready) begin
                    state_next = STOP_WAIT;
                end
            end
            // A STOP taken in the last cycle of a search holds it until the next cmd_ready, so
            // that its locks clear no later than the edge that ends it.
            STOP_WAIT: begin
                if (cmd_ready & ~(stop_accept & (command == SEARCH))) begin
                    state_next = IDLE;
                end
            end
            CLEAR_BEGIN: begin
                state_next = CLEAR_WAIT;
            end
            CLEAR_WAIT: begin
                if (~clear_busy) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    wire entering = (state_next != state);

    always @(posedge clk) begin
        if (rst_f) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    always @(posedge clk) begin
        if (rst_f) begin
            command <= 3'd0;
        end else if (start) begin
            command <= code;
        end else if (state_next == IDLE) begin
            command <= 3'd0;
        end
    end

    always @(posedge clk) begin
        if (rst_f) begin
            stop_requested <= 1'b0;
        end else if (start) begin
            stop_requested <= 1'b0;
        end else if (stop_accept) begin
            stop_requested <= 1'b1;
        end
    end

    // SETTLE, DWELL AND STOP DELAY COUNTER
    // Settle runs from the cycle after sb_accepted. The first marked burst then reaches
    // phy_wdata exactly SETTLE cycles after the sb_clk edge at which the PHY takes the codes.
    always @(posedge clk) begin
        if (entering & ((state_next == LOAD_SETTLE) | (state_next == POINT_SETTLE))) begin
            wait_count <= {8'd0, copy_settle};
        end else if (entering & (state_next == POINT_DWELL)) begin
            wait_count <= copy_dwell;
        end else if (entering & (state_next == STREAM_STOP)) begin
            wait_count <= STOP_DELAY;
        end else if (counting) begin
            wait_count <= wait_count - 16'd1;
        end
    end

    // POINT COUNTERS
    wire load_step = (state == LOAD_SEND) & sb_ready;
    wire point_step = ((state == POINT_UPDATE) & (state_next == POINT_SEND)) | ((state == RESTORE_SEND) & sb_ready);

    always @(posedge clk) begin
        if (start) begin
            point_dq <= 3'd0;
            point_eye <= 1'b0;
        end else if (load_step & load_last) begin
            point_dq <= first_dq;
            point_eye <= first_eye;
            point_delay <= first_delay;
            point_vref <= first_vref;
        end else if (load_step) begin
            {point_dq, point_eye} <= {point_dq, point_eye} + 4'd1;
        end else if (point_step) begin
            point_dq <= next_dq;
            point_eye <= next_eye;
            point_delay <= next_delay;
            point_vref <= next_vref;
        end
    end

    // COUNT DONE OF THE FOUR LANES
    always @(posedge clk) begin
        if (rst_f) begin
            done_seen <= 4'd0;
        end else if (state == POINT_DWELL) begin
            done_seen <= 4'd0;
        end else if (state == POINT_COUNT) begin
            done_seen <= done_seen | count_done;
        end
    end

    // STOPPED SEARCH
    // Set by a STOP accepted at any point of a search, the nominal load included, and held
    // until the next command starts.
    always @(posedge clk) begin
        if (rst_f | start) begin
            search_stopped <= 1'b0;
        end else if (stop_accept & (command == SEARCH)) begin
            search_stopped <= 1'b1;
        end
    end

    // STREAM AND WINDOW CONTROL
    always @(posedge clk) begin
        if (rst_f) begin
            stream_run <= 1'b0;
        end else if (start_stream) begin
            stream_run <= 1'b1;
        end else if (state_next == STREAM_STOP) begin
            stream_run <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_f) begin
            stream_start <= 1'b0;
            search_start <= 1'b0;
            count_mark <= 1'b0;
            update_valid <= 1'b0;
            clear_start <= 1'b0;
            command_done <= 1'b0;
        end else begin
            stream_start <= start_stream;
            search_start <= entering & (state_next == SEARCH_WAIT);
            count_mark <= (state_next == POINT_DWELL);
            update_valid <= (state_next == POINT_UPDATE);
            clear_start <= (state_next == CLEAR_BEGIN);
            command_done <= entering & (state_next == IDLE);
        end
    end

    // COMMAND RESPONSE
    always @(posedge clk) begin
        if (rst_f) begin
            cmd_response <= 1'b0;
            cmd_response_error <= 1'b0;
        end else begin
            cmd_response <= command_request;
            cmd_response_error <= command_request & refused;
        end
    end

    // LOCK LATENCY
    // Cleared with the locks when a search starts or is stopped, and taken from the copy when it decides.
    always @(posedge clk) begin
        if (rst_f | search_stopped) begin
            lock_latency <= 6'd0;
        end else if (entering & (state_next == SEARCH_WAIT)) begin
            lock_latency <= 6'd0;
        end else if ((state == SEARCH_WAIT) & search_decided) begin
            lock_latency <= set_latency;
        end
    end

    // SWEEP STATUS
    wire sweep_cut = ((state == LOAD_SETTLE) | (state == LOAD_ACCEPT)) & (state_next == STREAM_STOP) & (command == SWEEP);

    always @(posedge clk) begin
        if (rst_f) begin
            status_sweep_completed <= 1'b0;
            status_sweep_stopped <= 1'b0;
        end else if (start & (code == SWEEP)) begin
            status_sweep_completed <= 1'b0;
            status_sweep_stopped <= 1'b0;
        end else if ((state == POINT_UPDATE) & sweep_last) begin
            status_sweep_completed <= 1'b1;
        end else if (((state == POINT_UPDATE) & stop_requested) | sweep_cut) begin
            status_sweep_stopped <= 1'b1;
        end
    end

    assign status_busy = (command != 3'd0);
    assign status_command = command;
    assign sweep_active = (command == SWEEP);

    // SIDEBAND REQUEST
    // Every transfer but a sweep point carries the nominal codes of its DQ and eye.
    wire send_point = (state == POINT_SEND);

    assign sb_request = sending & sb_ready;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            wire [12:0] nominal = copy_nominal[13*(8*c + point_dq) +: 13];
            wire [3:0]  nominal_vref = point_eye ? nominal[12:9] : nominal[8:5];

            assign sb_request_dq[3*c+2:3*c] = point_dq;
            assign sb_request_eye[c] = point_eye;
            assign sb_request_delay[5*c+4:5*c] = send_point ? point_delay : nominal[4:0];
            assign sb_request_vref[4*c+3:4*c] = send_point ? point_vref : nominal_vref;
        end
    endgenerate

    // COMMAND PORT REQUEST
    // Send the start with the first stream cycle, or one cycle later when the port takes no
    // request in that cycle, and the stop STOP_DELAY + 1 cycles after the last.
    reg  start_waiting;

    wire start_wanted = stream_start | start_waiting;

    always @(posedge clk) begin
        if (rst_f) begin
            start_waiting <= 1'b0;
        end else begin
            start_waiting <= start_wanted & !cmd_ready;
        end
    end

    assign cmd_request = (start_wanted | (state == STOP_SEND)) & cmd_ready;
    assign cmd_request_op = start_wanted ? 2'd1 : 2'd2;

    // ACCUMULATOR UPDATE
    assign update_eye = point_eye;
    assign update_dq = point_dq;
    assign update_delay = point_delay;
    assign update_vref = point_vref;
    assign update_fails = fail_count;

endmodule

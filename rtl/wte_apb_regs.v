// APB register file with the handshakes that carry core accesses and status across to ck_f.
module wte_apb_regs #(
    parameter COMPARE_OFFSETS = 32
) (
    // PCLK DOMAIN
    input              ck_p,
    input              rst_p,
    input              core_refuse_p,
    input              test_mode,

    input              apb_psel,
    input              apb_penable,
    input              apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0]  apb_paddr,             // byte address, bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0]  apb_pwdata,
    output reg [31:0]  apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output             irq,

    // SETTINGS BUS
    output     [5:0]   cfg_latency,
    output     [15:0]  cfg_search_cycles,
    output     [15:0]  cfg_search_threshold,
    output     [7:0]   cfg_settle,
    output     [15:0]  cfg_dwell,
    output     [25:0]  cfg_sweep_range,
    output     [31:0]  cfg_source,
    output     [8:0]   cfg_prbs_seed,
    output     [5:0]   cfg_pat_first,
    output     [5:0]   cfg_pat_last,
    output     [415:0] cfg_nominal,

    // CK_F DOMAIN
    input              ck_f,
    input              rst_f,

    output             core_request,
    output     [1:0]   core_request_kind,
    output             core_request_write,
    output     [12:0]  core_request_index,
    output     [255:0] core_request_data,

    input              cmd_response,
    input              cmd_response_error,
    input              pat_response,
    input              pat_response_error,
    input      [255:0] pat_response_data,
    input              map_response,
    input              map_response_error,
    input      [127:0] map_response_data,

    input              status_busy,
    input      [2:0]   status_command,
    input              status_sweep_completed,
    input              status_sweep_stopped,
    input      [7:0]   lock_state,
    input      [5:0]   lock_latency,
    input      [19:0]  lock_offset,
    input              command_done
);

    localparam KIND_CMD = 2'd0;
    localparam KIND_PAT = 2'd1;
    localparam KIND_MAP = 2'd2;

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_RESPOND = 3'd1;      // apb_pready high, access completes
    localparam STATE_LAUNCH  = 3'd2;      // waiting for the handshake to be free
    localparam STATE_WAIT    = 3'd3;      // request raised, waiting for the answer
    localparam STATE_FINISH  = 3'd4;      // answer taken, read buffer loaded

    localparam COMMAND_SEARCH    = 3'd2;
    localparam COMMAND_SWEEP     = 3'd3;
    localparam COMMAND_CLEAR_MAP = 3'd5;

    localparam [12:0] NOMINAL_RESET = {4'd8, 4'd8, 5'd16};
    localparam [7:0]  OFFSETS_FIELD = COMPARE_OFFSETS;

    localparam SNAPSHOT_WIDTH = 43;       // status, lock fields, answer count and command ended

    genvar i;

    // ADDRESS DECODE
    wire [9:0] word = apb_paddr[11:2];

    wire select_id               = (word == 10'h000);
    wire select_cmd              = (word == 10'h001);
    wire select_status           = (word == 10'h002);
    wire select_lock_offset      = (word == 10'h003);
    wire select_latency          = (word == 10'h004);
    wire select_search_cycles    = (word == 10'h005);
    wire select_search_threshold = (word == 10'h006);
    wire select_settle           = (word == 10'h007);
    wire select_dwell            = (word == 10'h008);
    wire select_sweep_range      = (word == 10'h009);
    wire select_source           = (word == 10'h00A);
    wire select_prbs_seed        = (word == 10'h00B);
    wire select_pat_range        = (word == 10'h00C);
    wire select_irq_status       = (word == 10'h00D);
    wire select_irq_enable       = (word == 10'h00E);
    wire select_pat_index        = (word == 10'h010);
    wire select_pat_data         = (word == 10'h011);
    wire select_map_index        = (word == 10'h012);
    wire select_map_data         = (word == 10'h013);
    wire select_nominal          = (word[9:5] == 5'd1);

    wire mapped = select_id | select_cmd | select_status | select_lock_offset
                | select_latency | select_search_cycles | select_search_threshold
                | select_settle | select_dwell | select_sweep_range | select_source
                | select_prbs_seed | select_pat_range | select_irq_status
                | select_irq_enable | select_pat_index | select_pat_data
                | select_map_index | select_map_data | select_nominal;

    wire read_only = select_id | select_status | select_lock_offset;

    // PCLK REGISTERS
    reg [5:0]   latency;
    reg [15:0]  search_cycles;
    reg [15:0]  search_threshold;
    reg [7:0]   settle;
    reg [15:0]  dwell;
    reg [25:0]  sweep_range;
    reg [31:0]  source;
    reg [8:0]   prbs_seed;
    reg [5:0]   pat_first;
    reg [5:0]   pat_last;
    reg         irq_status;
    reg         irq_enable;
    reg [10:0]  pat_index;
    reg [12:0]  map_index;
    wire [415:0] nominal;

    reg [2:0]   state;
    reg         request_p;
    reg [1:0]   request_kind;
    reg         request_write;
    reg [12:0]  request_index;
    reg [2:0]   request_command;
    reg         response_error_p;
    reg [1:0]   expected_count;

    wire [255:0] pat_staging;
    wire [127:0] map_staging;
    reg  [255:0] read_buffer;
    reg  [7:0]   read_tag;            // SRAM word {pattern, sram} held in the read buffer
    reg          read_valid;

    reg [SNAPSHOT_WIDTH-1:0] status_p;
    reg          snapshot_acknowledge_p;
    reg          status_primed;       // a round loaded since apb_presetn

    // CK_F REGISTERS
    reg          armed;
    reg          pending;
    reg          abandoned;
    reg          acknowledge_f;
    reg [1:0]    pending_kind;
    reg          response_error_f;
    reg [255:0]  response_data_f;
    reg [1:0]    response_count_f;
    reg [1:0]    count_delay_1;
    reg [1:0]    count_delay_2;
    reg          snapshot_request_f;
    reg [SNAPSHOT_WIDTH-1:0] snapshot_f;
    reg          done_pending;        // command ended since the last snapshot

    // SYNCHRONIZERS
    wire request_f;
    wire acknowledge_p;
    wire snapshot_request_p;
    wire snapshot_acknowledge_f;

    wte_sync u_sync_request (
        .clk      (ck_f),
        .data_in  (request_p),
        .data_out (request_f)
    );

    wte_sync u_sync_acknowledge (
        .clk      (ck_p),
        .data_in  (acknowledge_f),
        .data_out (acknowledge_p)
    );

    wte_sync u_sync_snapshot_request (
        .clk      (ck_p),
        .data_in  (snapshot_request_f),
        .data_out (snapshot_request_p)
    );

    wte_sync u_sync_snapshot_acknowledge (
        .clk      (ck_f),
        .data_in  (snapshot_acknowledge_p),
        .data_out (snapshot_acknowledge_f)
    );

    // STATUS VIEW
    wire       status_busy_p            = status_p[0];
    wire [2:0] status_command_p         = status_p[3:1];
    wire       status_sweep_completed_p = status_p[4];
    wire       status_sweep_stopped_p   = status_p[5];
    wire [7:0] lock_state_p             = status_p[13:6];
    wire [5:0] lock_latency_p           = status_p[19:14];
    wire [19:0] lock_offset_p           = status_p[39:20];
    wire [1:0] status_count_p           = status_p[41:40];

    wire stream_running = status_busy_p & ((status_command_p == COMMAND_SEARCH) | (status_command_p == COMMAND_SWEEP));
    wire map_locked     = status_busy_p & ((status_command_p == COMMAND_SWEEP) | (status_command_p == COMMAND_CLEAR_MAP));

    // SETUP PHASE
    // Decoded in the access phase as well, because rst_p ends three pclk edges after
    // apb_presetn and an access may already be under way by then.
    wire setup = apb_psel & (state == STATE_IDLE);

    wire [2:0] pat_slice   = pat_index[2:0];
    wire [7:0] pat_word    = pat_index[10:3];
    wire [1:0] map_slice   = map_index[1:0];
    wire       pat_hit     = read_valid & (read_tag == pat_word);

    wire field_refused = apb_pwrite & ((select_latency & (apb_pwdata[5:0] == 6'd0))
                                     | (select_search_cycles & (apb_pwdata[15:0] == 16'd0))
                                     | (select_dwell & (apb_pwdata[15:0] == 16'd0)));

    wire core_refused = (select_cmd & apb_pwrite & core_refuse_p)
                      | (select_pat_data & (core_refuse_p | stream_running))
                      | (select_map_data & (core_refuse_p | (apb_pwrite & map_locked)));

    wire setup_error = ~mapped | (apb_pwrite & read_only) | field_refused | core_refused;

    wire setup_core = ~setup_error & ((select_cmd & apb_pwrite)
                                    | (select_pat_data & apb_pwrite & (pat_slice == 3'd7))
                                    | (select_pat_data & ~apb_pwrite & ~pat_hit)
                                    | (select_map_data & apb_pwrite & (map_slice == 2'd3))
                                    | (select_map_data & ~apb_pwrite));

    wire register_write = setup & apb_pwrite & ~setup_error;
    wire pat_write      = register_write & select_pat_data;
    wire map_write      = register_write & select_map_data;
    wire nominal_write  = register_write & select_nominal;

    // Staging writes and cache hits finish at once and step their index here
    wire pat_step_now = setup & select_pat_data & ~setup_error & ~setup_core;
    wire map_step_now = setup & select_map_data & ~setup_error & ~setup_core;

    // HANDSHAKE EVENTS
    wire refuse_waiting = core_refuse_p & ((state == STATE_LAUNCH) | (state == STATE_WAIT) | (state == STATE_FINISH));
    wire launch         = (state == STATE_LAUNCH) & ~core_refuse_p & ~request_p & ~acknowledge_p;
    wire take_response  = (state == STATE_WAIT) & ~core_refuse_p & acknowledge_p;
    wire fresh          = (request_kind != KIND_CMD) | response_error_p | (status_count_p == expected_count);
    wire finish         = (state == STATE_FINISH) & ~core_refuse_p & fresh;
    wire core_step      = finish & ~response_error_p;

    // READ DATA
    wire [2:0]  slice_select = ((state == STATE_FINISH) & (request_kind == KIND_MAP)) ? {1'b0, map_slice} : pat_slice;
    wire [31:0] buffer_slice = read_buffer[32*slice_select +: 32];
    wire [12:0] nominal_value = nominal[13*word[4:0] +: 13];

    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        case (1'b1)
            select_id:               register_value = {16'h5754, OFFSETS_FIELD, 8'h01};
            select_status:           register_value = {10'd0, lock_latency_p, lock_state_p, 2'd0, status_sweep_stopped_p, status_sweep_completed_p, status_command_p, status_busy_p};
            select_lock_offset:      register_value = {12'd0, lock_offset_p};
            select_latency:          register_value = {26'd0, latency};
            select_search_cycles:    register_value = {16'd0, search_cycles};
            select_search_threshold: register_value = {16'd0, search_threshold};
            select_settle:           register_value = {24'd0, settle};
            select_dwell:            register_value = {16'd0, dwell};
            select_sweep_range:      register_value = {6'd0, sweep_range};
            select_source:           register_value = source;
            select_prbs_seed:        register_value = {23'd0, prbs_seed};
            select_pat_range:        register_value = {18'd0, pat_last, 2'd0, pat_first};
            select_irq_status:       register_value = {31'd0, irq_status};
            select_irq_enable:       register_value = {31'd0, irq_enable};
            select_pat_index:        register_value = {21'd0, pat_index};
            select_pat_data:         register_value = buffer_slice;
            select_map_index:        register_value = {19'd0, map_index};
            select_nominal:          register_value = {8'd0, nominal_value[12:5], 11'd0, nominal_value[4:0]};
            default:                 register_value = 32'd0;
        endcase
    end

    // APB ACCESS SEQUENCE
    always @(posedge ck_p) begin
        if (rst_p) begin
            state <= STATE_IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (setup & setup_core) begin
                        state <= STATE_LAUNCH;
                    end else if (setup) begin
                        state <= STATE_RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= setup_error;
                    end
                end
                STATE_RESPOND: begin
                    if (apb_penable) begin
                        state <= STATE_IDLE;
                        apb_pready <= 1'b0;
                        apb_pslverr <= 1'b0;
                    end
                end
                STATE_LAUNCH: begin
                    if (core_refuse_p) begin
                        state <= STATE_RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end else if (launch) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (core_refuse_p) begin
                        state <= STATE_RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end else if (take_response) begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_FINISH: begin
                    if (core_refuse_p) begin
                        state <= STATE_RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end else if (fresh) begin
                        state <= STATE_RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= response_error_p;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // A refused read returns 0
    always @(posedge ck_p) begin
        if (setup & ~setup_core) begin
            apb_prdata <= (setup_error | apb_pwrite) ? 32'd0 : register_value;
        end else if (refuse_waiting) begin
            apb_prdata <= 32'd0;
        end else if (finish) begin
            apb_prdata <= (response_error_p | request_write) ? 32'd0 : buffer_slice;
        end
    end

    // REQUEST REGISTERS
    // Held from the setup phase until the answer is back, so that ck_f can take them
    // whenever the synchronized request says so.
    always @(posedge ck_p) begin
        if (setup & setup_core) begin
            request_write <= apb_pwrite;
            request_command <= apb_pwdata[2:0];
            if (select_cmd) begin
                request_kind <= KIND_CMD;
                request_index <= 13'd0;
            end else if (select_pat_data) begin
                request_kind <= KIND_PAT;
                request_index <= {5'd0, pat_word};
            end else begin
                request_kind <= KIND_MAP;
                request_index <= {2'd0, map_index[12:2]};
            end
        end
    end

    always @(posedge ck_p) begin
        if (rst_p) begin
            request_p <= 1'b0;
        end else if (launch) begin
            request_p <= 1'b1;
        end else if (take_response | core_refuse_p) begin
            request_p <= 1'b0;
        end
    end

    always @(posedge ck_p) begin
        if (take_response) begin
            response_error_p <= response_error_f;
            expected_count <= response_count_f;
        end
    end

    // INDEX REGISTERS
    always @(posedge ck_p) begin
        if (rst_p) begin
            pat_index <= 11'd0;
        end else if (register_write & select_pat_index) begin
            pat_index <= apb_pwdata[10:0];
        end else if (pat_step_now | (core_step & (request_kind == KIND_PAT))) begin
            pat_index <= pat_index + 11'd1;
        end
    end

    always @(posedge ck_p) begin
        if (rst_p) begin
            map_index <= 13'd0;
        end else if (register_write & select_map_index) begin
            map_index <= apb_pwdata[12:0];
        end else if (map_step_now | (core_step & (request_kind == KIND_MAP))) begin
            map_index <= map_index + 13'd1;
        end
    end

    // SETTINGS
    always @(posedge ck_p) begin
        if (rst_p) begin
            latency <= 6'd1;
            search_cycles <= 16'd256;
            search_threshold <= 16'd240;
            settle <= 8'd16;
            dwell <= 16'd64;
            sweep_range <= 26'h3C3_E0B8;
            prbs_seed <= 9'h1A5;
            pat_first <= 6'd0;
            pat_last <= 6'd0;
            irq_enable <= 1'b0;
        end else if (register_write) begin
            if (select_latency) begin
                latency <= apb_pwdata[5:0];
            end
            if (select_search_cycles) begin
                search_cycles <= apb_pwdata[15:0];
            end
            if (select_search_threshold) begin
                search_threshold <= apb_pwdata[15:0];
            end
            if (select_settle) begin
                settle <= apb_pwdata[7:0];
            end
            if (select_dwell) begin
                dwell <= apb_pwdata[15:0];
            end
            if (select_sweep_range) begin
                sweep_range <= apb_pwdata[25:0];
            end
            if (select_prbs_seed) begin
                prbs_seed <= apb_pwdata[8:0];
            end
            if (select_pat_range) begin
                pat_first <= apb_pwdata[5:0];
                pat_last <= apb_pwdata[13:8];
            end
            if (select_irq_enable) begin
                irq_enable <= apb_pwdata[0];
            end
        end
    end

    wire source_clk;

    wte_clock_gate u_gate_source (
        .clk       (ck_p),
        .enable    (rst_p | (register_write & select_source)),
        .test_mode (test_mode),
        .gated_clk (source_clk)
    );

    always @(posedge source_clk) begin
        if (rst_p) begin
            source <= 32'd0;
        end else begin
            source <= apb_pwdata;
        end
    end

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_nominal
            wire      nominal_clk;
            reg [12:0] value;             // {vref eye 1, vref eye 0, delay}

            wte_clock_gate u_gate (
                .clk       (ck_p),
                .enable    (rst_p | (nominal_write & (word[4:0] == i))),
                .test_mode (test_mode),
                .gated_clk (nominal_clk)
            );

            always @(posedge nominal_clk) begin
                if (rst_p) begin
                    value <= NOMINAL_RESET;
                end else begin
                    value <= {apb_pwdata[23:16], apb_pwdata[4:0]};
                end
            end

            assign nominal[13*i+12:13*i] = value;
        end
    endgenerate

    // PATTERN STAGING
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pat_staging
            wire       staging_clk;
            reg [31:0] value;

            wte_clock_gate u_gate (
                .clk       (ck_p),
                .enable    (pat_write & (pat_slice == i)),
                .test_mode (test_mode),
                .gated_clk (staging_clk)
            );

            always @(posedge staging_clk) begin
                value <= apb_pwdata;
            end

            assign pat_staging[32*i+31:32*i] = value;
        end
    endgenerate

    // MAP STAGING
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_map_staging
            wire       staging_clk;
            reg [31:0] value;

            wte_clock_gate u_gate (
                .clk       (ck_p),
                .enable    (map_write & (map_slice == i)),
                .test_mode (test_mode),
                .gated_clk (staging_clk)
            );

            always @(posedge staging_clk) begin
                value <= apb_pwdata;
            end

            assign map_staging[32*i+31:32*i] = value;
        end
    endgenerate

    // READ BUFFER
    // Pattern reads keep the whole SRAM word for its eight slices. Eye-map reads pass
    // through the same buffer and drop the pattern word, because the map can change
    // between reads.
    wire buffer_clk;

    wte_clock_gate u_gate_buffer (
        .clk       (ck_p),
        .enable    (take_response & ~request_write),
        .test_mode (test_mode),
        .gated_clk (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        read_buffer <= response_data_f;
    end

    always @(posedge ck_p) begin
        if (rst_p) begin
            read_valid <= 1'b0;
        end else if (launch & (request_kind == KIND_PAT) & request_write) begin
            read_valid <= 1'b0;
        end else if (take_response & ~request_write) begin
            read_valid <= (request_kind == KIND_PAT) & ~response_error_f;
        end
    end

    always @(posedge ck_p) begin
        if (take_response & ~request_write) begin
            read_tag <= request_index[7:0];
        end
    end

    // STATUS SNAPSHOT, PCLK SIDE
    // Refreshed through every reset, because it shows the ck_f state and not a setting.
    wire take_snapshot = snapshot_request_p ^ snapshot_acknowledge_p;
    wire status_clk;

    wte_clock_gate u_gate_status (
        .clk       (ck_p),
        .enable    (take_snapshot),
        .test_mode (test_mode),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk) begin
        status_p <= snapshot_f;
    end

    always @(posedge ck_p) begin
        if (rst_p) begin
            snapshot_acknowledge_p <= 1'b0;
        end else begin
            snapshot_acknowledge_p <= snapshot_request_p;
        end
    end

    // INTERRUPT
    // Set by the status round that first shows the command ended, on the edge that loads it, so
    // that STATUS and the refusals show it too. The first round after apb_presetn only reloads
    // the snapshot taken before the reset, which may already have been reported, or at power-up
    // holds no snapshot at all.
    wire command_ended = take_snapshot & status_primed & snapshot_f[42];

    always @(posedge ck_p) begin
        if (rst_p) begin
            status_primed <= 1'b0;
        end else if (take_snapshot) begin
            status_primed <= 1'b1;
        end
    end

    always @(posedge ck_p) begin
        if (rst_p) begin
            irq_status <= 1'b0;
        end else if (command_ended) begin
            irq_status <= 1'b1;
        end else if (register_write & select_irq_status & apb_pwdata[0]) begin
            irq_status <= 1'b0;
        end
    end

    assign irq = irq_status & irq_enable;

    // SETTINGS BUS
    assign cfg_latency          = latency;
    assign cfg_search_cycles    = search_cycles;
    assign cfg_search_threshold = search_threshold;
    assign cfg_settle           = settle;
    assign cfg_dwell            = dwell;
    assign cfg_sweep_range      = sweep_range;
    assign cfg_source           = source;
    assign cfg_prbs_seed        = prbs_seed;
    assign cfg_pat_first        = pat_first;
    assign cfg_pat_last         = pat_last;
    assign cfg_nominal          = nominal;

    // CORE REQUEST, CK_F SIDE
    // A request is taken only once the synchronized request has been seen low after
    // rst_f, so that one raised before or during rst_n never acts after it.
    assign core_request = ~rst_f & armed & request_f & ~pending & ~acknowledge_f;

    assign core_request_kind  = request_kind;
    assign core_request_write = request_write;
    assign core_request_index = request_index;
    assign core_request_data  = {pat_staging[255:128],
                                 (request_kind == KIND_PAT) ? pat_staging[127:3] : map_staging[127:3],
                                 (request_kind == KIND_CMD) ? request_command
                                 : (request_kind == KIND_PAT) ? pat_staging[2:0] : map_staging[2:0]};

    wire response = ((pending_kind == KIND_CMD) & cmd_response)
                  | ((pending_kind == KIND_PAT) & pat_response)
                  | ((pending_kind == KIND_MAP) & map_response);

    wire response_error = ((pending_kind == KIND_CMD) & cmd_response_error)
                        | ((pending_kind == KIND_PAT) & pat_response_error)
                        | ((pending_kind == KIND_MAP) & map_response_error);

    wire answer = pending & response;

    always @(posedge ck_f) begin
        if (rst_f) begin
            armed <= 1'b0;
        end else if (~request_f) begin
            armed <= 1'b1;
        end
    end

    // A request dropped by an apb_presetn is still answered by its target, but not acknowledged
    always @(posedge ck_f) begin
        if (rst_f) begin
            pending <= 1'b0;
            abandoned <= 1'b0;
            acknowledge_f <= 1'b0;
        end else if (core_request) begin
            pending <= 1'b1;
            abandoned <= 1'b0;
        end else if (answer) begin
            pending <= 1'b0;
            acknowledge_f <= request_f & ~abandoned;
        end else if (pending & ~request_f) begin
            abandoned <= 1'b1;
        end else if (acknowledge_f & ~request_f) begin
            acknowledge_f <= 1'b0;
        end
    end

    always @(posedge ck_f) begin
        if (core_request) begin
            pending_kind <= request_kind;
        end
    end

    // RESPONSE HOLD
    wire response_clk;

    wte_clock_gate u_gate_response (
        .clk       (ck_f),
        .enable    (answer),
        .test_mode (test_mode),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        response_error_f <= response_error;
        response_data_f[255:128] <= pat_response_data[255:128];
        response_data_f[127:0] <= (pending_kind == KIND_PAT) ? pat_response_data[127:0] : map_response_data;
    end

    // Counts answers, so that pclk can tell a status snapshot taken after a command
    always @(posedge ck_f) begin
        if (rst_f) begin
            response_count_f <= 2'd0;
        end else if (answer & request_f & ~abandoned) begin
            response_count_f <= response_count_f + 2'd1;
        end
    end

    // The delay lets the sequencer show a command it has just taken before the
    // snapshot carries the new count.
    always @(posedge ck_f) begin
        count_delay_1 <= response_count_f;
        count_delay_2 <= count_delay_1;
    end

    // STATUS SNAPSHOT, CK_F SIDE
    wire capture_snapshot = ~(snapshot_request_f ^ snapshot_acknowledge_f);
    wire command_ended_f = done_pending | command_done;
    wire snapshot_clk;

    wte_clock_gate u_gate_snapshot (
        .clk       (ck_f),
        .enable    (capture_snapshot),
        .test_mode (test_mode),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_f <= {command_ended_f, count_delay_2, lock_offset, lock_latency, lock_state,
                       status_sweep_stopped, status_sweep_completed, status_command, status_busy};
    end

    // No rst_f here, because clearing the request in mid-round withdraws a round that pclk may be
    // taking. The rounds run on through rst_n, so STATUS follows the reset, and apb_presetn, which
    // holds the acknowledge low, is what starts the handshake at power-up.
    always @(posedge ck_f) begin
        snapshot_request_f <= ~snapshot_acknowledge_f;
    end

    // COMMAND DONE
    // An end is held until a snapshot carries it, so that ends never cancel and a reset only
    // clears the flag. command_done follows the sequencer's return to idle by one cycle, and it
    // is taken straight into the snapshot, so the round that first shows the command idle also
    // shows it ended.
    always @(posedge ck_f) begin
        if (rst_f) begin
            done_pending <= 1'b0;
        end else if (capture_snapshot) begin
            done_pending <= 1'b0;
        end else if (command_done) begin
            done_pending <= 1'b1;
        end
    end

endmodule

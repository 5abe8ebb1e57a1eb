module wte_tb;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID               = 12'h000;
  localparam bit [11:0] ADDR_CMD              = 12'h004;
  localparam bit [11:0] ADDR_STATUS           = 12'h008;
  localparam bit [11:0] ADDR_LOCK_OFFSET      = 12'h00C;
  localparam bit [11:0] ADDR_LATENCY          = 12'h010;
  localparam bit [11:0] ADDR_SEARCH_CYCLES    = 12'h014;
  localparam bit [11:0] ADDR_SEARCH_THRESHOLD = 12'h018;
  localparam bit [11:0] ADDR_SETTLE           = 12'h01C;
  localparam bit [11:0] ADDR_DWELL            = 12'h020;
  localparam bit [11:0] ADDR_SWEEP_RANGE      = 12'h024;
  localparam bit [11:0] ADDR_SOURCE           = 12'h028;
  localparam bit [11:0] ADDR_PRBS_SEED        = 12'h02C;
  localparam bit [11:0] ADDR_PAT_RANGE        = 12'h030;
  localparam bit [11:0] ADDR_IRQ_STATUS       = 12'h034;
  localparam bit [11:0] ADDR_IRQ_ENABLE       = 12'h038;
  localparam bit [11:0] ADDR_PAT_INDEX        = 12'h040;
  localparam bit [11:0] ADDR_PAT_DATA         = 12'h044;
  localparam bit [11:0] ADDR_MAP_INDEX        = 12'h048;
  localparam bit [11:0] ADDR_MAP_DATA         = 12'h04C;
  localparam bit [11:0] ADDR_NOMINAL          = 12'h080;

  localparam int CMD_LOAD_NOMINAL = 1;
  localparam int CMD_SEARCH       = 2;
  localparam int CMD_SWEEP        = 3;
  localparam int CMD_STOP         = 4;
  localparam int CMD_CLEAR_MAP    = 5;

  localparam bit [31:0] DEFAULT_SWEEP_RANGE = 32'h03C3_E0B8;
  localparam bit [31:0] DEFAULT_NOMINAL     = 32'h0088_0010;

  localparam int LOCK_NONE      = 0;
  localparam int LOCK_LOCKED    = 1;
  localparam int LOCK_AMBIGUOUS = 2;

  // RUN OPTIONS
  string       test_name;
  real         period_ns;
  real         pclk_ns;
  longint      ck_f_high_ps;
  longint      ck_f_low_ps;
  longint      pclk_high_ps;
  longint      pclk_low_ps;
  longint      pclk_fall_ps;
  real         ps_per_unit;
  longint      checks;

  // PORTS
  logic          ck_f;
  logic          rst_n;
  wire  [1023:0] phy_wdata;
  wire  [3:0]    phy_wvalid;
  wire  [63:0]   phy_edc;
  wire           sb_clk;
  wire  [3:0]    sb_valid;
  wire  [11:0]   sb_dq;
  wire  [3:0]    sb_eye;
  wire  [19:0]   sb_delay;
  wire  [15:0]   sb_vref;
  wire           cmd_clk;
  wire  [3:0]    cmd_valid;
  wire  [7:0]    cmd_op;
  logic          pclk;
  logic          apb_presetn;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           irq;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  wte dut (
    .ck_f        (ck_f),
    .rst_n       (rst_n),
    .phy_wdata   (phy_wdata),
    .phy_wvalid  (phy_wvalid),
    .phy_edc     (phy_edc),
    .sb_clk      (sb_clk),
    .sb_valid    (sb_valid),
    .sb_dq       (sb_dq),
    .sb_eye      (sb_eye),
    .sb_delay    (sb_delay),
    .sb_vref     (sb_vref),
    .cmd_clk     (cmd_clk),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .pclk        (pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  wte_device u_device (
    .ck_f       (ck_f),
    .phy_wdata  (phy_wdata),
    .phy_wvalid (phy_wvalid),
    .phy_edc    (phy_edc),
    .sb_clk     (sb_clk),
    .sb_valid   (sb_valid),
    .sb_dq      (sb_dq),
    .sb_eye     (sb_eye),
    .sb_delay   (sb_delay),
    .sb_vref    (sb_vref)
  );

  wte_port_check u_port_check (
    .ck_f       (ck_f),
    .rst_n      (rst_n),
    .phy_wvalid (phy_wvalid),
    .cmd_clk    (cmd_clk),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .sb_clk     (sb_clk),
    .sb_valid   (sb_valid)
  );

  // REGISTER MIRROR
  bit [31:0]   reg_latency;
  bit [31:0]   reg_search_cycles;
  bit [31:0]   reg_search_threshold;
  bit [31:0]   reg_settle;
  bit [31:0]   reg_dwell;
  bit [31:0]   reg_sweep_range;
  bit [31:0]   reg_source;
  bit [31:0]   reg_prbs_seed;
  bit [31:0]   reg_pat_range;
  bit [31:0]   reg_irq_status;
  bit [31:0]   reg_irq_enable;
  bit [31:0]   reg_pat_index;
  bit [31:0]   reg_map_index;
  bit [31:0]   reg_nominal [32];

  // Settings copied by the running command
  bit [31:0]   run_latency;
  bit [31:0]   run_dwell;
  bit [31:0]   run_sweep_range;
  bit [31:0]   run_source;
  bit [31:0]   run_prbs_seed;
  bit [31:0]   run_pat_range;
  bit [31:0]   run_nominal [32];

  // PATTERN BUFFER AND EYE MAP MODELS
  bit [31:0]   pattern_word [64][32];
  bit          pattern_known [64];
  bit [31:0]   pattern_staging [8];
  bit [31:0]   map_staging [4];
  int unsigned map_value [32768];
  int unsigned map_previous [32768];
  int unsigned map_addition [32768];
  bit          map_pending [32768];
  longint      map_done_ps [32768];
  int          map_reads_racing;                 // reads that met an update
  int          map_reads_updated;                // bytes read with an update that was due

  // COMMAND TRACKING
  typedef struct packed {
    bit [2:0] dq;
    bit       eye;
    bit [3:0] vref;
    bit [4:0] delay;
  } point_t;

  typedef struct packed {
    bit        restore;
    bit [15:0] point;
  } step_t;

  point_t      sweep_points [$];
  step_t       sweep_steps [$];
  int          command_code;
  bit          command_stop_requested;
  int          load_expected;
  int          load_count [4];
  int          step_index [4];
  int          open_point [4];
  bit          final_seen [4];
  bit          sweep_stopped;
  int          points_seen [4];
  longint      stream_rises_at_issue;

  // STREAM TRACKING
  longint      ck_f_cycles;
  bit          stream_active;
  longint      stream_cycle;
  longint      stream_rises;
  longint      stream_rise_cycle;
  longint      stream_last_length;
  longint      stream_end_cycle;
  bit          data_check_on;
  bit [14:0]   prbs_history [32];
  bit [1023:0] last_wdata;
  bit          wdata_known;
  longint      measure_first;
  longint      measure_last;
  longint      measure_bursts;

  bit [31:0]   random_state;
  bit          trace;
  bit          status_after_command;
  int          late_failures;
  int          rule_reads = 0;                   // STATUS reads judged against irq
  int          rule_misses = 0;
  int          pulse_misses = 0;
  int          pair_misses = 0;

  // UTILITIES
  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $fatal(1, "%s", message);
  endfunction

  // Prints the first failure and lets the run go on, so that the checks after it still run
  function automatic void fail_later(input string message);
    if (late_failures == 0)
      $display("BENCH FAIL %s: %s", test_name, message);
    late_failures++;
  endfunction

  // Prints the first miss of one check and lets the run go on
  function automatic void miss(inout int count, input string message);
    if (count == 0)
      $display("BENCH FAIL %s: %s", test_name, message);
    count++;
    late_failures++;
  endfunction

  function automatic void note_check();
    checks++;
  endfunction

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * ps_per_unit);
  endfunction

  function automatic bit [31:0] bench_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(bench_random() % (high - low + 1));
  endfunction

  function automatic bit [31:0] pack_range(input int dq_first, input int dq_last, input int eye_first, input int eye_last,
                                           input int delay_first, input int delay_last, input int vref_first, input int vref_last);
    return dq_first | (dq_last << 3) | (eye_first << 6) | (eye_last << 7) | (delay_first << 8) | (delay_last << 13)
           | (vref_first << 18) | (vref_last << 22);
  endfunction

  function automatic int nominal_delay(input bit [31:0] nominal);
    return int'(nominal[4:0]);
  endfunction

  function automatic int nominal_vref(input bit [31:0] nominal, input int eye);
    return eye ? int'(nominal[23:20]) : int'(nominal[19:16]);
  endfunction

  function automatic int map_position(input int sram, input int word, input int vref);
    return sram*4096 + word*16 + vref;
  endfunction

  function automatic int saturate(input int unsigned value);
    return value > 255 ? 255 : int'(value);
  endfunction

  task automatic wait_ck_f(input int cycles);
    repeat (cycles) @(posedge ck_f);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Takes effect from the next low phase
  task automatic set_pclk(input real ns);
    @(posedge pclk);
    pclk_ns = ns;
    pclk_high_ps = longint'(ns * 1000.0) / 2;
    pclk_low_ps = longint'(ns * 1000.0) - pclk_high_ps;
  endtask

  // CLOCKS
  initial begin
    ck_f = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    ck_f_high_ps = longint'(period_ns * 1000.0) / 2;
    ck_f_low_ps = longint'(period_ns * 1000.0) - ck_f_high_ps;
    forever begin
      #(ck_f_low_ps * 1ps);
      ck_f = 1'b1;
      #(ck_f_high_ps * 1ps);
      ck_f = 1'b0;
    end
  end

  // The pclk phase is offset so that its edges do not line up with ck_f
  initial begin
    pclk = 1'b0;
    pclk_fall_ps = 0;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    pclk_high_ps = longint'(pclk_ns * 1000.0) / 2;
    pclk_low_ps = longint'(pclk_ns * 1000.0) - pclk_high_ps;
    #(1333ps);
    forever begin
      #(pclk_low_ps * 1ps);
      pclk = 1'b1;
      #(pclk_high_ps * 1ps);
      pclk_fall_ps = now_ps();
      pclk = 1'b0;
    end
  end

  // PCLK EDGES
  longint      pclk_edges = 0;
  longint      setup_edge = 0;                   // edge that took the last setup phase
  longint      setup_cycle = 0;                  // ck_f cycles at that edge
  bit          setup_irq = 0;                    // irq just before that edge
  bit          irq_at_fall = 0;                  // irq at the last falling edge of pclk
  longint      irq_rises = 0;

  // irq changes only after a rising edge, so its value at the falling edge before is the value
  // that the rising edge sees
  always @(negedge pclk)
    irq_at_fall = irq;

  always @(posedge irq)
    irq_rises++;

  always @(posedge pclk) begin
    pclk_edges++;
    if (apb_psel && !apb_penable) begin
      setup_edge = pclk_edges;
      setup_cycle = ck_f_cycles;
      setup_irq = irq_at_fall;
    end
  end

  // MIRROR UPDATES
  function automatic void mirror_write(input bit [11:0] address, input bit [31:0] data);
    int slice;
    int pattern;
    case (address)
      ADDR_LATENCY:          reg_latency = data & 32'h3F;
      ADDR_SEARCH_CYCLES:    reg_search_cycles = data & 32'hFFFF;
      ADDR_SEARCH_THRESHOLD: reg_search_threshold = data & 32'hFFFF;
      ADDR_SETTLE:           reg_settle = data & 32'hFF;
      ADDR_DWELL:            reg_dwell = data & 32'hFFFF;
      ADDR_SWEEP_RANGE:      reg_sweep_range = data & 32'h03FF_FFFF;
      ADDR_SOURCE:           reg_source = data;
      ADDR_PRBS_SEED:        reg_prbs_seed = data & 32'h1FF;
      ADDR_PAT_RANGE:        reg_pat_range = data & 32'h3F3F;
      ADDR_IRQ_STATUS:       reg_irq_status = reg_irq_status & ~(data & 32'h1);
      ADDR_IRQ_ENABLE:       reg_irq_enable = data & 32'h1;
      ADDR_PAT_INDEX:        reg_pat_index = data & 32'h7FF;
      ADDR_MAP_INDEX:        reg_map_index = data & 32'h1FFF;
      ADDR_PAT_DATA: begin
        pattern_staging[reg_pat_index[2:0]] = data;
        if (reg_pat_index[2:0] == 3'd7) begin
          pattern = int'(reg_pat_index[10:5]);
          for (int s = 0; s < 8; s++)
            pattern_word[pattern][8*reg_pat_index[4:3] + s] = pattern_staging[s];
          pattern_known[pattern] = 1;
        end
        reg_pat_index = (reg_pat_index + 1) & 32'h7FF;
      end
      ADDR_MAP_DATA: begin
        slice = int'(reg_map_index[1:0]);
        map_staging[slice] = data;
        if (slice == 3)
          for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++) begin
              map_value[map_position(reg_map_index[12:10], reg_map_index[9:2], 4*s + b)] = map_staging[s][8*b +: 8];
              map_pending[map_position(reg_map_index[12:10], reg_map_index[9:2], 4*s + b)] = 0;
              map_done_ps[map_position(reg_map_index[12:10], reg_map_index[9:2], 4*s + b)] = 0;
            end
        reg_map_index = (reg_map_index + 1) & 32'h1FFF;
      end
      default: begin
        if (address >= ADDR_NOMINAL && address < ADDR_NOMINAL + 128)
          reg_nominal[(address - ADDR_NOMINAL) >> 2] = data & 32'h00FF_001F;
      end
    endcase
  endfunction

  function automatic void mirror_defaults();
    reg_latency = 1;
    reg_search_cycles = 256;
    reg_search_threshold = 240;
    reg_settle = 16;
    reg_dwell = 64;
    reg_sweep_range = DEFAULT_SWEEP_RANGE;
    reg_source = 0;
    reg_prbs_seed = 32'h1A5;
    reg_pat_range = 0;
    reg_irq_status = 0;
    reg_irq_enable = 0;
    reg_pat_index = 0;
    reg_map_index = 0;
    for (int dq = 0; dq < 32; dq++)
      reg_nominal[dq] = DEFAULT_NOMINAL;
  endfunction

  // APB MASTER
  // One process owns the bus and performs every check of an access, so that
  // the access sequence is built once rather than at every call.
  localparam int OP_RAW_WRITE     = 0;
  localparam int OP_RAW_READ      = 1;
  localparam int OP_WRITE         = 2;
  localparam int OP_WRITE_REFUSED = 3;
  localparam int OP_READ          = 4;
  localparam int OP_READ_REFUSED  = 5;
  localparam int OP_READ_EXPECT   = 6;
  localparam int OP_READ_ERROR    = 7;
  localparam int OP_MAP_READ      = 8;

  bit          apb_busy = 0;
  int          apb_kind;
  bit [11:0]   apb_address;
  bit [31:0]   apb_data;
  string       apb_name;
  bit [31:0]   apb_result;
  bit          apb_result_error;
  bit          apb_result_abandoned;
  longint      apb_complete_edge = 0;            // pclk edge that took the last completion

  // Inputs are driven on the falling edge of pclk and sampled by the DUT on the rising edge
  initial begin
    bit        write;
    bit [12:0] map_index;
    longint    start;
    int        waits;

    apb_kind = 0;
    apb_address = '0;
    apb_data = '0;
    apb_result = '0;
    apb_result_error = 0;
    apb_result_abandoned = 0;
    forever begin
      wait (apb_busy);
      write = apb_kind == OP_RAW_WRITE || apb_kind == OP_WRITE || apb_kind == OP_WRITE_REFUSED;
      map_index = reg_map_index[12:0];
      start = now_ps();
      if (pclk !== 1'b0 || now_ps() - pclk_fall_ps > pclk_low_ps - 200)
        @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = apb_address;
      if (write)
        apb_pwdata = apb_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      apb_result_abandoned = 0;
      forever begin
        @(posedge pclk);
        if (!apb_presetn) begin
          apb_result_abandoned = 1;
          break;
        end
        if (apb_pready) begin
          apb_complete_edge = pclk_edges;
          break;
        end
        waits++;
        if (waits > 5000)
          fail($sformatf("APB access to %h never completed", apb_address));
      end
      apb_result = apb_prdata;
      apb_result_error = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;

      case (apb_kind)
        OP_WRITE: begin
          if (apb_result_abandoned || apb_result_error)
            fail($sformatf("write of %h to %h %s completed with PSLVERR", apb_data, apb_address, apb_name));
          mirror_write(apb_address, apb_data);
          checks++;
        end
        OP_WRITE_REFUSED: begin
          if (apb_result_abandoned || !apb_result_error)
            fail($sformatf("write of %h to %h (%s) was not refused with PSLVERR", apb_data, apb_address, apb_name));
          checks++;
        end
        OP_READ, OP_READ_EXPECT, OP_MAP_READ: begin
          if (apb_result_abandoned || apb_result_error)
            fail($sformatf("read of %h completed with PSLVERR", apb_address));
          if (apb_address == ADDR_PAT_DATA)
            reg_pat_index = (reg_pat_index + 1) & 32'h7FF;
          if (apb_address == ADDR_MAP_DATA)
            reg_map_index = (reg_map_index + 1) & 32'h1FFF;
          if (apb_kind == OP_READ_EXPECT && apb_result != apb_data)
            fail($sformatf("%s reads %h, expected %h", apb_name, apb_result, apb_data));
          if (apb_kind == OP_MAP_READ)
            check_map_slice(map_index, apb_result, start);
          checks++;
        end
        OP_READ_REFUSED: begin
          if (apb_result_abandoned || !apb_result_error)
            fail($sformatf("read of %h (%s) was not refused with PSLVERR", apb_address, apb_name));
          if (apb_result != 0)
            fail($sformatf("refused read of %h (%s) returned %h, not 0", apb_address, apb_name, apb_result));
          checks++;
        end
        OP_READ_ERROR: begin
          if (!apb_result_error)
            fail($sformatf("read of %h (%s) completed without PSLVERR", apb_address, apb_name));
          checks++;
        end
        default: ;
      endcase
      apb_busy = 0;
    end
  end

  task automatic apb_operation(input int kind, input bit [11:0] address, input bit [31:0] data, input string name,
                               output bit [31:0] result);
    apb_kind = kind;
    apb_address = address;
    apb_data = data;
    apb_name = name;
    apb_busy = 1;
    wait (!apb_busy);
    result = apb_result;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit abandoned);
    apb_operation(write ? OP_RAW_WRITE : OP_RAW_READ, address, data, "", read_data);
    error = apb_result_error;
    abandoned = apb_result_abandoned;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    apb_operation(OP_WRITE, address, data, "", unused);
  endtask

  task automatic reg_write_refused(input bit [11:0] address, input bit [31:0] data, input string reason);
    bit [31:0] unused;
    apb_operation(OP_WRITE_REFUSED, address, data, reason, unused);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    apb_operation(OP_READ, address, 32'h0, "", data);
  endtask

  task automatic reg_read_refused(input bit [11:0] address, input string reason);
    bit [31:0] unused;
    apb_operation(OP_READ_REFUSED, address, 32'h0, reason, unused);
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] unused;
    apb_operation(OP_READ_EXPECT, address, expected, name, unused);
  endtask

  task automatic apb_expect_read_error(input bit [11:0] address);
    bit [31:0] unused;
    apb_operation(OP_READ_ERROR, address, 32'h0, "unmapped address", unused);
  endtask

  task automatic read_map_slice(output bit [31:0] data);
    apb_operation(OP_MAP_READ, ADDR_MAP_DATA, 32'h0, "", data);
  endtask

  task automatic do_check_registers(input string when);
    reg_expect(ADDR_LATENCY, reg_latency, {"LATENCY ", when});
    reg_expect(ADDR_SEARCH_CYCLES, reg_search_cycles, {"SEARCH_CYCLES ", when});
    reg_expect(ADDR_SEARCH_THRESHOLD, reg_search_threshold, {"SEARCH_THRESHOLD ", when});
    reg_expect(ADDR_SETTLE, reg_settle, {"SETTLE ", when});
    reg_expect(ADDR_DWELL, reg_dwell, {"DWELL ", when});
    reg_expect(ADDR_SWEEP_RANGE, reg_sweep_range, {"SWEEP_RANGE ", when});
    reg_expect(ADDR_SOURCE, reg_source, {"SOURCE ", when});
    reg_expect(ADDR_PRBS_SEED, reg_prbs_seed, {"PRBS_SEED ", when});
    reg_expect(ADDR_PAT_RANGE, reg_pat_range, {"PAT_RANGE ", when});
    reg_expect(ADDR_IRQ_STATUS, reg_irq_status, {"IRQ_STATUS ", when});
    reg_expect(ADDR_IRQ_ENABLE, reg_irq_enable, {"IRQ_ENABLE ", when});
    reg_expect(ADDR_PAT_INDEX, reg_pat_index, {"PAT_INDEX ", when});
    reg_expect(ADDR_MAP_INDEX, reg_map_index, {"MAP_INDEX ", when});
    for (int dq = 0; dq < 32; dq++)
      reg_expect(ADDR_NOMINAL + 4*dq, reg_nominal[dq], $sformatf("NOMINAL[%0d] %s", dq, when));
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // COMMANDS
  // A range whose last value is below its first holds the first alone
  function automatic int last_of(input int first, input int last);
    return last < first ? first : last;
  endfunction

  function automatic void build_sweep();
    bit [31:0] range;
    point_t    point;
    range = run_sweep_range;
    sweep_points.delete();
    sweep_steps.delete();
    for (int dq = range[2:0]; dq <= last_of(range[2:0], range[5:3]); dq++)
      for (int eye = range[6]; eye <= last_of(range[6], range[7]); eye++)
        for (int vref = range[21:18]; vref <= last_of(range[21:18], range[25:22]); vref++)
          for (int delay = range[12:8]; delay <= last_of(range[12:8], range[17:13]); delay++) begin
            point.dq = dq;
            point.eye = eye;
            point.vref = vref;
            point.delay = delay;
            sweep_points.push_back(point);
          end
    if (sweep_points.size() == 0)
      fail("bench sweep range is empty");
    for (int p = 0; p < sweep_points.size(); p++) begin
      if (p > 0 && (sweep_points[p].dq != sweep_points[p-1].dq || sweep_points[p].eye != sweep_points[p-1].eye))
        sweep_steps.push_back('{restore: 1'b1, point: 16'(p - 1)});
      sweep_steps.push_back('{restore: 1'b0, point: 16'(p)});
    end
    sweep_steps.push_back('{restore: 1'b1, point: 16'(sweep_points.size() - 1)});
  endfunction

  function automatic void arm_command(input int code);
    run_latency = reg_latency;
    run_dwell = reg_dwell;
    run_sweep_range = reg_sweep_range;
    run_source = reg_source;
    run_prbs_seed = reg_prbs_seed;
    run_pat_range = reg_pat_range;
    for (int dq = 0; dq < 32; dq++)
      run_nominal[dq] = reg_nominal[dq];
    if (code == CMD_SWEEP)
      build_sweep();
    load_expected = (code == CMD_CLEAR_MAP) ? 0 : 16;
    for (int channel = 0; channel < 4; channel++) begin
      load_count[channel] = 0;
      step_index[channel] = 0;
      open_point[channel] = -1;
      final_seen[channel] = 0;
      points_seen[channel] = 0;
    end
    sweep_stopped = 0;
    command_stop_requested = 0;
    stream_rises_at_issue = stream_rises;
    measure_first = -1;
    measure_last = -1;
    measure_bursts = 0;
    data_check_on = (code == CMD_SEARCH || code == CMD_SWEEP);
    command_code = code;
  endfunction

  // Shortest run of a command in ck_f cycles, from its nominal load and one window or pass
  function automatic int command_min_cycles(input int code);
    case (code)
      CMD_LOAD_NOMINAL: return 64 + int'(reg_settle);
      CMD_SEARCH:       return 64 + int'(reg_settle) + int'(reg_latency) + 8 + int'(reg_search_cycles);
      CMD_SWEEP:        return 64 + int'(reg_settle) + int'(reg_dwell);
      CMD_CLEAR_MAP:    return 256;
      default:          return 0;
    endcase
  endfunction

  task automatic do_command(input int code);
    bit [31:0] unused;
    bit [31:0] status;
    bit        may_have_ended;
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    may_have_ended = real'(command_min_cycles(code)) * period_ns < 20.0 * pclk_ns;
    arm_command(code);
    apb_operation(OP_WRITE, ADDR_CMD, code, "(a command the engine should accept)", unused);
    if (!status_after_command)
      return;

    // The next STATUS read shows the command, or its end where it can be that short
    read_status(status);
    if (status[0] ? status[3:1] != code : !may_have_ended)
      fail($sformatf("STATUS reads %h right after the write of command %0d completed", status, code));
    note_check();
  endtask

  task automatic command_refused(input int code, input string reason);
    reg_write_refused(ADDR_CMD, code, reason);
  endtask

  task automatic command_stop();
    command_stop_requested = 1;
    reg_write(ADDR_CMD, CMD_STOP);
  endtask

  // Polls until the command has ended, then closes its bookkeeping
  task automatic do_wait_command_end(input int limit_us);
    bit [31:0] status;
    bit [31:0] irq_status;
    longint    limit_cycles;
    longint    start;
    limit_cycles = longint'(real'(limit_us) * 1000.0 / period_ns);
    start = ck_f_cycles;
    forever begin
      reg_read(ADDR_IRQ_STATUS, irq_status);
      if (irq_status[0]) begin
        read_status(status);
        if (!status[0])
          break;
      end
      if (ck_f_cycles - start > limit_cycles)
        fail($sformatf("command %0d did not end within %0d us", command_code, limit_us));
    end
    reg_irq_status = 1;
    wait_ck_f(16);
    close_command();
  endtask

  function automatic void close_command();
    longint streams;
    streams = stream_rises - stream_rises_at_issue;
    if (phy_wvalid != 4'h0)
      fail("phy_wvalid still high after the command ended");
    if ((command_code == CMD_SEARCH || command_code == CMD_SWEEP) && streams != 1)
      fail($sformatf("command %0d made %0d streams, expected one", command_code, streams));
    if (command_code == CMD_LOAD_NOMINAL && streams != 0)
      fail("LOAD_NOMINAL made a stream");
    if (command_code == CMD_CLEAR_MAP && streams != 0)
      fail("CLEAR_MAP made a stream");
    for (int channel = 0; channel < 4; channel++) begin
      if (load_count[channel] != load_expected)
        fail($sformatf("channel %0d: %0d nominal load transfers, expected %0d", channel, load_count[channel], load_expected));
      if (command_code == CMD_SWEEP) begin
        if (!final_seen[channel])
          fail($sformatf("channel %0d: sweep ended after %0d of %0d sideband steps without its final restore",
                         channel, step_index[channel], sweep_steps.size()));
        if (!sweep_stopped && step_index[channel] != sweep_steps.size())
          fail($sformatf("channel %0d: sweep ended after %0d of %0d sideband steps", channel, step_index[channel],
                         sweep_steps.size()));
      end
    end
    if (command_code == CMD_SWEEP || command_code == CMD_SEARCH || command_code == CMD_LOAD_NOMINAL)
      if (!u_device.all_nominal())
        fail("PHY is not on its nominal codes after the command");
    checks += 4;
    data_check_on = 0;
    command_code = 0;
  endfunction

  // SIDEBAND ORDER AND MAP BOOKKEEPING
  function automatic void map_point_start(input int channel, input int p);
    point_t point;
    int     position;
    point = sweep_points[p];
    position = map_position(2*channel + point.eye, {point.dq, point.delay}, point.vref);
    map_pending[position] = 1;
    map_addition[position] = u_device.point_fails(channel, point.dq, point.eye, point.vref, point.delay)
                             ? 2*run_dwell : 0;
  endfunction

  function automatic void map_point_done(input int channel, input int p);
    point_t point;
    int     position;
    point = sweep_points[p];
    position = map_position(2*channel + point.eye, {point.dq, point.delay}, point.vref);
    map_previous[position] = map_value[position];
    map_value[position] = saturate(map_value[position] + map_addition[position]);
    map_pending[position] = 0;
    map_done_ps[position] = now_ps();
  endfunction

  function automatic string describe(input bit restore, input int dq, input int eye, input int delay, input int vref);
    return $sformatf("%s DQ %0d eye %0d delay %0d Vref %0d", restore ? "restore" : "point", dq, eye, delay, vref);
  endfunction

  function automatic void take_transfer(input int channel, input int dq, input int eye, input int delay, input int vref,
                                        input bit streaming);
    int     device_dq;
    int     pair;
    step_t  step;
    point_t point;
    int     expected_delay;
    int     expected_vref;

    device_dq = 8*channel + dq;
    if (trace && channel == 0)
      $display("%0t sideband %s", $realtime, describe(0, dq, eye, delay, vref));
    if (command_code == 0)
      fail($sformatf("channel %0d sideband transfer (%s) with no command running", channel,
                     describe(0, dq, eye, delay, vref)));

    // Nominal load, DQ 0 eye 0 first and DQ 7 eye 1 last
    if (load_count[channel] < load_expected) begin
      pair = 2*dq + eye;
      if (pair != load_count[channel])
        fail($sformatf("channel %0d nominal load transfer %0d is DQ %0d eye %0d, expected DQ %0d eye %0d", channel,
                       load_count[channel], dq, eye, load_count[channel] / 2, load_count[channel] % 2));
      if (delay != nominal_delay(run_nominal[device_dq]) || vref != nominal_vref(run_nominal[device_dq], eye))
        fail($sformatf("channel %0d nominal load of DQ %0d eye %0d sends delay %0d Vref %0d, NOMINAL holds %0d and %0d",
                       channel, dq, eye, delay, vref, nominal_delay(run_nominal[device_dq]),
                       nominal_vref(run_nominal[device_dq], eye)));
      if (command_code != CMD_LOAD_NOMINAL && !streaming)
        fail($sformatf("channel %0d nominal load transfer taken while phy_wvalid is low", channel));
      load_count[channel]++;
      note_check();
      return;
    end

    if (command_code != CMD_SWEEP)
      fail($sformatf("channel %0d transfer (%s) after the nominal load of command %0d", channel,
                     describe(0, dq, eye, delay, vref), command_code));
    if (final_seen[channel])
      fail($sformatf("channel %0d transfer (%s) after the final restore", channel, describe(0, dq, eye, delay, vref)));

    // Sweep steps in the order of the specification
    if (step_index[channel] < sweep_steps.size()) begin
      step = sweep_steps[step_index[channel]];
      point = sweep_points[step.point];
      expected_delay = step.restore ? nominal_delay(run_nominal[8*channel + point.dq]) : int'(point.delay);
      expected_vref = step.restore ? nominal_vref(run_nominal[8*channel + point.dq], point.eye) : int'(point.vref);
      if (dq == point.dq && eye == point.eye && delay == expected_delay && vref == expected_vref) begin
        if (open_point[channel] >= 0)
          map_point_done(channel, open_point[channel]);
        open_point[channel] = -1;
        if (!step.restore) begin
          open_point[channel] = step.point;
          map_point_start(channel, step.point);
          points_seen[channel]++;
        end
        step_index[channel]++;
        if (step_index[channel] == sweep_steps.size())
          final_seen[channel] = 1;
        else if (!streaming)
          fail($sformatf("channel %0d sweep transfer (%s) taken while phy_wvalid is low", channel,
                         describe(step.restore, dq, eye, delay, vref)));
        note_check();
        return;
      end
    end

    // After STOP, the restore of the point in progress ends the sweep
    if (command_stop_requested && open_point[channel] >= 0) begin
      point = sweep_points[open_point[channel]];
      if (dq == point.dq && eye == point.eye && delay == nominal_delay(run_nominal[8*channel + point.dq])
          && vref == nominal_vref(run_nominal[8*channel + point.dq], point.eye)) begin
        map_point_done(channel, open_point[channel]);
        open_point[channel] = -1;
        final_seen[channel] = 1;
        sweep_stopped = 1;
        note_check();
        return;
      end
    end

    step = sweep_steps[step_index[channel] < sweep_steps.size() ? step_index[channel] : sweep_steps.size() - 1];
    point = sweep_points[step.point];
    fail($sformatf("channel %0d sideband step %0d: got %s, expected %s", channel, step_index[channel],
                   describe(0, dq, eye, delay, vref),
                   describe(step.restore, point.dq, point.eye,
                            step.restore ? nominal_delay(run_nominal[8*channel + point.dq]) : point.delay,
                            step.restore ? nominal_vref(run_nominal[8*channel + point.dq], point.eye) : point.vref)));
  endfunction

  // Sideband values are held in mid-cycle, as in the device model
  bit [3:0]  sb_valid_held;
  bit [11:0] sb_dq_held;
  bit [3:0]  sb_eye_held;
  bit [19:0] sb_delay_held;
  bit [15:0] sb_vref_held;
  bit [3:0]  phy_wvalid_held;

  always @(negedge ck_f) begin
    sb_valid_held = sb_valid;
    sb_dq_held = sb_dq;
    sb_eye_held = sb_eye;
    sb_delay_held = sb_delay;
    sb_vref_held = sb_vref;
    phy_wvalid_held = phy_wvalid;
    cmd_valid_held = cmd_valid;
    cmd_op_held = cmd_op;
  end

  // Stop transfers of channel 0, the last port event of a search or a sweep
  bit [3:0]  cmd_valid_held;
  bit [7:0]  cmd_op_held;
  longint    stop_transfers = 0;
  longint    stop_transfer_ps = 0;
  longint    stop_transfer_cycle = 0;
  int        follow_code = 0;                    // command armed at the next stop transfer
  longint    load_start_cycle = 0;               // first nominal load transfer of LOAD_NOMINAL
  longint    sideband_cycle = 0;                 // ck_f edges at the last rising edge of sb_clk

  // A command written back to back with a search is armed here, because its transfers can start
  // before its CMD write completes
  always @(posedge cmd_clk) begin
    if (rst_n && cmd_valid_held[0] && cmd_op_held[1:0] == 2'd2) begin
      stop_transfers++;
      stop_transfer_ps = now_ps();
      stop_transfer_cycle = ck_f_cycles;
      if (follow_code != 0) begin
        close_command();
        arm_command(follow_code);
        follow_code = 0;
      end
    end
  end

  always @(posedge sb_clk) begin
    sideband_cycle = ck_f_cycles;
    if (rst_n && sb_valid_held[0] && command_code == CMD_LOAD_NOMINAL && load_count[0] == 0)
      load_start_cycle = ck_f_cycles;
    if (rst_n && sb_valid_held != 4'h0)
      for (int channel = 0; channel < 4; channel++)
        if (sb_valid_held[channel])
          take_transfer(channel, sb_dq_held[3*channel +: 3], sb_eye_held[channel], sb_delay_held[5*channel +: 5],
                        sb_vref_held[4*channel +: 4], phy_wvalid_held == 4'hF);
  end

  // A running command is cut by rst_n, and its last point may or may not have been added
  always @(negedge rst_n) begin
    command_code = 0;
    data_check_on = 0;
  end

  always @(negedge apb_presetn) begin
    mirror_defaults();
  end

  // WRITE DATA REFERENCE
  function automatic void check_write_data();
    bit [14:0] seed;
    bit [31:0] expected;
    bit        value;
    longint    n;
    int        pattern;
    int        first;
    int        last;

    first = int'(run_pat_range[5:0]);
    last = int'(run_pat_range[13:8]);
    pattern = last >= first ? first + int'(stream_cycle % (last - first + 1)) : first;
    for (int dq = 0; dq < 32; dq++) begin
      seed = {run_prbs_seed[8:0], 5'(dq), 1'b1};
      for (int ui = 0; ui < 32; ui++) begin
        n = 32*stream_cycle + ui;
        value = n < 15 ? seed[14 - n] : prbs_history[dq][13] ^ prbs_history[dq][14];
        prbs_history[dq] = {prbs_history[dq][13:0], value};
        expected[ui] = value;
      end
      if (run_source[dq]) begin
        if (!pattern_known[pattern])
          fail($sformatf("bench: pattern %0d used before it was written", pattern));
        expected = pattern_word[pattern][dq];
      end
      if (phy_wdata[32*dq +: 32] != expected)
        fail($sformatf("stream cycle %0d DQ %0d (%s): phy_wdata %h, expected %h", stream_cycle, dq,
                       run_source[dq] ? "pattern" : "PRBS", phy_wdata[32*dq +: 32], expected));
    end
    checks++;
  endfunction

  always @(posedge ck_f) begin
    ck_f_cycles++;
    if (phy_wvalid != 4'h0) begin
      if (!stream_active) begin
        stream_active = 1;
        stream_cycle = 0;
        stream_rises++;
        stream_rise_cycle = ck_f_cycles;
        if (trace)
          $display("%0t stream %0d rises, command %0d", $realtime, stream_rises, command_code);
        if (rst_n && command_code == 0)
          fail("phy_wvalid rose with no command running");
      end
      if (data_check_on && rst_n)
        check_write_data();
      if (command_code == CMD_SWEEP) begin
        if (measure_first < 0)
          measure_first = ck_f_cycles;
        measure_last = ck_f_cycles;
        measure_bursts += 2 * $countones(phy_wvalid);
      end
      stream_cycle++;
      last_wdata = phy_wdata;
      wdata_known = 1;
    end else begin
      if (stream_active) begin
        stream_active = 0;
        stream_last_length = stream_cycle;
        stream_end_cycle = ck_f_cycles;
        if (trace)
          $display("%0t stream %0d falls after %0d cycles", $realtime, stream_rises, stream_cycle);
      end
      if (wdata_known && phy_wdata != last_wdata) begin
        for (int dq = 0; dq < 32; dq++)
          if (phy_wdata[32*dq +: 32] != last_wdata[32*dq +: 32] && late_failures == 0)
            fail_later($sformatf("phy_wdata of DQ %0d changed from %h to %h while phy_wvalid is low, %0d cycles after stream %0d",
                           dq, last_wdata[32*dq +: 32], phy_wdata[32*dq +: 32], ck_f_cycles - stream_end_cycle,
                           stream_rises));
        last_wdata = phy_wdata;
      end
    end
  end

  // DEVICE SET-UP
  // Nominal codes sit inside a band so that one sweep range crosses every eye
  task automatic do_program_eyes(input int delay_centre, input int vref_centre);
    for (int dq = 0; dq < 32; dq++) begin
      u_device.delay_nominal[dq] = 5'(delay_centre + random_range(-2, 2));
      for (int eye = 0; eye < 2; eye++) begin
        u_device.vref_nominal[dq][eye] = 4'(vref_centre + random_range(-1, 1));
        u_device.eye_delay_span[dq][eye] = random_range(2, 3);
        u_device.eye_vref_span[dq][eye] = random_range(1, 2);
        u_device.eye_diamond[dq][eye] = random_range(0, 2) == 0;
      end
      u_device.delay_code[dq] = u_device.delay_nominal[dq] + 5'd9;
      u_device.vref_code[dq][0] = u_device.vref_nominal[dq][0] + 4'd5;
      u_device.vref_code[dq][1] = u_device.vref_nominal[dq][1] + 4'd7;
      reg_write(ADDR_NOMINAL + 4*dq, {8'h00, u_device.vref_nominal[dq][1], u_device.vref_nominal[dq][0], 11'h000,
                                      u_device.delay_nominal[dq]});
    end
  endtask

  task automatic do_write_nominal_registers();
    for (int dq = 0; dq < 32; dq++)
      reg_write(ADDR_NOMINAL + 4*dq, {8'h00, u_device.vref_nominal[dq][1], u_device.vref_nominal[dq][0], 11'h000,
                                      u_device.delay_nominal[dq]});
  endtask

  function automatic void set_return_latency(input int latency, input int offsets [4]);
    for (int channel = 0; channel < 4; channel++)
      u_device.return_latency[channel] = 16*(latency + 3) + offsets[channel];
  endfunction

  // PATTERN BUFFER ACCESS
  task automatic do_write_patterns(input int first, input int count);
    bit [31:0] data;
    reg_write(ADDR_PAT_INDEX, first << 5);
    for (int word = 0; word < 32*count; word++) begin
      data = bench_random();
      reg_write(ADDR_PAT_DATA, data);
    end
  endtask

  task automatic do_check_patterns(input int first, input int count);
    bit [31:0] data;
    int        pattern;
    reg_write(ADDR_PAT_INDEX, first << 5);
    for (int word = 0; word < 32*count; word++) begin
      pattern = first + word / 32;
      reg_read(ADDR_PAT_DATA, data);
      if (data != pattern_word[pattern][word % 32])
        fail($sformatf("pattern %0d word %0d reads %h, expected %h", pattern, word % 32, data,
                       pattern_word[pattern][word % 32]));
      note_check();
    end
  endtask

  // EYE MAP ACCESS
  function automatic void check_map_slice(input bit [12:0] index, input bit [31:0] data, input longint read_start_ps);
    int     position;
    int     value;
    bit     allowed;
    int     sram;
    int     word;
    sram = int'(index[12:10]);
    word = int'(index[9:2]);
    for (int b = 0; b < 4; b++) begin
      position = map_position(sram, word, 4*index[1:0] + b);
      value = int'(data[8*b +: 8]);
      allowed = value == map_value[position];
      if (map_pending[position] && map_addition[position] != 0
          && value == saturate(map_value[position] + map_addition[position])) begin
        allowed = 1;
        map_reads_updated++;
      end
      if (map_done_ps[position] >= read_start_ps) begin
        allowed |= value == map_previous[position];
        map_reads_racing++;
        if (value != map_previous[position] && value == map_value[position])
          map_reads_updated++;
      end
      if (!allowed)
        fail($sformatf("eye map channel %0d eye %0d DQ %0d delay %0d Vref %0d reads %0d, expected %0d",
                       sram / 2, sram % 2, word / 32, word % 32, 4*index[1:0] + b, value, map_value[position]));
    end
    checks++;
  endfunction

  task automatic do_check_map_box(input int sram, input int dq, input int delay_first, input int delay_last,
                               input int vref_first, input int vref_last);
    bit [31:0] data;
    for (int delay = delay_first; delay <= delay_last; delay++) begin
      reg_write(ADDR_MAP_INDEX, (sram << 10) | (dq << 7) | (delay << 2) | (vref_first / 4));
      for (int slice = vref_first / 4; slice <= vref_last / 4; slice++)
        read_map_slice(data);
    end
  endtask

  // Reads every byte of the last sweep's range on every channel
  task automatic do_check_sweep_map();
    bit [31:0] range;
    range = run_sweep_range;
    for (int channel = 0; channel < 4; channel++)
      for (int eye = range[6]; eye <= last_of(range[6], range[7]); eye++)
        for (int dq = range[2:0]; dq <= last_of(range[2:0], range[5:3]); dq++)
          do_check_map_box(2*channel + eye, dq, range[12:8], last_of(range[12:8], range[17:13]), range[21:18],
                           last_of(range[21:18], range[25:22]));
  endtask

  // Takes the value read for every byte left uncertain by a reset
  task automatic do_resolve_map_box(input int sram, input int dq, input int delay_first, input int delay_last,
                                    input int vref_first, input int vref_last);
    bit [31:0] data;
    int        position;
    for (int delay = delay_first; delay <= delay_last; delay++) begin
      reg_write(ADDR_MAP_INDEX, (sram << 10) | (dq << 7) | (delay << 2) | (vref_first / 4));
      for (int slice = vref_first / 4; slice <= vref_last / 4; slice++) begin
        read_map_slice(data);
        for (int b = 0; b < 4; b++) begin
          position = map_position(sram, {dq[2:0], delay[4:0]}, 4*slice + b);
          if (map_pending[position]) begin
            map_value[position] = data[8*b +: 8];
            map_pending[position] = 0;
          end
        end
      end
    end
  endtask

  function automatic void map_model_clear();
    for (int position = 0; position < 32768; position++) begin
      map_value[position] = 0;
      map_previous[position] = 0;
      map_addition[position] = 0;
      map_pending[position] = 0;
      map_done_ps[position] = 0;
    end
  endfunction

  task automatic do_clear_map();
    do_command(CMD_CLEAR_MAP);
    do_wait_command_end(20);
    map_model_clear();
  endtask

  // SEARCH AND SWEEP
  task automatic do_search(input int latency, input int offsets [4], input int expected_state [4]);
    bit [31:0] status;
    bit [31:0] lock_offset;
    if (reg_latency != latency)
      reg_write(ADDR_LATENCY, latency);
    set_return_latency(latency, offsets);
    do_command(CMD_SEARCH);
    do_wait_command_end(200);
    read_status(status);
    reg_read(ADDR_LOCK_OFFSET, lock_offset);
    for (int channel = 0; channel < 4; channel++) begin
      if (status[8 + 2*channel +: 2] != expected_state[channel])
        fail($sformatf("search at L %0d: channel %0d lock state %0d, expected %0d (offset %0d)", latency, channel,
                       status[8 + 2*channel +: 2], expected_state[channel], offsets[channel]));
      if (expected_state[channel] == LOCK_LOCKED && lock_offset[5*channel +: 5] != offsets[channel])
        fail($sformatf("search at L %0d: channel %0d locked at offset %0d, expected %0d", latency, channel,
                       lock_offset[5*channel +: 5], offsets[channel]));
    end
    if (status[21:16] != latency)
      fail($sformatf("STATUS records L %0d for the search, expected %0d", status[21:16], latency));
    checks += 5;
  endtask

  task automatic do_sweep(input bit [31:0] range, input int settle, input int dwell, input bit check_map);
    if (reg_sweep_range != range)
      reg_write(ADDR_SWEEP_RANGE, range);
    if (reg_settle != settle)
      reg_write(ADDR_SETTLE, settle);
    if (reg_dwell != dwell)
      reg_write(ADDR_DWELL, dwell);
    do_command(CMD_SWEEP);
    do_wait_command_end(2000);
    if (check_map)
      do_check_sweep_map();
  endtask

  task automatic do_check_locks(input int expected_state [4], input string when);
    bit [31:0] status;
    read_status(status);
    for (int channel = 0; channel < 4; channel++)
      if (status[8 + 2*channel +: 2] != expected_state[channel])
        fail($sformatf("%s: channel %0d lock state %0d, expected %0d", when, channel, status[8 + 2*channel +: 2],
                       expected_state[channel]));
    note_check();
  endtask

  // RESET SEQUENCES
  task automatic do_power_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_ck_f(40);
    @(negedge pclk);
    apb_presetn = 1'b1;
    wait_ck_f(3);
    #(ck_f_high_ps * 1ps / 2);
    rst_n = 1'b1;
    wait_pclk(6);
  endtask

  task automatic do_common_setup(input int delay_centre, input int vref_centre);
    do_power_up();
    do_program_eyes(delay_centre, vref_centre);
    do_clear_map();
  endtask

  // STEP SERVER
  // The simulator builds a task again at every call. The longer steps run in
  // this one process, so that each is built once and the bench compiles quickly.
  localparam int STEP_WAIT_END      = 1;
  localparam int STEP_COMMAND       = 2;
  localparam int STEP_CLEAR_MAP     = 3;
  localparam int STEP_SEARCH        = 4;
  localparam int STEP_SWEEP         = 5;
  localparam int STEP_CHECK_LOCKS   = 6;
  localparam int STEP_MAP_BOX       = 7;
  localparam int STEP_SWEEP_MAP     = 8;
  localparam int STEP_RESOLVE_BOX   = 9;
  localparam int STEP_PROGRAM_EYES  = 10;
  localparam int STEP_NOMINAL       = 11;
  localparam int STEP_WRITE_PATTERN = 12;
  localparam int STEP_CHECK_PATTERN = 13;
  localparam int STEP_REGISTERS     = 14;
  localparam int STEP_POWER_UP      = 15;
  localparam int STEP_SETUP         = 16;

  bit          step_busy = 0;
  int          step_kind = 0;
  int          step_argument [6];
  int          step_offsets [4];
  int          step_states [4];
  string       step_name;

  initial begin
    forever begin
      wait (step_busy);
      case (step_kind)
        STEP_WAIT_END:      do_wait_command_end(step_argument[0]);
        STEP_COMMAND:       do_command(step_argument[0]);
        STEP_CLEAR_MAP:     do_clear_map();
        STEP_SEARCH:        do_search(step_argument[0], step_offsets, step_states);
        STEP_SWEEP:         do_sweep(step_argument[0], step_argument[1], step_argument[2], step_argument[3] != 0);
        STEP_CHECK_LOCKS:   do_check_locks(step_states, step_name);
        STEP_MAP_BOX:       do_check_map_box(step_argument[0], step_argument[1], step_argument[2], step_argument[3],
                                             step_argument[4], step_argument[5]);
        STEP_SWEEP_MAP:     do_check_sweep_map();
        STEP_RESOLVE_BOX:   do_resolve_map_box(step_argument[0], step_argument[1], step_argument[2], step_argument[3],
                                               step_argument[4], step_argument[5]);
        STEP_PROGRAM_EYES:  do_program_eyes(step_argument[0], step_argument[1]);
        STEP_NOMINAL:       do_write_nominal_registers();
        STEP_WRITE_PATTERN: do_write_patterns(step_argument[0], step_argument[1]);
        STEP_CHECK_PATTERN: do_check_patterns(step_argument[0], step_argument[1]);
        STEP_REGISTERS:     do_check_registers(step_name);
        STEP_POWER_UP:      do_power_up();
        STEP_SETUP:         do_common_setup(step_argument[0], step_argument[1]);
        default:            fail($sformatf("bench: unknown step %0d", step_kind));
      endcase
      step_busy = 0;
    end
  end

  task automatic run_step(input int kind);
    step_kind = kind;
    step_busy = 1;
    wait (!step_busy);
  endtask

  task automatic wait_command_end(input int limit_us);
    step_argument[0] = limit_us;
    run_step(STEP_WAIT_END);
  endtask

  task automatic command(input int code);
    step_argument[0] = code;
    run_step(STEP_COMMAND);
  endtask

  task automatic clear_map();
    run_step(STEP_CLEAR_MAP);
  endtask

  task automatic search(input int latency, input int offsets [4], input int expected_state [4]);
    step_argument[0] = latency;
    step_offsets = offsets;
    step_states = expected_state;
    run_step(STEP_SEARCH);
  endtask

  task automatic sweep(input bit [31:0] range, input int settle, input int dwell, input bit check_map);
    step_argument[0] = range;
    step_argument[1] = settle;
    step_argument[2] = dwell;
    step_argument[3] = check_map;
    run_step(STEP_SWEEP);
  endtask

  task automatic check_locks(input int expected_state [4], input string when);
    step_states = expected_state;
    step_name = when;
    run_step(STEP_CHECK_LOCKS);
  endtask

  task automatic check_map_box(input int sram, input int dq, input int delay_first, input int delay_last,
                               input int vref_first, input int vref_last);
    step_argument = '{sram, dq, delay_first, delay_last, vref_first, vref_last};
    run_step(STEP_MAP_BOX);
  endtask

  task automatic check_sweep_map();
    run_step(STEP_SWEEP_MAP);
  endtask

  task automatic resolve_map_box(input int sram, input int dq, input int delay_first, input int delay_last,
                                 input int vref_first, input int vref_last);
    step_argument = '{sram, dq, delay_first, delay_last, vref_first, vref_last};
    run_step(STEP_RESOLVE_BOX);
  endtask

  task automatic program_eyes(input int delay_centre, input int vref_centre);
    step_argument[0] = delay_centre;
    step_argument[1] = vref_centre;
    run_step(STEP_PROGRAM_EYES);
  endtask

  task automatic write_nominal_registers();
    run_step(STEP_NOMINAL);
  endtask

  task automatic write_patterns(input int first, input int count);
    step_argument[0] = first;
    step_argument[1] = count;
    run_step(STEP_WRITE_PATTERN);
  endtask

  task automatic check_patterns(input int first, input int count);
    step_argument[0] = first;
    step_argument[1] = count;
    run_step(STEP_CHECK_PATTERN);
  endtask

  task automatic check_registers(input string when);
    step_name = when;
    run_step(STEP_REGISTERS);
  endtask

  task automatic power_up();
    run_step(STEP_POWER_UP);
  endtask

  task automatic common_setup(input int delay_centre, input int vref_centre);
    step_argument[0] = delay_centre;
    step_argument[1] = vref_centre;
    run_step(STEP_SETUP);
  endtask

  // TESTS
  task automatic test_workload();
    int        offsets [4] = '{3, 12, 17, 30};
    int        locked [4] = '{1, 1, 1, 1};
    real       bursts_per_cycle;

    common_setup(16, 8);
    write_patterns(14, 4);
    reg_write(ADDR_SEARCH_CYCLES, 128);
    reg_write(ADDR_SEARCH_THRESHOLD, 120);
    search(4, offsets, locked);

    reg_write(ADDR_SOURCE, 32'h0F0F_00FF);
    reg_write(ADDR_PAT_RANGE, 32'h0000_110E);
    sweep(pack_range(0, 1, 0, 1, 13, 18, 6, 9), 8, 24, 1);

    bursts_per_cycle = real'(measure_bursts) / real'(measure_last - measure_first + 1);
    $display("FIGURE sweep_bursts_per_cycle %0.3f", bursts_per_cycle);
    $display("FIGURE cycles %0d", measure_last - measure_first + 1);
    if (bursts_per_cycle < 8.0)
      fail($sformatf("sweep wrote %0.3f bursts per cycle, the specification asks for 8.0", bursts_per_cycle));
  endtask

  task automatic test_restore();
    int offsets [4] = '{0, 7, 16, 25};
    int locked [4] = '{1, 1, 1, 1};

    common_setup(16, 8);
    reg_write(ADDR_SEARCH_CYCLES, 96);
    reg_write(ADDR_SEARCH_THRESHOLD, 90);
    search(3, offsets, locked);
    if (u_device.codes_off_nominal() != 0)
      fail("PHY codes are off nominal after the search");

    // A PHY left mid-sweep before the next command
    for (int dq = 0; dq < 32; dq += 3)
      u_device.delay_code[dq] = u_device.delay_nominal[dq] + 5'd6;
    sweep(pack_range(2, 3, 0, 1, 11, 21, 5, 11), 6, 12, 1);
    write_patterns(1, 3);
    reg_write(ADDR_SOURCE, 32'hAAAA_AAAA);
    reg_write(ADDR_PAT_RANGE, 32'h0000_0103);
    sweep(pack_range(6, 7, 1, 1, 12, 20, 6, 10), 4, 16, 1);
  endtask

  // RESET WINDOWS
  // Reads set up on the first seven pclk edges after the release of apb_presetn were seen stale in
  // either order of release, three for the pclk reset and four for the first status round. The limit
  // allows one edge more for a reset synchronizer that resolves late.
  localparam int STALE_EDGES   = 8;
  localparam int REFUSAL_EDGES = 4;              // rst_n refusal window after its release

  task automatic test_reset_core();
    localparam int CORE_REFUSAL_EDGES = 3;       // refused from this setup edge after the fall of rst_n
    int        offsets [4] = '{2, 11, 19, 27};
    int        locked [4] = '{1, 1, 1, 1};
    int        none [4] = '{0, 0, 0, 0};
    bit [31:0] interrupted_range;
    bit [31:0] unused;
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    int        seen;
    int        latest_refused;
    int        latest_served;
    int        earliest_refused;

    common_setup(16, 8);
    write_patterns(0, 4);
    reg_write(ADDR_SEARCH_CYCLES, 96);
    reg_write(ADDR_SEARCH_THRESHOLD, 90);
    search(5, offsets, locked);
    reg_write(ADDR_SOURCE, 32'h00FF_00FF);
    reg_write(ADDR_PAT_RANGE, 32'h0000_0300);
    interrupted_range = pack_range(0, 1, 0, 1, 10, 21, 5, 10);
    reg_write(ADDR_SWEEP_RANGE, interrupted_range);
    reg_write(ADDR_SETTLE, 8);
    reg_write(ADDR_DWELL, 24);
    command(CMD_SWEEP);

    // Mid-window on swept codes
    wait (points_seen[0] >= 30);
    while (u_device.codes_off_nominal() == 0) begin
      seen = points_seen[0];
      wait (points_seen[0] > seen);
    end
    wait_ck_f(8 + 12);

    // Core write in flight at the reset edge
    fork
      begin
        apb_access(1'b1, ADDR_CMD, CMD_LOAD_NOMINAL, unused, error, abandoned);
        if (abandoned || !error)
          fail("CMD write in flight at the fall of rst_n did not complete with PSLVERR");
      end
      begin
        wait (apb_psel && !apb_penable);
        @(posedge pclk);
        #(700ps);
        rst_n = 1'b0;
      end
    join
    note_check();

    // Inside the reset
    wait_pclk(4);
    reg_read_refused(ADDR_PAT_DATA, "core access during rst_n");
    reg_write_refused(ADDR_MAP_DATA, 32'h1234_5678, "core access during rst_n");
    reg_expect(ADDR_MAP_INDEX, reg_map_index, "MAP_INDEX after a refused write");
    reg_expect(ADDR_LATENCY, 5, "LATENCY during rst_n");
    reg_expect(ADDR_SOURCE, 32'h00FF_00FF, "SOURCE during rst_n");
    reg_write(ADDR_MAP_INDEX, (sweep_points[0].eye << 10) | (sweep_points[0].dq << 7) | (sweep_points[0].delay << 2)
                              | (sweep_points[0].vref / 4));
    wait_ck_f(40);
    if (u_device.codes_off_nominal() == 0)
      fail("bench: the PHY is on nominal codes at the reset");

    // Release between pclk edges, then an access in the first cycle after the refusal window
    @(posedge pclk);
    #(pclk_low_ps * 1ps);
    rst_n = 1'b1;
    wait_pclk(4);
    read_map_slice(data);
    note_check();

    // Locks gone, PHY still on swept codes, contents kept
    check_locks(none, "after rst_n");
    command_refused(CMD_SWEEP, "no lock after rst_n");
    if (u_device.codes_off_nominal() == 0)
      fail("the PHY codes changed after rst_n, the refused LOAD_NOMINAL took effect");
    for (int eye = 0; eye < 2; eye++)
      for (int dq = 0; dq < 2; dq++)
        for (int channel = 0; channel < 4; channel++)
          resolve_map_box(2*channel + eye, dq, 10, 21, 5, 10);
    check_patterns(0, 4);

    // A new search loads the nominal codes first
    search(5, offsets, locked);
    sweep(pack_range(1, 1, 1, 1, 12, 20, 6, 9), 6, 10, 1);

    // Eye-map writes (trials 0 to 5) and pattern writes (6 to 11) started 0 to 5 pclk edges after
    // release. A refused one has no effect, and from the first cycle after the window every one works.
    latest_refused = 0;
    for (int trial = 0; trial < 12; trial++) begin
      bit pattern_kind;
      int edges;

      pattern_kind = trial >= 6;
      edges = trial % 6;
      if (pattern_kind) begin
        reg_write(ADDR_PAT_INDEX, (3 << 5) | (3 << 3));
        for (int slice = 0; slice < 7; slice++)
          reg_write(ADDR_PAT_DATA, bench_random());
      end else begin
        reg_write(ADDR_MAP_INDEX, (5 << 10) | (edges << 2));
        for (int slice = 0; slice < 3; slice++)
          reg_write(ADDR_MAP_DATA, bench_random());
      end
      rst_n = 1'b0;
      wait_ck_f(40);
      @(posedge pclk);
      #(pclk_high_ps * 1ps / 2);
      rst_n = 1'b1;
      wait_pclk(edges);
      data = bench_random();
      apb_access(1'b1, pattern_kind ? ADDR_PAT_DATA : ADDR_MAP_DATA, data, unused, error, abandoned);
      $display("%s write set up %0d pclk edges after release: %s", pattern_kind ? "pattern" : "eye-map", edges + 1,
               error ? "refused" : "done");
      if (!error)
        mirror_write(pattern_kind ? ADDR_PAT_DATA : ADDR_MAP_DATA, data);
      else if (edges >= REFUSAL_EDGES)
        fail($sformatf("%s write set up %0d pclk edges after the release of rst_n was refused",
                       pattern_kind ? "pattern" : "eye-map", edges + 1));
      else if (edges + 1 > latest_refused)
        latest_refused = edges + 1;
      if (pattern_kind) begin
        reg_expect(ADDR_PAT_INDEX, reg_pat_index, "PAT_INDEX after a write at the end of the refusal window");
        check_patterns(3, 1);
      end else begin
        reg_expect(ADDR_MAP_INDEX, reg_map_index, "MAP_INDEX after a write at the end of the refusal window");
        check_map_box(5, 0, edges, edges, 0, 15);
      end
    end
    $display("core writes refused up to pclk edge %0d after the release of rst_n, limit %0d", latest_refused,
             REFUSAL_EDGES);

    // Refusal from the fall of rst_n. Pattern reads that hit the read buffer run back to back, and
    // the fall steps over one pclk period against them.
    latest_served = 0;
    earliest_refused = 100;
    for (int trial = 0; trial < 8; trial++) begin
      longint fall_edge;
      bit     fallen;

      reg_write(ADDR_PAT_INDEX, (2 << 5) | (1 << 3));
      reg_expect(ADDR_PAT_DATA, pattern_word[2][8], "pattern 2 word 8");
      fallen = 0;
      fall_edge = 0;
      fork
        begin
          wait (apb_psel && !apb_penable);
          @(posedge pclk);
          wait_pclk(1 + trial % 2);
          #((2*trial + 1) * (pclk_high_ps + pclk_low_ps) / 16 * 1ps);
          rst_n = 1'b0;
          fall_edge = pclk_edges;
          fallen = 1;
        end
        for (int read = 0; read < 7; read++) begin
          bit [31:0] expected;
          int        edges;

          expected = pattern_word[2][reg_pat_index[4:0]];
          apb_access(1'b0, ADDR_PAT_DATA, 32'h0, data, error, abandoned);
          edges = fallen ? int'(setup_edge - fall_edge) : 0;
          if (abandoned)
            fail("pattern read abandoned at the fall of rst_n");
          if (!error) begin
            if (data != expected)
              fail_later($sformatf("pattern read set up %0d pclk edges after the fall of rst_n returned %h, expected %h",
                                   edges, data, expected));
            if (edges >= CORE_REFUSAL_EDGES)
              fail_later($sformatf("pattern read set up %0d pclk edges after the fall of rst_n was served", edges));
            if (edges > latest_served)
              latest_served = edges;
            reg_pat_index = (reg_pat_index + 1) & 32'h7FF;
          end else begin
            if (data != 0)
              fail_later($sformatf("refused pattern read returned %h", data));
            if (edges < earliest_refused)
              earliest_refused = edges;
          end
          note_check();
        end
      join
      wait_ck_f(40);
      @(posedge pclk);
      #(pclk_high_ps * 1ps / 2);
      rst_n = 1'b1;
      wait_pclk(6);
    end
    $display("core reads served up to pclk edge %0d after the fall of rst_n and refused from edge %0d, limit %0d",
             latest_served, earliest_refused, CORE_REFUSAL_EDGES);

    // Resets just after a stream rises or falls, while its start or stop transfer may be pending.
    // The port checks fail on any transfer that comes out after the release.
    reg_write(ADDR_SEARCH_CYCLES, 32);
    status_after_command = 0;
    for (int trial = 0; trial < 8; trial++) begin
      command(CMD_SEARCH);
      wait (phy_wvalid != 4'h0);
      if (trial >= 4)
        wait (phy_wvalid == 4'h0);
      wait_ck_f(trial % 4);
      rst_n = 1'b0;
      wait_ck_f(40);
      @(posedge pclk);
      #(pclk_high_ps * 1ps / 2);
      rst_n = 1'b1;
      wait_pclk(6);
    end
    check_locks(none, "after resets at stream edges");

    // Resets while a sideband transfer (trials 0 to 3), a start transfer (4, 5) or a stop
    // transfer (6, 7) is on the port. The port checks see each valid fall on its own clock.
    // The command write may still be waiting for its answer at the reset, so it may be refused.
    for (int trial = 0; trial < 8; trial++) begin
      arm_command(trial < 4 ? CMD_LOAD_NOMINAL : CMD_SEARCH);
      fork
        begin
          apb_access(1'b1, ADDR_CMD, trial < 4 ? CMD_LOAD_NOMINAL : CMD_SEARCH, unused, error, abandoned);
          if (abandoned || (error && rst_n))
            fail("command refused before the reset");
        end
        begin
          if (trial < 4) begin
            wait (sb_valid != 4'h0);
            wait_ck_f(trial);
          end else if (trial < 6) begin
            wait (cmd_valid != 4'h0);
            wait_ck_f(trial % 2);
          end else begin
            wait (phy_wvalid != 4'h0);
            wait (phy_wvalid == 4'h0);
            wait (cmd_valid != 4'h0);
            wait_ck_f(trial % 2);
          end
          #(ck_f_high_ps * 1ps / 2);
          if ((trial < 4 && sb_valid == 4'h0) || (trial >= 4 && cmd_valid == 4'h0))
            fail("bench: the transfer ended before the reset");
          rst_n = 1'b0;
        end
      join
      wait_ck_f(40);
      @(posedge pclk);
      #(pclk_high_ps * 1ps / 2);
      rst_n = 1'b1;
      wait_pclk(6);
    end
    status_after_command = 1;

    // Pattern and eye-map writes waiting on the core at the fall of rst_n, 0 to 2 pclk edges
    // after their setup phase. One that falls with the setup phase cannot reach ck_f, so it
    // must be refused with no effect. Later ones may have been written before the fall.
    for (int trial = 0; trial < 6; trial++) begin
      bit        pattern_kind;
      int        edges;
      bit [31:0] written;
      bit [31:0] old_word [8];
      bit [31:0] new_word [8];
      bit        is_old;
      bit        is_new;
      string     outcome;

      pattern_kind = trial % 2 == 0;
      edges = trial / 2;
      if (pattern_kind) begin
        reg_write(ADDR_PAT_INDEX, ((trial / 2) << 5) | (1 << 3));
        for (int slice = 0; slice < 7; slice++)
          reg_write(ADDR_PAT_DATA, bench_random());
        for (int slice = 0; slice < 8; slice++) begin
          old_word[slice] = pattern_word[trial / 2][8 + slice];
          new_word[slice] = pattern_staging[slice];
        end
      end else begin
        reg_write(ADDR_MAP_INDEX, (6 << 10) | (7 << 7) | ((20 + trial) << 2));
        for (int slice = 0; slice < 3; slice++)
          reg_write(ADDR_MAP_DATA, bench_random());
        for (int slice = 0; slice < 4; slice++) begin
          for (int b = 0; b < 4; b++)
            old_word[slice][8*b +: 8] = map_value[map_position(6, {3'd7, 5'(20 + trial)}, 4*slice + b)];
          new_word[slice] = map_staging[slice];
        end
      end
      written = bench_random();
      new_word[pattern_kind ? 7 : 3] = written;

      fork
        apb_access(1'b1, pattern_kind ? ADDR_PAT_DATA : ADDR_MAP_DATA, written, unused, error, abandoned);
        begin
          wait (apb_psel && !apb_penable);
          @(posedge pclk);
          wait_pclk(edges);
          #(700ps);
          rst_n = 1'b0;
        end
      join
      if (abandoned || (edges == 0 && !error))
        fail($sformatf("%s write in flight at the fall of rst_n was not refused", pattern_kind ? "pattern" : "eye-map"));
      wait_ck_f(40);
      @(posedge pclk);
      #(pclk_high_ps * 1ps / 2);
      rst_n = 1'b1;
      wait_pclk(6);

      // A refused write leaves its index. The word holds the old contents or the new ones as a whole.
      if (!error)
        mirror_write(pattern_kind ? ADDR_PAT_DATA : ADDR_MAP_DATA, written);
      reg_expect(pattern_kind ? ADDR_PAT_INDEX : ADDR_MAP_INDEX, pattern_kind ? reg_pat_index : reg_map_index,
                 "index after a write cut by rst_n");
      is_old = 1;
      is_new = 1;
      if (pattern_kind) begin
        reg_write(ADDR_PAT_INDEX, ((trial / 2) << 5) | (1 << 3));
        for (int slice = 0; slice < 8; slice++) begin
          reg_read(ADDR_PAT_DATA, data);
          is_old &= data == old_word[slice];
          is_new &= data == new_word[slice];
          pattern_word[trial / 2][8 + slice] = data;
        end
      end else begin
        reg_write(ADDR_MAP_INDEX, (6 << 10) | (7 << 7) | ((20 + trial) << 2));
        for (int slice = 0; slice < 4; slice++) begin
          reg_read(ADDR_MAP_DATA, data);
          is_old &= data == old_word[slice];
          is_new &= data == new_word[slice];
          for (int b = 0; b < 4; b++)
            map_value[map_position(6, {3'd7, 5'(20 + trial)}, 4*slice + b)] = data[8*b +: 8];
        end
      end
      outcome = is_new ? "written" : is_old ? "not written" : "torn";
      $display("%s write with rst_n falling %0d pclk edges after its setup: %s, %s", pattern_kind ? "pattern" : "eye-map",
               edges, error ? "refused" : "done", outcome);
      if (!(error ? (is_old || (edges > 0 && is_new)) : is_new))
        fail($sformatf("%s word after a write cut by rst_n is neither the old nor the new word, or does not match the response",
                       pattern_kind ? "pattern" : "eye-map"));
      note_check();
    end
  endtask

  task automatic test_reset_status();
    localparam int FALLS       = 24;
    localparam int HOLD_EDGES  = 20;
    localparam int READS_AFTER = 6;
    // Over all offsets every read from 7 pclk edges after the fall returned 0, which is two snapshot
    // rounds. The limit allows one edge more in each round for a synchronizer that resolves late.
    localparam int RULE_EDGES  = 9;
    int        offsets [4];
    int        locked [4] = '{1, 1, 1, 1};
    int        latency;
    bit [31:0] old_status;
    bit [31:0] old_offset;
    bit [31:0] expected_status;
    bit [31:0] expected_offset;
    longint    period_ps;
    longint    offset_ps;
    longint    fall_edge;
    longint    release_edge;
    bit        fallen;
    bit        released;
    int        latest_reset;
    int        latest_old;

    common_setup(16, 8);
    reg_write(ADDR_SEARCH_CYCLES, 32);
    reg_write(ADDR_SEARCH_THRESHOLD, 32);
    reg_write(ADDR_SWEEP_RANGE, pack_range(0, 3, 0, 1, 8, 23, 4, 11));
    reg_write(ADDR_SETTLE, 4);
    reg_write(ADDR_DWELL, 16);
    period_ps = pclk_high_ps + pclk_low_ps;
    latest_reset = 0;
    latest_old = 0;

    // The fall steps by one pclk edge against the reads from one round to the next, over six edges.
    // Reads then start an odd or an even number of edges after it, and the fall meets every phase
    // of the snapshot handshake, whose request toggles every three edges.
    for (int fall = 0; fall < FALLS; fall++) begin
      int last_old;
      int first_reset;
      int first_read;
      int reads_after;
      int failures;

      // New locks each round, so that a value left from the round before shows
      latency = 2 + fall % 3;
      expected_offset = 0;
      for (int channel = 0; channel < 4; channel++) begin
        offsets[channel] = 1 + (4 + 7*channel + 5*fall) % 31;
        expected_offset |= offsets[channel] << (5*channel);
      end
      search(latency, offsets, locked);
      command(CMD_SWEEP);
      wait (points_seen[0] >= 2);

      // Values before the fall
      expected_status = {10'd0, 6'(latency), 8'h55, 4'd0, 3'(CMD_SWEEP), 1'b1};
      reg_read(ADDR_STATUS, old_status);
      reg_read(ADDR_LOCK_OFFSET, old_offset);
      if (old_status != expected_status || old_offset != expected_offset)
        fail($sformatf("STATUS %h and LOCK_OFFSET %h in mid-sweep, expected %h and %h", old_status, old_offset,
                       expected_status, expected_offset));

      offset_ps = (2*fall + 1) * period_ps / (2*FALLS);
      fallen = 0;
      released = 0;
      last_old = 0;
      first_reset = 0;
      first_read = 0;
      reads_after = 0;
      failures = late_failures;
      fork
        begin
          wait (apb_psel && !apb_penable);
          @(posedge pclk);
          wait_pclk(4 + fall % 6);
          #(offset_ps * 1ps);
          rst_n = 1'b0;
          fall_edge = pclk_edges;
          fallen = 1;
          wait_pclk(HOLD_EDGES);
          #(pclk_high_ps * 1ps / 2);
          rst_n = 1'b1;
          release_edge = pclk_edges;
          released = 1;
        end
        begin
          bit [11:0] address;
          bit [31:0] data;
          bit [31:0] old;
          bit        error;
          bit        abandoned;
          int        edges;
          string     name;

          for (int read = 0; reads_after < READS_AFTER; read++) begin
            address = read % 2 ? ADDR_LOCK_OFFSET : ADDR_STATUS;
            name = read % 2 ? "LOCK_OFFSET" : "STATUS";
            old = read % 2 ? old_offset : old_status;
            apb_access(1'b0, address, 32'h0, data, error, abandoned);
            edges = fallen ? int'(setup_edge - fall_edge) : 0;
            if (error || abandoned)
              fail_later($sformatf("%s read %0d pclk edges after the fall of rst_n completed with PSLVERR", name, edges));

            // Before the fall
            if (edges <= 0) begin
              if (data != old)
                fail_later($sformatf("%s reads %h before the fall of rst_n, expected %h", name, data, old));
              continue;
            end
            if (first_read == 0)
              first_read = edges;

            // After the release
            if (released && setup_edge > release_edge) begin
              if (data != 0)
                fail_later($sformatf("%s reads %h %0d pclk edges after the release of rst_n, expected 0 until a command",
                                     name, data, setup_edge - release_edge));
              reads_after++;
              continue;
            end

            // Inside the reset, whole old value or whole reset value
            if (data == old) begin
              last_old = edges;
              if (first_reset != 0)
                fail_later($sformatf("%s reads the old value %h %0d pclk edges after the fall of rst_n, after a read of 0",
                                     name, data, edges));
              else if (edges >= RULE_EDGES)
                fail_later($sformatf("%s reads the old value %h %0d pclk edges after the fall of rst_n, expected 0 from edge %0d",
                                     name, data, edges, RULE_EDGES));
            end else if (data == 0) begin
              if (first_reset == 0)
                first_reset = edges;
            end else begin
              fail_later($sformatf("%s reads %h %0d pclk edges after the fall of rst_n, neither the old value %h nor 0 (bits %h from the old)",
                                   name, data, edges, old, data ^ old));
            end
          end
        end
      join
      note_check();

      $display("rst_n falls %0d ps after a pclk edge: reads from edge %0d, old value up to edge %0d, 0 from edge %s, %0d failed reads",
               offset_ps, first_read, last_old, first_reset ? $sformatf("%0d", first_reset) : "none",
               late_failures - failures);
      if (first_reset > latest_reset)
        latest_reset = first_reset;
      if (last_old > latest_old)
        latest_old = last_old;
    end
    $display("STATUS and LOCK_OFFSET read old values up to pclk edge %0d after the fall of rst_n and 0 from edge %0d at the latest, limit %0d",
             latest_old, latest_reset, RULE_EDGES);
  endtask

  // BOTH RESETS
  localparam int ACCESS_KINDS  = 6;

  longint      both_apb_edge;                   // pclk edge before the release of apb_presetn
  longint      both_core_edge;                  // pclk edge before the release of rst_n, 0 while low
  bit [31:0]   both_old [2];                    // STATUS and LOCK_OFFSET before the falls
  bit          both_zero_seen [2];
  int          both_stale;                      // latest stale read, in pclk edges after apb_presetn
  int          both_refused;                    // latest refused core access, the same
  int          both_kind;

  // The access kind steps on at every call, so that each kind meets the first cycle after a release
  task automatic both_access();
    bit [11:0] address;
    bit [31:0] written;
    bit [31:0] data;
    bit        write;
    bit        error;
    bit        abandoned;
    bit        may_refuse;
    bit        must_be_zero;
    int        view;
    longint    apb_edges;
    longint    core_edges;
    string     name;
    string     when;

    case (both_kind % ACCESS_KINDS)
      0, 3:    address = ADDR_STATUS;
      1:       address = ADDR_LOCK_OFFSET;
      2:       address = ADDR_PAT_DATA;
      4:       address = ADDR_MAP_DATA;
      default: address = ADDR_SEARCH_THRESHOLD;
    endcase
    both_kind++;
    write = address == ADDR_MAP_DATA || address == ADDR_SEARCH_THRESHOLD;
    written = address == ADDR_SEARCH_THRESHOLD ? 32'(random_range(1, 1000)) : bench_random();
    apb_access(write, address, written, data, error, abandoned);

    apb_edges = setup_edge - both_apb_edge;
    core_edges = both_core_edge == 0 ? 0 : setup_edge - both_core_edge;
    case (address)
      ADDR_STATUS:      name = "STATUS read";
      ADDR_LOCK_OFFSET: name = "LOCK_OFFSET read";
      ADDR_PAT_DATA:    name = "PAT_DATA read";
      ADDR_MAP_DATA:    name = "MAP_DATA write";
      default:          name = "SEARCH_THRESHOLD write";
    endcase
    when = $sformatf("set up %0d pclk edges after the release of apb_presetn, %s", apb_edges,
                     core_edges == 0 ? "rst_n low" : $sformatf("%0d after the release of rst_n", core_edges));
    if (abandoned) begin
      fail_later($sformatf("%s %s was abandoned", name, when));
      return;
    end
    note_check();

    // Core accesses
    may_refuse = core_edges <= REFUSAL_EDGES || apb_edges <= STALE_EDGES;
    if (address == ADDR_PAT_DATA || address == ADDR_MAP_DATA) begin
      if (error) begin
        if (!may_refuse)
          fail_later($sformatf("%s %s was refused", name, when));
        if (data != 0)
          fail_later($sformatf("refused %s %s returned %h", name, when, data));
        if (apb_edges > both_refused)
          both_refused = apb_edges;
      end else if (address == ADDR_PAT_DATA) begin
        if (data != pattern_word[reg_pat_index[10:5]][reg_pat_index[4:0]])
          fail_later($sformatf("%s %s returned %h, expected %h", name, when, data,
                               pattern_word[reg_pat_index[10:5]][reg_pat_index[4:0]]));
        reg_pat_index = (reg_pat_index + 1) & 32'h7FF;
      end else begin
        mirror_write(ADDR_MAP_DATA, written);
      end
      return;
    end

    if (error) begin
      fail_later($sformatf("%s %s completed with PSLVERR", name, when));
      return;
    end
    if (write) begin
      mirror_write(address, written);
      return;
    end

    // STATUS and LOCK_OFFSET, whole old value or 0
    view = address == ADDR_LOCK_OFFSET;
    must_be_zero = apb_edges > STALE_EDGES;
    if (data == 0) begin
      both_zero_seen[view] = 1;
    end else if (data != both_old[view]) begin
      fail_later($sformatf("%s %s returned %h, neither the old value %h nor 0", name, when, data, both_old[view]));
    end else if (must_be_zero) begin
      fail_later($sformatf("%s %s returned the old value %h, expected 0", name, when, data));
    end else if (both_zero_seen[view]) begin
      fail_later($sformatf("%s %s returned the old value %h after a read of 0", name, when, data));
    end else if (apb_edges > both_stale) begin
      both_stale = apb_edges;
    end
  endtask

  // Back-to-back accesses that complete before the given pclk edge. An access set up before the end of
  // the pclk reset is decoded on the fourth edge after the release of apb_presetn and completes on the fifth.
  task automatic both_traffic(input longint end_edge);
    while ((pclk_edges + 2 > both_apb_edge + 5 ? pclk_edges + 2 : both_apb_edge + 5) < end_edge)
      both_access();
    if (pclk_edges >= end_edge)
      fail("bench: accesses ran past the second release");
  endtask

  task automatic test_reset_both(input bit core_first);
    localparam int TRIALS      = 16;
    localparam int HOLD_EDGES  = 8;
    localparam int AFTER_EDGES = 14;
    int        offsets [4];
    int        locked [4] = '{1, 1, 1, 1};
    int        latency;
    int        lead;
    int        gap;
    int        latest_stale;
    int        latest_refused;
    bit [31:0] expected_status;
    bit [31:0] expected_offset;
    bit        fallen;
    longint    period_ps;
    longint    span_ps;
    longint    fall_ps;
    longint    first_ps;
    longint    second_ps;
    longint    first_edge;
    longint    second_edge;
    string     first_name;
    string     second_name;

    first_name = core_first ? "rst_n" : "apb_presetn";
    second_name = core_first ? "apb_presetn" : "rst_n";
    common_setup(16, 8);
    write_patterns(0, 1);
    period_ps = pclk_high_ps + pclk_low_ps;
    span_ps = period_ps - 400;
    latest_stale = 0;
    latest_refused = 0;

    // Trial t releases the two resets t pclk edges apart
    for (int trial = 0; trial < TRIALS; trial++) begin
      int failures;

      // Settings, cleared by every apb_presetn
      reg_write(ADDR_SEARCH_CYCLES, 32);
      reg_write(ADDR_SEARCH_THRESHOLD, 32);
      reg_write(ADDR_SWEEP_RANGE, pack_range(0, 3, 0, 1, 8, 23, 4, 11));
      reg_write(ADDR_SETTLE, 4);
      reg_write(ADDR_DWELL, 16);
      if (trial > 0)
        write_nominal_registers();

      // New locks each trial, so that a value left from the trial before shows
      latency = 2 + trial % 3;
      expected_offset = 0;
      for (int channel = 0; channel < 4; channel++) begin
        offsets[channel] = 1 + (3 + 11*channel + 7*trial) % 31;
        expected_offset |= offsets[channel] << (5*channel);
      end
      search(latency, offsets, locked);
      command(CMD_SWEEP);
      wait (points_seen[0] >= 2);
      expected_status = {10'd0, 6'(latency), 8'h55, 4'd0, 3'(CMD_SWEEP), 1'b1};
      reg_read(ADDR_STATUS, both_old[0]);
      reg_read(ADDR_LOCK_OFFSET, both_old[1]);
      if (both_old[0] != expected_status || both_old[1] != expected_offset)
        fail($sformatf("STATUS %h and LOCK_OFFSET %h in mid-sweep, expected %h and %h", both_old[0], both_old[1],
                       expected_status, expected_offset));

      // Falls in mid-access, apb_presetn from one pclk edge after rst_n to two before it
      lead = trial % 4 - 1;
      fall_ps = (2*(trial % 8) + 1) * period_ps / 16;
      both_apb_edge = 0;
      both_core_edge = 0;
      both_zero_seen = '{0, 0};
      both_stale = 0;
      both_refused = 0;
      failures = late_failures;
      fallen = 0;
      fork
        begin
          wait (apb_psel && !apb_penable);
          @(posedge pclk);
          wait_pclk(trial % 3);
          #(fall_ps * 1ps);
          if (lead >= 0)
            apb_presetn = 1'b0;
          else
            rst_n = 1'b0;
          if (lead != 0) begin
            wait_pclk(lead < 0 ? -lead : lead);
            #(fall_ps * 1ps);
          end
          apb_presetn = 1'b0;
          rst_n = 1'b0;
          fallen = 1;
        end
        begin
          for (int read = 0; !fallen; read++) begin
            bit [31:0] data;
            bit        error;
            bit        abandoned;

            apb_access(1'b0, read % 2 ? ADDR_LOCK_OFFSET : ADDR_STATUS, 32'h0, data, error, abandoned);
            if (!abandoned && (error || (data != both_old[read % 2] && data != 0)))
              fail_later($sformatf("%s reads %h%s at the falls, expected %h or 0", read % 2 ? "LOCK_OFFSET" : "STATUS",
                                   data, error ? " with PSLVERR" : "", both_old[read % 2]));
            note_check();
          end
        end
      join
      mirror_defaults();
      wait_pclk(HOLD_EDGES);

      // First release, at a phase that steps over the pclk period
      gap = trial;
      first_ps = (2*(trial % 8) + 1) * span_ps / 16;
      second_ps = gap == 0 ? (first_ps + span_ps) / 2 : (2*((3*trial + 5) % 8) + 1) * span_ps / 16;
      both_kind = trial % ACCESS_KINDS;
      @(posedge pclk);
      #(first_ps * 1ps);
      first_edge = pclk_edges;
      if (core_first) begin
        rst_n = 1'b1;
        both_core_edge = first_edge;
      end else begin
        apb_presetn = 1'b1;
        both_apb_edge = first_edge;
        if (gap > 0)
          both_traffic(first_edge + gap);
      end

      // Second release, then accesses from its first cycle on
      if (gap == 0) begin
        #((second_ps - first_ps) * 1ps);
      end else begin
        wait (pclk_edges == first_edge + gap);
        #(second_ps * 1ps);
      end
      second_edge = pclk_edges;
      if (core_first) begin
        apb_presetn = 1'b1;
        both_apb_edge = second_edge;
      end else begin
        rst_n = 1'b1;
        both_core_edge = second_edge;
        both_kind = (trial + 1) % ACCESS_KINDS;
      end
      both_access();

      // Odd trials skip an edge, so that later setups fall on even edges as well
      if (trial % 2)
        wait_pclk(1);
      while (setup_edge < second_edge + AFTER_EDGES)
        both_access();

      // Settled
      reg_expect(ADDR_PAT_INDEX, reg_pat_index, "PAT_INDEX after both resets");
      reg_expect(ADDR_MAP_INDEX, reg_map_index, "MAP_INDEX after both resets");
      reg_expect(ADDR_SEARCH_THRESHOLD, reg_search_threshold, "SEARCH_THRESHOLD after both resets");
      reg_expect(ADDR_LATENCY, 1, "LATENCY after both resets");

      $display("apb_presetn falls %0d pclk edges before rst_n, %s released %0d edges after %s: stale reads up to edge %0d and refused core accesses up to edge %0d after apb_presetn, %0d failed checks",
               lead, second_name, gap, first_name, both_stale, both_refused, late_failures - failures);
      if (both_stale > latest_stale)
        latest_stale = both_stale;
      if (both_refused > latest_refused)
        latest_refused = both_refused;
    end
    $display("STATUS and LOCK_OFFSET stale up to pclk edge %0d after the release of apb_presetn, core accesses refused up to edge %0d, limit %0d",
             latest_stale, latest_refused, STALE_EDGES);
  endtask

  // EARLY ACCESS AFTER BOTH RESETS
  localparam int EARLY_KINDS  = 4;               // PAT_DATA read, MAP_DATA read and write, STATUS read
  localparam int EARLY_HOLD   = 4;               // pclk edges with both resets low before the releases
  localparam int EARLY_DECODE = 4;               // decode edge after the release of apb_presetn, 5 if late
  localparam int EARLY_LIMIT  = 40;

  int          early_refused;
  int          early_served;
  int          early_decode_first;               // accesses answered on the edge after their decode
  int          early_decode_last;
  int          early_complete_first;             // served core reads
  int          early_complete_last;

  function automatic string edge_text(input int first, input int last);
    return first == last ? $sformatf("edge %0d", first) : $sformatf("edges %0d to %0d", first, last);
  endfunction

  // Both resets fall with the bus idle. After the hold, rst_n rises core_edges and apb_presetn apb_edges
  // pclk edges on, each at its own phase after a rising edge, and the access is set up on edge setup
  // after the release of apb_presetn.
  task automatic early_trial(input int kind, input int setup, input int core_edges, input int apb_edges,
                             input longint core_phase_ps, input longint apb_phase_ps);
    bit [11:0] address;
    bit [31:0] written;
    bit [31:0] expected;
    bit [31:0] data;
    bit        write;
    bit        error;
    bit        abandoned;
    bit        answered;
    longint    core_edge;
    longint    apb_edge;
    int        setup_seen;
    int        complete;
    int        decode;
    int        offset;
    string     name;
    string     order;
    string     when;

    case (kind)
      0:       begin address = ADDR_PAT_DATA; name = "PAT_DATA read"; end
      1:       begin address = ADDR_MAP_DATA; name = "MAP_DATA read"; end
      2:       begin address = ADDR_MAP_DATA; name = "MAP_DATA write"; end
      default: begin address = ADDR_STATUS; name = "STATUS read"; end
    endcase
    write = kind == 2;
    written = bench_random();

    // New words at index 0, where apb_presetn leaves PAT_INDEX and MAP_INDEX
    if (kind == 0) begin
      reg_write(ADDR_PAT_INDEX, 0);
      for (int slice = 0; slice < 8; slice++)
        reg_write(ADDR_PAT_DATA, bench_random());
    end else if (kind == 1) begin
      reg_write(ADDR_MAP_INDEX, 0);
      for (int slice = 0; slice < 4; slice++)
        reg_write(ADDR_MAP_DATA, bench_random());
    end

    @(negedge pclk);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    mirror_defaults();
    wait_pclk(EARLY_HOLD);
    @(negedge pclk);

    // Releases, and the access with a watch on every edge after the release of apb_presetn
    core_edge = 0;
    apb_edge = 0;
    setup_seen = 0;
    complete = 0;
    fork
      begin
        wait_pclk(core_edges);
        #(core_phase_ps * 1ps);
        rst_n = 1'b1;
        core_edge = pclk_edges;
      end
      begin
        wait_pclk(apb_edges);
        #(apb_phase_ps * 1ps);
        apb_presetn = 1'b1;
        apb_edge = pclk_edges;
        fork
          begin
            wait (pclk_edges >= apb_edge + setup - 1);
            apb_access(write, address, written, data, error, abandoned);
          end
          for (int count = 1; complete == 0; count++) begin
            @(posedge pclk);
            if (apb_psel && !apb_penable)
              setup_seen = count;
            if (apb_psel && apb_penable && apb_pready)
              complete = count;
            else if (count >= EARLY_LIMIT)
              fail($sformatf("%s not complete %0d pclk edges after the release of apb_presetn, set up on edge %0d at pclk %0.0f ns",
                             name, EARLY_LIMIT, setup, pclk_ns));
          end
        join
      end
    join

    offset = int'(apb_edge - core_edge);
    if (offset == 0)
      order = "in the same cycle";
    else if (offset * offset == 1)
      order = offset > 0 ? "1 edge before" : "1 edge after";
    else
      order = $sformatf("%0d edges %s", offset > 0 ? offset : -offset, offset > 0 ? "before" : "after");
    when = $sformatf("set up on pclk edge %0d after the release of apb_presetn, rst_n released %s, pclk %0.0f ns", setup,
                     order, pclk_ns);
    if (setup_seen != setup)
      fail($sformatf("bench: %s meant for pclk edge %0d after the release of apb_presetn was set up on edge %0d", name,
                     setup, setup_seen));
    if (abandoned)
      fail($sformatf("%s abandoned, %s", name, when));
    note_check();

    // Decode edge, seen at the ports when the access is answered without the core
    answered = error || kind >= 2;
    decode = answered ? complete - 1 : 0;
    if (complete <= EARLY_DECODE)
      fail_later($sformatf("%s completed on pclk edge %0d after the release of apb_presetn, expected after a decode on edge %0d or %0d, %s",
                           name, complete, EARLY_DECODE, EARLY_DECODE + 1, when));
    else if (answered && decode > EARLY_DECODE + 1)
      fail_later($sformatf("%s answered on pclk edge %0d after the release of apb_presetn, so decoded on edge %0d, expected %0d or %0d, %s",
                           name, complete, decode, EARLY_DECODE, EARLY_DECODE + 1, when));
    if (answered) begin
      if (early_decode_first == 0 || decode < early_decode_first)
        early_decode_first = decode;
      if (decode > early_decode_last)
        early_decode_last = decode;
    end

    // Refusal window of rst_n on the decode edge, up to 3 edges after its release or 4 if late. A served
    // core read shows no decode edge, so it is judged on the latest one allowed.
    if (error) begin
      early_refused++;
      if (kind == 3)
        fail_later($sformatf("%s completed with PSLVERR, %s", name, when));
      else if (decode + offset > REFUSAL_EDGES)
        fail_later($sformatf("%s refused outside the refusal window of rst_n, decoded %0d pclk edges after its release, %s",
                             name, decode + offset, when));
      if (data != 0)
        fail_later($sformatf("refused %s returned %h, %s", name, data, when));
    end else begin
      early_served++;
      if (kind != 3 && (answered ? decode : EARLY_DECODE + 1) + offset < REFUSAL_EDGES)
        fail_later($sformatf("%s served with the refusal window of rst_n standing, decoded %0d pclk edges after its release, %s",
                             name, (answered ? decode : EARLY_DECODE + 1) + offset, when));
    end

    // Outcome
    if (!error)
      case (kind)
        0: begin
          expected = pattern_word[0][0];
          if (data != expected)
            fail_later($sformatf("%s returned %h, expected %h, %s", name, data, expected, when));
          reg_pat_index = 1;
        end
        1: begin
          for (int b = 0; b < 4; b++)
            expected[8*b +: 8] = 8'(map_value[map_position(0, 0, b)]);
          if (data != expected)
            fail_later($sformatf("%s returned %h, expected %h, %s", name, data, expected, when));
          reg_map_index = 1;
        end
        2:       mirror_write(ADDR_MAP_DATA, written);
        default: if (data != 0)
                   fail_later($sformatf("%s returned %h, expected 0 with no command before or after the resets, %s", name,
                                        data, when));
      endcase
    if (!error && kind < 2) begin
      if (early_complete_first == 0 || complete < early_complete_first)
        early_complete_first = complete;
      if (complete > early_complete_last)
        early_complete_last = complete;
    end

    // Index stepped once or not at all, and a served write kept in the word that it starts
    while (pclk_edges < core_edge + REFUSAL_EDGES + 1)
      @(posedge pclk);
    if (kind == 0)
      reg_expect(ADDR_PAT_INDEX, reg_pat_index, {"PAT_INDEX after a PAT_DATA read ", when});
    else if (kind < 3)
      reg_expect(ADDR_MAP_INDEX, reg_map_index, {"MAP_INDEX after a ", name, " ", when});
    if (kind == 2 && !error) begin
      for (int slice = 1; slice < 4; slice++)
        reg_write(ADDR_MAP_DATA, bench_random());
      reg_write(ADDR_MAP_INDEX, 0);
      reg_read(ADDR_MAP_DATA, data);
      if (data != written)
        fail_later($sformatf("eye-map slice 0 reads %h after a %s of %h, %s", data, name, written, when));
    end
  endtask

  // rst_n is released 6 to 8 pclk edges before apb_presetn, 2 or 1 edges before it, in the same cycle in
  // either order, or 1 to 3 edges after it. At pclk 10 ns every kind of access meets every setup edge in
  // each arrangement, and the far one at four phases. At 25 ns each kind meets one setup edge in each.
  task automatic test_reset_both_early_access();
    localparam int ARRANGEMENTS = 8;
    int        leads [ARRANGEMENTS] = '{6, 2, 1, 0, 0, -1, -2, -3};   // pclk edges rst_n leads apb_presetn
    string     orders [ARRANGEMENTS] = '{"6 to 8 edges before", "2 edges before", "1 edge before",
                                         "in the same cycle, before", "in the same cycle, after", "1 edge after",
                                         "2 edges after", "3 edges after"};
    bit [31:0] status;
    longint    period_ps;
    int        accesses;
    int        refused;
    int        decode_first;
    int        decode_last;

    common_setup(16, 8);
    read_status(status);
    if (status != 0)
      fail($sformatf("bench: STATUS %h before the early accesses, expected the engine idle and 0", status));
    accesses = 0;
    refused = 0;
    decode_first = 0;
    decode_last = 0;

    for (int speed = 0; speed < 2; speed++) begin
      set_pclk(speed == 0 ? 10.0 : 25.0);
      wait_pclk(2);
      period_ps = pclk_high_ps + pclk_low_ps;

      for (int group = 0; group < ARRANGEMENTS; group++) begin
        int    trials;
        string served_reads;

        if (speed == 0)
          trials = group == 0 ? 4 * 3 * EARLY_KINDS : 3 * EARLY_KINDS;
        else
          trials = group == 0 ? 3 * EARLY_KINDS : EARLY_KINDS;
        early_refused = 0;
        early_served = 0;
        early_decode_first = 0;
        early_decode_last = 0;
        early_complete_first = 0;
        early_complete_last = 0;
        for (int trial = 0; trial < trials; trial++) begin
          int     kind;
          int     setup;
          int     phase;
          int     lead;
          longint core_phase_ps;
          longint apb_phase_ps;

          kind = trial % EARLY_KINDS;
          setup = 1 + (trials > EARLY_KINDS ? trial / EARLY_KINDS : trial + group) % 3;
          phase = (trial / 12 + kind + setup + group) % 4;
          lead = group == 0 ? leads[0] + trial % 3 : leads[group];
          apb_phase_ps = (2*phase + 1) * period_ps / 8;
          core_phase_ps = (2*((phase + 2) % 4) + 1) * period_ps / 8;
          if (group == 3)
            core_phase_ps = apb_phase_ps - period_ps / 16;
          else if (group == 4)
            core_phase_ps = apb_phase_ps + period_ps / 16;
          early_trial(kind, setup, 1 + (lead < 0 ? -lead : 0), 1 + (lead > 0 ? lead : 0), core_phase_ps,
                      apb_phase_ps);
        end

        served_reads = early_complete_first == 0 ? "no core read served"
                       : {"served core reads complete on ", edge_text(early_complete_first, early_complete_last)};
        $display("pclk %0.0f ns, rst_n released %s apb_presetn: %0d of %0d accesses refused, decode seen on %s, %s",
                 pclk_ns, orders[group], early_refused, early_refused + early_served,
                 edge_text(early_decode_first, early_decode_last), served_reads);
        accesses += early_refused + early_served;
        refused += early_refused;
        if (decode_first == 0 || early_decode_first < decode_first)
          decode_first = early_decode_first;
        if (early_decode_last > decode_last)
          decode_last = early_decode_last;
      end
    end
    set_pclk(10.0);
    $display("%0d accesses set up on pclk edges 1 to 3 after the release of apb_presetn, %0d refused, decode seen on %s after it, limit %0d or %0d",
             accesses, refused, edge_text(decode_first, decode_last), EARLY_DECODE, EARLY_DECODE + 1);
  endtask

  // CMD WRITE AFTER BOTH RESETS
  localparam int CMD_HOLD   = 8;                 // pclk edges with both resets low
  localparam int CMD_SETUPS = 10;                // setup edges 1 to 10 after the release of apb_presetn
  localparam int CMD_END_US = 3;                 // a search at the reset settings takes about 0.6 us

  // A CMD write completes when a status round carries the count of its answer. That count is kept modulo 4
  // and cleared by rst_n, so the answers before the resets are stepped through 0 to 3, and the round held
  // through the resets can carry the count that the first answer after them gives.
  int          cmd_answers;                      // answered core accesses since the fall of rst_n
  int          cmd_fillers;
  int          cmd_violations;
  int          cmd_reads;
  int          cmd_partial;                      // reads of the search busy with part of its result
  bit [31:0]   cmd_last_status;                  // last STATUS and LOCK_OFFSET of the trial before
  bit [31:0]   cmd_last_offset;

  function automatic void cmd_violation(input string message);
    if (cmd_violations < 5)
      $display("BENCH FAIL %s: %s", test_name, message);
    cmd_violations++;
    late_failures++;
  endfunction

  // One answered core access with the engine idle: an eye-map read, a pattern read of an SRAM word that
  // the read buffer does not hold, or a STOP, which the engine refuses
  task automatic cmd_filler();
    bit [31:0] data;
    bit        error;
    bit        abandoned;

    case (cmd_fillers % 3)
      0: begin
        apb_access(1'b0, ADDR_MAP_DATA, 32'h0, data, error, abandoned);
        if (error || abandoned)
          fail("MAP_DATA read with the engine idle was refused");
        reg_map_index = (reg_map_index + 1) & 32'h1FFF;
      end
      1: begin
        reg_write(ADDR_PAT_INDEX, (cmd_fillers % 256) << 3);
        apb_access(1'b0, ADDR_PAT_DATA, 32'h0, data, error, abandoned);
        if (error || abandoned)
          fail("PAT_DATA read with the engine idle was refused");
        reg_pat_index = (reg_pat_index + 1) & 32'h7FF;
      end
      default: command_refused(CMD_STOP, "STOP with the engine idle");
    endcase
    cmd_fillers++;
    cmd_answers++;
  endtask

  // The engine is left in the start state with the answered core accesses since rst_n at target modulo 4.
  // Both resets fall, and a SEARCH write is set up on edge setup after the release of apb_presetn. Once it
  // has completed, STATUS must show the search running or ended, never the state from before it.
  task automatic cmd_trial(input int trial, input int setup, input int target, input int start,
                           input int arrangement, output int complete, output bit refused);
    int        offsets [4];
    int        locked [4] = '{1, 1, 1, 1};
    int        latency;
    int        answers;
    int        lead;
    int        phase;
    int        core_wait;
    int        apb_wait;
    int        offset;
    int        decode;
    int        ended;
    int        read_edge;
    int        first_read;
    int        delay;
    bit [31:0] old_status;
    bit [31:0] old_offset;
    bit [31:0] expected;
    bit [31:0] final_status;
    bit [31:0] final_offset;
    bit [31:0] final_mask;
    bit [31:0] status;
    bit [31:0] lock_offset;
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    bit        running;
    longint    period_ps;
    longint    fall_ps;
    longint    apb_phase_ps;
    longint    core_phase_ps;
    longint    apb_edge;
    longint    core_edge;
    longint    complete_edge;
    longint    limit_ps;
    string     start_name;
    string     fall_order;
    string     order;
    string     when;
    string     seen;

    period_ps = pclk_high_ps + pclk_low_ps;
    latency = 2 + (trial / 3) % 3;
    for (int channel = 0; channel < 4; channel++)
      offsets[channel] = 1 + (5 + 9*channel + 7*trial) % 31;

    // Settings, cleared by every apb_presetn
    reg_write(ADDR_SEARCH_CYCLES, 32);
    reg_write(ADDR_SEARCH_THRESHOLD, 32);

    // Start state, with the answer count brought to target on the way
    case (start)
      0: begin
        start_name = "a search ended";
        search(latency, offsets, locked);
        cmd_answers++;
        repeat (((target - cmd_answers) % 4 + 4) % 4)
          cmd_filler();
      end
      1: begin
        start_name = "a sweep running";
        search(latency, offsets, locked);
        cmd_answers++;
        repeat (((target - cmd_answers - 1) % 4 + 4) % 4)
          cmd_filler();
        reg_write(ADDR_SWEEP_RANGE, pack_range(0, 3, 0, 1, 8, 23, 4, 11));
        reg_write(ADDR_SETTLE, 4);
        reg_write(ADDR_DWELL, 16);
        command(CMD_SWEEP);
        cmd_answers++;
        wait (points_seen[0] >= 2);
      end
      default: begin
        start_name = "CLEAR_MAP running";
        repeat (((target - cmd_answers - 1) % 4 + 4) % 4)
          cmd_filler();
      end
    endcase
    if (start < 2) begin
      expected = {10'd0, 6'(latency), 8'h55, 4'd0, start == 1 ? 4'h7 : 4'h0};
      reg_read(ADDR_STATUS, old_status);
      reg_read(ADDR_LOCK_OFFSET, old_offset);
      if (old_status != expected)
        fail($sformatf("STATUS %h with %s before both resets, expected %h", old_status, start_name, expected));
    end else begin
      old_status = {cmd_last_status[31:8], 8'h0B};
      old_offset = cmd_last_offset;
      arm_command(CMD_CLEAR_MAP);
      reg_write(ADDR_CMD, CMD_CLEAR_MAP);
      cmd_answers++;
    end
    answers = cmd_answers;
    if (answers % 4 != target)
      fail($sformatf("bench: %0d answered core accesses before the resets, meant %0d modulo 4", answers, target));

    // Falls with the bus idle, apb_presetn lead pclk edges before rst_n, or rst_n first when negative.
    // CLEAR_MAP runs for 256 ck_f cycles, so it is still running at the falls. A count of 1 is the one
    // that the first answer after rst_n gives, and only with apb_presetn falling first or together does
    // the snapshot held through the resets keep it, so those trials never let rst_n fall first.
    lead = target == 1 ? (trial / 2) % 3 : (trial / 2) % 4 - 1;
    fall_ps = (2*(trial % 8) + 1) * period_ps / 16;
    case (lead)
      -1:      fall_order = "rst_n fell 1 edge before apb_presetn";
      0:       fall_order = "both resets fell together";
      1:       fall_order = "apb_presetn fell 1 edge before rst_n";
      default: fall_order = "apb_presetn fell 2 edges before rst_n";
    endcase
    @(posedge pclk);
    #(fall_ps * 1ps);
    if (lead >= 0)
      apb_presetn = 1'b0;
    else
      rst_n = 1'b0;
    if (lead != 0) begin
      wait_pclk(lead < 0 ? -lead : lead);
      #(fall_ps * 1ps);
    end
    apb_presetn = 1'b0;
    rst_n = 1'b0;
    cmd_answers = 0;
    wait_pclk(CMD_HOLD);
    @(negedge pclk);

    // Releases, rst_n 2 edges before apb_presetn, in the same cycle before or after it, or 2 edges after it
    phase = (trial / 4 + setup) % 4;
    apb_phase_ps = (2*phase + 1) * period_ps / 8;
    core_phase_ps = (2*((phase + 2) % 4) + 1) * period_ps / 8;
    core_wait = 1;
    apb_wait = 1;
    case (arrangement)
      0: begin
        apb_wait = 3;
        order = "rst_n released 2 edges before apb_presetn";
      end
      1: begin
        core_phase_ps = apb_phase_ps - period_ps / 16;
        order = "rst_n released in the same cycle, before apb_presetn";
      end
      2: begin
        core_phase_ps = apb_phase_ps + period_ps / 16;
        order = "rst_n released in the same cycle, after apb_presetn";
      end
      default: begin
        core_wait = 3;
        order = "rst_n released 2 edges after apb_presetn";
      end
    endcase
    core_edge = 0;
    apb_edge = 0;
    fork
      begin
        wait_pclk(core_wait);
        #(core_phase_ps * 1ps);
        rst_n = 1'b1;
        core_edge = pclk_edges;
      end
      begin
        wait_pclk(apb_wait);
        #(apb_phase_ps * 1ps);
        apb_presetn = 1'b1;
        apb_edge = pclk_edges;
        wait (pclk_edges >= apb_edge + setup - 1);
        arm_command(CMD_SEARCH);
        apb_access(1'b1, ADDR_CMD, CMD_SEARCH, data, error, abandoned);

        // The master can see apb_pready before pclk_edges steps on that edge, so the completion edge is
        // counted here, on the falling edge after it
        complete_edge = pclk_edges;
      end
    join
    complete = int'(complete_edge - apb_edge);
    offset = int'(apb_edge - core_edge);
    when = $sformatf("SEARCH write set up on pclk edge %0d and completed on edge %0d after the release of apb_presetn, %s, %s and %0d answered core accesses (%0d modulo 4) at the falls, %s, pclk %0.0f ns",
                     setup, complete, order, start_name, answers, target, fall_order, pclk_ns);
    if (int'(setup_edge - apb_edge) != setup)
      fail($sformatf("bench: SEARCH write meant for pclk edge %0d after the release of apb_presetn was set up on edge %0d",
                     setup, setup_edge - apb_edge));
    if (abandoned)
      fail($sformatf("SEARCH write abandoned, %s", when));
    note_check();

    // Refused, which only the refusal window of rst_n allows. The refusal is answered on the edge after
    // the decode. STATUS then reads 0 from the 9th edge after the release of apb_presetn.
    refused = error;
    if (error) begin
      decode = complete - 1;
      if (decode + offset > REFUSAL_EDGES)
        cmd_violation($sformatf("SEARCH write refused outside the refusal window of rst_n, decoded %0d pclk edges after its release, %s",
                                decode + offset, when));
      command_code = 0;
      data_check_on = 0;
      while (pclk_edges < apb_edge + STALE_EDGES)
        @(posedge pclk);
      reg_read(ADDR_STATUS, cmd_last_status);
      reg_read(ADDR_LOCK_OFFSET, cmd_last_offset);
      if (trace)
        $display("%s: refused", when);
      if (cmd_last_status != 0 || cmd_last_offset != 0)
        cmd_violation($sformatf("STATUS %h and LOCK_OFFSET %h after a refused SEARCH write, expected 0 with no command accepted, %s",
                                cmd_last_status, cmd_last_offset, when));
      return;
    end
    if ((setup > 5 ? setup : 5) + offset < REFUSAL_EDGES)
      cmd_violation($sformatf("SEARCH write served with the refusal window of rst_n standing, %s", when));
    cmd_answers = 1;

    // The search ends at L 1, and a channel locks where the device latency lies within its 32 offsets
    final_status = {10'd0, 6'd1, 16'd0};
    final_offset = 0;
    final_mask = 0;
    for (int channel = 0; channel < 4; channel++) begin
      delay = u_device.return_latency[channel] - 16*4;
      if (delay >= 0 && delay < 32) begin
        final_status[8 + 2*channel +: 2] = 2'(LOCK_LOCKED);
        final_offset[5*channel +: 5] = 5'(delay);
        final_mask[5*channel +: 5] = 5'h1F;
      end
    end

    // STATUS and LOCK_OFFSET from the first cycle after the completion until the search has ended, and once more
    limit_ps = now_ps() + longint'(CMD_END_US) * 1000000;
    ended = 0;
    first_read = 0;
    while (ended < 2) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, abandoned);
      read_edge = int'(setup_edge - complete_edge);
      if (first_read == 0)
        first_read = read_edge;
      if (error || abandoned)
        cmd_violation($sformatf("STATUS read set up on edge %0d after the completion failed, %s", read_edge, when));
      apb_access(1'b0, ADDR_LOCK_OFFSET, 32'h0, lock_offset, error, abandoned);
      if (error || abandoned)
        cmd_violation($sformatf("LOCK_OFFSET read set up on edge %0d after the completion failed, %s", read_edge + 2, when));
      cmd_reads += 2;

      // While it runs, a lock state or L can show before the others
      running = status[31:22] == 0 && status[7:0] == 8'h05
                && (status[21:16] == 0 || status[21:16] == final_status[21:16]);
      for (int channel = 0; channel < 4; channel++)
        if (status[8 + 2*channel +: 2] != 0 && status[8 + 2*channel +: 2] != final_status[8 + 2*channel +: 2])
          running = 0;
      if (running && status != 32'h5)
        cmd_partial++;
      if (status == final_status) begin
        ended++;
        if ((lock_offset & final_mask) != final_offset)
          cmd_violation($sformatf("LOCK_OFFSET read set up on edge %0d after the completion returned %h with STATUS %h, expected offsets %h under mask %h (%h before the resets), %s",
                                  read_edge + 2, lock_offset, status, final_offset, final_mask, old_offset, when));
      end else if (!running) begin
        if (status == old_status)
          seen = "the state from before the resets";
        else if (status == 0)
          seen = "the value after the resets with no command";
        else
          seen = "neither the search nor the state before it";
        cmd_violation($sformatf("STATUS read set up on edge %0d after the completion returned %h, %s (%h before the resets); expected the search running (00000005) or ended (%h), LOCK_OFFSET %h, %s",
                                read_edge, status, seen, old_status, final_status, lock_offset, when));
      end
      if (now_ps() > limit_ps) begin
        cmd_violation($sformatf("search not ended %0d us after the completion, STATUS %h, %s", CMD_END_US, status, when));
        break;
      end
    end
    if (trace)
      $display("%s: first read %0d edges after, STATUS %h at the end", when, first_read, status);
    wait_ck_f(16);
    close_command();
    reg_irq_status = 1;
    cmd_last_status = status;
    cmd_last_offset = lock_offset;
  endtask

  // The engine starts from a search ended, a sweep running or CLEAR_MAP running, with 0 to 3 answered
  // core accesses modulo 4. At pclk 10 ns every count meets every setup edge, and at 25 ns every setup
  // edge meets a count of 1 and one other.
  task automatic test_reset_both_cmd_write();
    localparam int ARRANGEMENTS = 4;
    string     orders [ARRANGEMENTS] = '{"2 edges before", "in the same cycle, before", "in the same cycle, after",
                                         "2 edges after"};
    int        trials [ARRANGEMENTS];
    int        refused [ARRANGEMENTS];
    int        first [ARRANGEMENTS];
    int        last [ARRANGEMENTS];
    int        violations [ARRANGEMENTS];
    int        by_count [4];
    int        total;
    int        total_refused;
    int        total_first;
    int        total_last;
    int        complete;
    bit        was_refused;

    common_setup(16, 8);

    // PHY nominal codes at the reset value of NOMINAL, so that a search after apb_presetn loads them
    for (int dq = 0; dq < 32; dq++) begin
      u_device.delay_nominal[dq] = 5'd16;
      u_device.vref_nominal[dq][0] = 4'd8;
      u_device.vref_nominal[dq][1] = 4'd8;
    end
    write_nominal_registers();
    reg_read(ADDR_STATUS, cmd_last_status);
    reg_read(ADDR_LOCK_OFFSET, cmd_last_offset);
    cmd_answers = 1;                             // the CLEAR_MAP of the set-up
    cmd_fillers = 0;
    cmd_violations = 0;
    cmd_reads = 0;
    cmd_partial = 0;
    total = 0;
    total_refused = 0;
    total_first = 0;
    total_last = 0;
    by_count = '{0, 0, 0, 0};

    for (int speed = 0; speed < 2; speed++) begin
      set_pclk(speed == 0 ? 10.0 : 25.0);
      wait_pclk(2);
      for (int group = 0; group < ARRANGEMENTS; group++) begin
        trials[group] = 0;
        refused[group] = 0;
        first[group] = 0;
        last[group] = 0;
        violations[group] = 0;
      end

      for (int trial = 0; trial < (speed == 0 ? 4 : 2) * CMD_SETUPS; trial++) begin
        int setup;
        int target;
        int arrangement;
        int previous;

        setup = 1 + trial % CMD_SETUPS;
        if (speed == 0)
          target = trial / CMD_SETUPS;
        else
          target = trial < CMD_SETUPS ? 1 : trial % 4;
        arrangement = (trial + trial / CMD_SETUPS) % ARRANGEMENTS;
        previous = cmd_violations;
        cmd_trial(trial, setup, target, trial % 3, arrangement, complete, was_refused);
        trials[arrangement]++;
        by_count[target]++;
        violations[arrangement] += cmd_violations - previous;
        if (was_refused) begin
          refused[arrangement]++;
        end else begin
          if (first[arrangement] == 0 || complete < first[arrangement])
            first[arrangement] = complete;
          if (complete > last[arrangement])
            last[arrangement] = complete;
        end
      end

      for (int group = 0; group < ARRANGEMENTS; group++) begin
        $display("pclk %0.0f ns, rst_n released %s apb_presetn: %0d trials, %0d SEARCH writes refused, %s, %0d rule violations",
                 pclk_ns, orders[group], trials[group], refused[group],
                 first[group] == 0 ? "none served"
                 : {"served writes complete on ", edge_text(first[group], last[group])}, violations[group]);
        total += trials[group];
        total_refused += refused[group];
        if (first[group] != 0 && (total_first == 0 || first[group] < total_first))
          total_first = first[group];
        if (last[group] > total_last)
          total_last = last[group];
      end
    end
    set_pclk(10.0);
    $display("%0d SEARCH writes set up on pclk edges 1 to %0d after the release of apb_presetn, %0d refused, served ones complete on %s, %0d STATUS and LOCK_OFFSET reads after them (%0d STATUS reads with the search busy and part of its result), %0d rule violations",
             total, CMD_SETUPS, total_refused, edge_text(total_first, total_last), cmd_reads, cmd_partial, cmd_violations);
    $display("answered core accesses before the resets 0, 1, 2 and 3 modulo 4 in %0d, %0d, %0d and %0d trials", by_count[0],
             by_count[1], by_count[2], by_count[3]);
  endtask

  task automatic test_reset_apb();
    int        offsets [4] = '{5, 14, 20, 31};
    int        locked [4] = '{1, 1, 1, 1};
    bit [31:0] unused;
    bit [31:0] data;
    bit [31:0] status;
    bit        error;
    bit        abandoned;

    common_setup(16, 8);
    write_patterns(4, 3);
    reg_write(ADDR_SEARCH_CYCLES, 96);
    reg_write(ADDR_SEARCH_THRESHOLD, 90);
    search(2, offsets, locked);

    reg_write(ADDR_MAP_INDEX, 0);
    for (int slice = 0; slice < 4; slice++)
      reg_write(ADDR_MAP_DATA, bench_random());
    reg_write(ADDR_SOURCE, 32'hF0F0_F0F0);
    reg_write(ADDR_PRBS_SEED, 32'h0C3);
    reg_write(ADDR_PAT_RANGE, 32'h0000_0604);
    reg_write(ADDR_IRQ_ENABLE, 1);
    reg_write(ADDR_SWEEP_RANGE, pack_range(4, 5, 0, 1, 12, 19, 6, 10));
    reg_write(ADDR_SETTLE, 6);
    reg_write(ADDR_DWELL, 20);
    command(CMD_SWEEP);
    wait (points_seen[0] >= 25);

    // Core write waiting on the core at the reset edge
    fork
      begin
        apb_access(1'b1, ADDR_CMD, CMD_SEARCH, unused, error, abandoned);
        if (!abandoned)
          fail("CMD write waiting at the fall of apb_presetn was not abandoned");
      end
      begin
        wait (apb_psel && apb_penable);
        @(posedge pclk);
        #(1ns);
        apb_presetn = 1'b0;
      end
    join
    wait_pclk(1);
    if (irq !== 1'b0)
      fail("irq not low during apb_presetn");
    wait_pclk(5);

    // Release, then accesses from the first cycle on
    @(negedge pclk);
    apb_presetn = 1'b1;
    read_status(status);
    if (!status[0] || status[3:1] != CMD_SWEEP || status[15:8] != 8'h55 || status[21:16] != 2)
      fail($sformatf("STATUS reads %h in the first cycle after apb_presetn, the sweep should still run", status));
    read_map_slice(data);
    reg_write(ADDR_SEARCH_THRESHOLD, 32'h64);
    reg_expect(ADDR_SEARCH_THRESHOLD, 32'h64, "SEARCH_THRESHOLD written in the first cycle after apb_presetn");
    check_registers("after apb_presetn");
    reg_read(ADDR_ID, data);
    if (data[31:16] != 16'h5754 || data[7:0] != 8'h01)
      fail($sformatf("ID reads %h after apb_presetn", data));

    // The sweep runs on its own copy
    read_status(status);
    if (!status[0] || status[3:1] != CMD_SWEEP)
      fail($sformatf("STATUS %h after apb_presetn, the sweep should still run", status));
    reg_write(ADDR_MAP_INDEX, (0 << 10) | (4 << 7) | (12 << 2) | 1);
    read_map_slice(data);
    wait_command_end(2000);
    check_sweep_map();
    read_status(status);
    if (!status[4] || status[5])
      fail($sformatf("STATUS %h after the sweep, expected completed and not stopped", status));
    check_locks(locked, "after apb_presetn");
    if (status[21:16] != 2)
      fail("STATUS lost the L of the search after apb_presetn");

    // LATENCY is back to 1, so the search no longer matches
    command_refused(CMD_SWEEP, "LATENCY returned to its default by apb_presetn");
    reg_write(ADDR_LATENCY, 2);
    write_nominal_registers();
    sweep(pack_range(6, 6, 0, 1, 14, 18, 7, 8), 4, 12, 1);

    // A pattern read after apb_presetn returns the stored slice, whatever an eye-map read of the
    // same word number (16, as pattern 4 SRAM 0) left behind before the reset
    reg_write(ADDR_MAP_INDEX, (1 << 10) | (16 << 2));
    read_map_slice(data);
    @(negedge pclk);
    apb_presetn = 1'b0;
    wait_pclk(5);
    @(negedge pclk);
    apb_presetn = 1'b1;
    reg_write(ADDR_PAT_INDEX, 4 << 5);
    for (int slice = 0; slice < 8; slice++)
      reg_expect(ADDR_PAT_DATA, pattern_word[4][slice], $sformatf("pattern 4 word %0d after apb_presetn", slice));

    // Pattern and eye-map writes waiting on the core at the fall of apb_presetn. Each is
    // abandoned, and its word then holds the old contents or the new ones as a whole.
    for (int trial = 0; trial < 6; trial++) begin
      bit        pattern_kind;
      int        edges;
      bit [31:0] written;
      bit [31:0] old_word [8];
      bit [31:0] new_word [8];
      bit        is_old;
      bit        is_new;
      string     outcome;

      pattern_kind = trial % 2 == 0;
      edges = trial / 2;
      if (pattern_kind) begin
        reg_write(ADDR_PAT_INDEX, ((4 + trial / 2) << 5) | (2 << 3));
        for (int slice = 0; slice < 7; slice++)
          reg_write(ADDR_PAT_DATA, bench_random());
        for (int slice = 0; slice < 8; slice++) begin
          old_word[slice] = pattern_word[4 + trial / 2][16 + slice];
          new_word[slice] = pattern_staging[slice];
        end
      end else begin
        reg_write(ADDR_MAP_INDEX, (3 << 10) | (2 << 7) | ((4 + trial) << 2));
        for (int slice = 0; slice < 3; slice++)
          reg_write(ADDR_MAP_DATA, bench_random());
        for (int slice = 0; slice < 4; slice++) begin
          for (int b = 0; b < 4; b++)
            old_word[slice][8*b +: 8] = map_value[map_position(3, {3'd2, 5'(4 + trial)}, 4*slice + b)];
          new_word[slice] = map_staging[slice];
        end
      end
      written = bench_random();
      new_word[pattern_kind ? 7 : 3] = written;

      fork
        apb_access(1'b1, pattern_kind ? ADDR_PAT_DATA : ADDR_MAP_DATA, written, unused, error, abandoned);
        begin
          wait (apb_psel && !apb_penable);
          @(posedge pclk);
          wait_pclk(edges);
          #(1ns);
          apb_presetn = 1'b0;
        end
      join
      if (!abandoned)
        fail($sformatf("%s write waiting at the fall of apb_presetn was not abandoned",
                       pattern_kind ? "pattern" : "eye-map"));
      wait_pclk(5);
      @(negedge pclk);
      apb_presetn = 1'b1;

      is_old = 1;
      is_new = 1;
      if (pattern_kind) begin
        reg_write(ADDR_PAT_INDEX, ((4 + trial / 2) << 5) | (2 << 3));
        for (int slice = 0; slice < 8; slice++) begin
          reg_read(ADDR_PAT_DATA, data);
          is_old &= data == old_word[slice];
          is_new &= data == new_word[slice];
          pattern_word[4 + trial / 2][16 + slice] = data;
        end
      end else begin
        reg_write(ADDR_MAP_INDEX, (3 << 10) | (2 << 7) | ((4 + trial) << 2));
        for (int slice = 0; slice < 4; slice++) begin
          reg_read(ADDR_MAP_DATA, data);
          is_old &= data == old_word[slice];
          is_new &= data == new_word[slice];
          for (int b = 0; b < 4; b++)
            map_value[map_position(3, {3'd2, 5'(4 + trial)}, 4*slice + b)] = data[8*b +: 8];
        end
      end
      outcome = is_new ? "written" : is_old ? "not written" : "torn";
      $display("%s write abandoned %0d pclk edges after its setup: %s", pattern_kind ? "pattern" : "eye-map", edges,
               outcome);
      if (!is_old && !is_new)
        fail($sformatf("%s word after an abandoned write is neither the old nor the new word",
                       pattern_kind ? "pattern" : "eye-map"));
      note_check();
    end

    // Both memories still take whole words after the resets
    write_patterns(7, 1);
    check_patterns(4, 4);
    check_map_box(3, 2, 0, 15, 0, 15);
  endtask

  task automatic test_search_latency();
    int offsets_low [4] = '{0, 9, 16, 31};
    int offsets_high [4] = '{31, 16, 4, 0};
    int locked [4] = '{1, 1, 1, 1};

    common_setup(16, 8);
    reg_write(ADDR_SEARCH_CYCLES, 128);
    reg_write(ADDR_SEARCH_THRESHOLD, 128);
    search(1, offsets_low, locked);
    sweep(pack_range(0, 0, 0, 1, 13, 19, 7, 9), 4, 16, 1);

    search(63, offsets_high, locked);
    sweep(pack_range(5, 5, 0, 1, 14, 18, 7, 8), 4, 16, 1);

    // LATENCY moved since the search
    reg_write(ADDR_LATENCY, 62);
    command_refused(CMD_SWEEP, "LATENCY differs from the L of the search");
    reg_write(ADDR_LATENCY, 63);
    sweep(pack_range(7, 7, 1, 1, 15, 16, 8, 8), 4, 12, 1);

    // apb_presetn returns LATENCY to 1
    @(negedge pclk);
    apb_presetn = 1'b0;
    wait_pclk(5);
    @(negedge pclk);
    apb_presetn = 1'b1;
    reg_expect(ADDR_LATENCY, 1, "LATENCY after apb_presetn");
    check_locks(locked, "after apb_presetn");
    command_refused(CMD_SWEEP, "LATENCY reset to 1 after a search at 63");
  endtask

  task automatic test_search_faults();
    int        offsets [4] = '{15, 16, 0, 31};
    int        locked [4] = '{1, 1, 1, 1};
    int        ambiguous [4] = '{2, 2, 2, 2};
    int        lossy_none [4] = '{1, 0, 1, 1};
    int        silent_none [4] = '{1, 1, 1, 0};
    int        passes;
    int        search_cycles;
    bit [31:0] id;

    common_setup(16, 8);
    reg_read(ADDR_ID, id);
    if (id[15:8] < 16 || id[15:8] > 32)
      fail($sformatf("COMPARE_OFFSETS is %0d, outside 16 to 32", id[15:8]));
    passes = id[15:8] == 32 ? 1 : 2;
    $display("COMPARE_OFFSETS %0d, %0d search passes", id[15:8], passes);

    search_cycles = 100;
    reg_write(ADDR_SEARCH_CYCLES, search_cycles);
    reg_write(ADDR_SEARCH_THRESHOLD, 100);
    search(2, offsets, locked);
    // 16 load transfers at one per ck_q cycle, SETTLE, L + 8, then the passes
    if (stream_last_length < 60 + 16 + 2 + 8 + passes*search_cycles - 8)
      fail($sformatf("search stream of %0d cycles is too short for %0d passes of %0d cycles", stream_last_length,
                     passes, search_cycles));

    // Repeating pattern
    write_patterns(5, 1);
    reg_write(ADDR_SOURCE, 32'hFFFF_FFFF);
    reg_write(ADDR_PAT_RANGE, 32'h0000_0505);
    search(2, offsets, ambiguous);
    command_refused(CMD_SWEEP, "ambiguous locks");
    reg_write(ADDR_SOURCE, 0);

    // Lossy channel
    u_device.loss_per_mille[1] = 50;
    reg_write(ADDR_SEARCH_THRESHOLD, 70);
    search(2, offsets, locked);
    reg_write(ADDR_SEARCH_THRESHOLD, 100);
    search(2, offsets, lossy_none);
    command_refused(CMD_SWEEP, "channel 1 not locked");
    u_device.loss_per_mille[1] = 0;

    // Channel with no return
    u_device.silent[3] = 1;
    search(2, offsets, silent_none);
    command_refused(CMD_SWEEP, "channel 3 not locked");
    u_device.silent[3] = 0;

    // Offsets on both sides of the split between the passes, on a second L
    offsets = '{int'(id[15:8]) - 1, int'(id[15:8]) % 32, 1, 30};
    search(9, offsets, locked);
    sweep(pack_range(3, 3, 0, 0, 14, 18, 7, 9), 4, 12, 1);
  endtask

  task automatic test_collisions();
    int        offsets [4] = '{6, 13, 22, 29};
    int        locked [4] = '{1, 1, 1, 1};
    bit [31:0] data;
    bit [11:0] unmapped [6] = '{12'h03C, 12'h050, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    bit [31:0] staged [4];
    bit [31:0] status;
    int        reads;
    point_t    point;

    common_setup(16, 8);
    write_patterns(0, 2);
    reg_write(ADDR_SEARCH_CYCLES, 64);
    reg_write(ADDR_SEARCH_THRESHOLD, 60);
    search(3, offsets, locked);

    // Distinct contents in the hammered word of every SRAM, so that a read of the wrong bank shows
    for (int sram = 0; sram < 8; sram++) begin
      reg_write(ADDR_MAP_INDEX, (sram << 10) | (1 << 7) | (2 << 2));
      for (int slice = 0; slice < 4; slice++)
        reg_write(ADDR_MAP_DATA, bench_random() & 32'h7F7F_7F7F);
    end

    // Three slices staged before the sweep
    reg_write(ADDR_MAP_INDEX, (7 << 10) | (255 << 2));
    for (int slice = 0; slice < 3; slice++) begin
      staged[slice] = bench_random();
      reg_write(ADDR_MAP_DATA, staged[slice]);
    end

    // Sweep of failing points that revisits one word for every Vref
    reg_write(ADDR_SWEEP_RANGE, pack_range(1, 1, 0, 0, 0, 3, 0, 7));
    reg_write(ADDR_SETTLE, 4);
    reg_write(ADDR_DWELL, 40);
    command(CMD_SWEEP);
    wait (points_seen[0] >= 2);
    reg_write_refused(ADDR_PAT_DATA, 32'hDEAD_BEEF, "pattern write during a stream");
    reg_read_refused(ADDR_PAT_DATA, "pattern read during a stream");
    reg_expect(ADDR_PAT_INDEX, reg_pat_index, "PAT_INDEX after refused accesses");
    reg_write_refused(ADDR_MAP_DATA, 32'h5555_AAAA, "eye-map write during a sweep");
    reg_expect(ADDR_MAP_INDEX, reg_map_index, "MAP_INDEX after a refused write");
    command_refused(CMD_SEARCH, "busy");
    command_refused(CMD_LOAD_NOMINAL, "busy");
    command_refused(CMD_CLEAR_MAP, "busy");
    command_refused(CMD_SWEEP, "busy");
    read_status(status);
    if (!status[0] || status[3:1] != CMD_SWEEP)
      fail($sformatf("STATUS %h during a sweep", status));

    // Later writes leave the running sweep alone
    reg_write(ADDR_DWELL, 100);
    reg_write(ADDR_SWEEP_RANGE, DEFAULT_SWEEP_RANGE);
    reg_write(ADDR_NOMINAL + 4*9, 32'h0011_0003);
    reg_write(ADDR_SOURCE, 32'hFFFF_FFFF);

    // Reads of the hammered word in channels 0 and 1, then of the slice that the point in
    // progress will update on one of the four channels
    reads = 0;
    while (!final_seen[0]) begin
      reg_write(ADDR_MAP_INDEX, ((reads % 4) << 10) | (1 << 7) | (2 << 2));
      read_map_slice(data);
      read_map_slice(data);
      point = sweep_points[open_point[0] >= 0 ? open_point[0] : 0];
      reg_write(ADDR_MAP_INDEX, ((2 * (reads % 4)) << 10) | (point.dq << 7) | (point.delay << 2) | (point.vref / 4));
      read_map_slice(data);
      reads += 3;
    end
    $display("%0d eye-map reads during the sweep, %0d bytes read with their update done", reads, map_reads_updated);
    if (map_reads_updated == 0)
      fail("no eye-map read during the sweep returned a byte that its point had just updated");
    wait_command_end(100);
    check_sweep_map();
    write_nominal_registers();
    reg_write(ADDR_SOURCE, 0);

    // Staging survived the refused write
    reg_write(ADDR_MAP_INDEX, (7 << 10) | (255 << 2) | 3);
    staged[3] = bench_random();
    reg_write(ADDR_MAP_DATA, staged[3]);
    check_map_box(7, 7, 31, 31, 0, 15);

    // Saturation on top of written bytes, every byte lane of both eyes
    for (int sram = 0; sram < 8; sram++) begin
      reg_write(ADDR_MAP_INDEX, (sram << 10) | (2 << 7));
      for (int slice = 0; slice < 4; slice++)
        reg_write(ADDR_MAP_DATA, bench_random() & 32'h3F3F_3F3F);
    end
    for (int repeat_count = 0; repeat_count < 3; repeat_count++)
      sweep(pack_range(2, 2, 0, 1, 0, 0, 0, 15), 4, 60, 1);

    // A reversed range holds its first value
    sweep(pack_range(5, 2, 1, 0, 20, 14, 9, 7), 4, 12, 1);

    // Refused settings and commands
    reg_write_refused(ADDR_LATENCY, 0, "LATENCY of 0");
    reg_write_refused(ADDR_DWELL, 0, "DWELL of 0");
    reg_write_refused(ADDR_SEARCH_CYCLES, 0, "SEARCH_CYCLES of 0");
    check_registers("after refused writes");
    reg_write(ADDR_SETTLE, 3);
    reg_write(ADDR_DWELL, 12);
    command_refused(CMD_SWEEP, "SETTLE + DWELL under 16");
    reg_write(ADDR_SETTLE, 4);
    reg_write(ADDR_SWEEP_RANGE, pack_range(0, 0, 0, 0, 16, 16, 8, 8));
    command(CMD_SWEEP);
    wait_command_end(100);
    command_refused(0, "unknown command 0");
    command_refused(6, "unknown command 6");
    command_refused(7, "unknown command 7");
    command_refused(CMD_STOP, "STOP while idle");

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      reg_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped address");
      apb_expect_read_error(unmapped[i]);
    end
    reg_write_refused(ADDR_ID, 0, "ID is read-only");
    reg_write_refused(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS is read-only");
    reg_write_refused(ADDR_LOCK_OFFSET, 0, "LOCK_OFFSET is read-only");
    check_locks(locked, "after read-only writes");
    check_registers("after refused accesses");
  endtask

  task automatic test_memories();
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] map_words [8192];
    bit        error;
    bit        abandoned;

    power_up();

    // Whole pattern buffer
    write_patterns(0, 64);
    reg_expect(ADDR_PAT_INDEX, 0, "PAT_INDEX after 2,048 writes");
    check_patterns(0, 64);
    reg_expect(ADDR_PAT_INDEX, 0, "PAT_INDEX after 2,048 reads");

    // Whole eye map
    reg_write(ADDR_MAP_INDEX, 0);
    for (int slice = 0; slice < 8192; slice++) begin
      map_words[slice] = bench_random();
      reg_write(ADDR_MAP_DATA, map_words[slice]);
    end
    reg_expect(ADDR_MAP_INDEX, 0, "MAP_INDEX after 8,192 writes");
    for (int slice = 0; slice < 8192; slice++) begin
      reg_read(ADDR_MAP_DATA, data);
      if (data != map_words[slice])
        fail($sformatf("eye map slice %0d (SRAM %0d word %0d) reads %h, expected %h", slice, slice / 1024,
                       (slice / 4) % 256, data, map_words[slice]));
      note_check();
    end
    reg_expect(ADDR_MAP_INDEX, 0, "MAP_INDEX after 8,192 reads");

    // Clear with an eye-map read waiting on it. An apb_presetn abandons the read, and a refused
    // command is raised behind it. The clear must still leave every byte zero.
    command(CMD_CLEAR_MAP);
    reg_write(ADDR_MAP_INDEX, (6 << 10) | (77 << 2) | 1);
    fork
      begin
        apb_access(1'b0, ADDR_MAP_DATA, 0, data, error, abandoned);
        if (!abandoned)
          fail("eye-map read waiting on CLEAR_MAP was not abandoned by apb_presetn");
      end
      begin
        wait (apb_psel && apb_penable);
        wait_pclk(3);
        #(1ns);
        apb_presetn = 1'b0;
      end
    join
    wait_pclk(5);
    @(negedge pclk);
    apb_presetn = 1'b1;
    command_refused(6, "unknown command 6 behind an abandoned eye-map read");
    wait_command_end(20);
    map_model_clear();

    // Then one slice in every 16 reads zero
    for (int slice = 0; slice < 8192; slice += 16) begin
      reg_write(ADDR_MAP_INDEX, slice + (slice / 16) % 4);
      reg_read(ADDR_MAP_DATA, data);
      if (data != 0)
        fail($sformatf("eye map slice %0d reads %h after CLEAR_MAP", slice, data));
      note_check();
    end

    // Pattern contents survive the clear
    reg_write(ADDR_PAT_INDEX, (37 << 5) | 5);
    reg_read(ADDR_PAT_DATA, data);
    expected = pattern_word[37][5];
    if (data != expected)
      fail("pattern 37 word 5 changed across CLEAR_MAP");

    // Slices 0 to 3 staged for pattern 9 SRAM 2, then slices 4 to 7 of pattern 40 SRAM 1. Only the
    // second word is written, and it takes the four staged slices as its slices 0 to 3.
    reg_write(ADDR_PAT_INDEX, (9 << 5) | (2 << 3));
    for (int slice = 0; slice < 4; slice++)
      reg_write(ADDR_PAT_DATA, bench_random());
    reg_write(ADDR_PAT_INDEX, (40 << 5) | (1 << 3) | 4);
    for (int slice = 4; slice < 8; slice++)
      reg_write(ADDR_PAT_DATA, bench_random());
    check_patterns(9, 1);
    check_patterns(40, 1);
  endtask

  task automatic test_misc();
    int        offsets [4] = '{8, 8, 24, 3};
    int        locked [4] = '{1, 1, 1, 1};
    int        none [4] = '{0, 0, 0, 0};
    bit [31:0] data;
    bit [31:0] status;

    power_up();

    // Reset values
    mirror_defaults();
    check_registers("after reset");
    reg_read(ADDR_ID, data);
    if (data[31:16] != 16'h5754 || data[7:0] != 8'h01 || data[15:8] < 16 || data[15:8] > 32)
      fail($sformatf("ID reads %h", data));
    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
    reg_expect(ADDR_CMD, 0, "CMD");
    reg_expect(ADDR_LOCK_OFFSET, 0, "LOCK_OFFSET after reset");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Field widths
    for (int address = ADDR_LATENCY; address <= ADDR_PAT_RANGE; address += 4)
      reg_write(address, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_write(ADDR_PAT_INDEX, 32'hFFFF_FFFF);
    reg_write(ADDR_MAP_INDEX, 32'hFFFF_FFFF);
    for (int dq = 0; dq < 32; dq++)
      reg_write(ADDR_NOMINAL + 4*dq, 32'hFFFF_FFFF);
    check_registers("after writing ones");
    reg_write(ADDR_SETTLE, 0);
    reg_write(ADDR_SWEEP_RANGE, 0);
    reg_write(ADDR_SOURCE, 0);
    reg_write(ADDR_PRBS_SEED, 0);
    reg_write(ADDR_PAT_RANGE, 0);
    reg_write(ADDR_IRQ_ENABLE, 0);
    reg_write(ADDR_PAT_INDEX, 0);
    reg_write(ADDR_MAP_INDEX, 0);
    check_registers("after writing zeros");
    reg_write(ADDR_LATENCY, 1);
    reg_write(ADDR_SEARCH_CYCLES, 256);
    reg_write(ADDR_SEARCH_THRESHOLD, 240);
    reg_write(ADDR_SETTLE, 16);
    reg_write(ADDR_DWELL, 64);
    reg_write(ADDR_SWEEP_RANGE, DEFAULT_SWEEP_RANGE);
    reg_write(ADDR_PRBS_SEED, 32'h1A5);

    // LOAD_NOMINAL alone, with irq
    program_eyes(16, 8);
    reg_write(ADDR_IRQ_ENABLE, 1);
    command(CMD_LOAD_NOMINAL);
    wait_command_end(20);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS and IRQ_ENABLE set");
    reg_write(ADDR_IRQ_STATUS, 1);
    wait_pclk(1);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
    reg_write(ADDR_IRQ_ENABLE, 0);
    checks += 2;

    // CLEAR_MAP over written words
    reg_write(ADDR_MAP_INDEX, (3 << 10) | (17 << 2));
    for (int slice = 0; slice < 8; slice++)
      reg_write(ADDR_MAP_DATA, bench_random());
    check_map_box(3, 0, 17, 18, 0, 15);
    command(CMD_CLEAR_MAP);
    reg_write_refused(ADDR_MAP_DATA, 32'h0101_0101, "eye-map write during CLEAR_MAP");
    wait_command_end(20);
    map_model_clear();
    check_map_box(3, 0, 17, 18, 0, 15);

    // STOP of a search
    reg_write(ADDR_SEARCH_CYCLES, 128);
    reg_write(ADDR_SEARCH_THRESHOLD, 120);
    search(4, offsets, locked);
    reg_write(ADDR_SEARCH_CYCLES, 4000);
    command(CMD_SEARCH);
    wait_ck_f(600);
    command_stop();
    wait_command_end(20);
    check_locks(none, "after a stopped search");
    command_refused(CMD_SWEEP, "no lock after a stopped search");

    // STOP of a sweep
    reg_write(ADDR_SEARCH_CYCLES, 128);
    search(4, offsets, locked);
    reg_write(ADDR_SWEEP_RANGE, pack_range(0, 2, 0, 1, 12, 20, 6, 10));
    reg_write(ADDR_SETTLE, 5);
    reg_write(ADDR_DWELL, 20);
    command(CMD_SWEEP);
    wait (points_seen[0] >= 60);
    wait_ck_f(5 + 6);
    command_stop();
    wait_command_end(100);
    if (!sweep_stopped)
      fail("sweep ended without the restore of a stopped point");
    read_status(status);
    if (status[4] || !status[5])
      fail($sformatf("STATUS %h after STOP, expected the stopped bit alone", status));
    for (int channel = 0; channel < 4; channel++)
      for (int eye = 0; eye < 2; eye++)
        check_map_box(2*channel + eye, 0, 12, 20, 6, 10);

    // A completed sweep sets the completed bit again
    sweep(pack_range(4, 4, 0, 1, 14, 17, 7, 9), 5, 11, 1);
    read_status(status);
    if (!status[4] || status[5])
      fail($sformatf("STATUS %h after a completed sweep", status));
  endtask

  // PATTERN READ BUFFER
  // Reads every slice of a pattern SRAM word from a random start slice and counts the wrong ones
  task automatic read_pattern_word(input int word, input int first_slice, input string after, output int wrong);
    bit [31:0] data;
    bit [31:0] expected;
    int        pattern;
    int        index;

    pattern = word / 4;
    wrong = 0;
    reg_write(ADDR_PAT_INDEX, word*8 + first_slice);
    for (int slice = first_slice; slice < 8; slice++) begin
      index = 8*(word % 4) + slice;
      expected = pattern_word[pattern][index];
      reg_read(ADDR_PAT_DATA, data);
      if (data != expected) begin
        wrong++;
        fail_later($sformatf("pattern %0d word %0d reads %h after %s, expected %h", pattern, index, data, after,
                             expected));
      end
      note_check();
    end
  endtask

  task automatic test_pat_read_tag();
    localparam int KINDS  = 6;
    localparam int TRIALS = 36;
    string     kind_name [KINDS] = '{"LOAD_NOMINAL", "a refused STOP", "an eye-map word write", "a refused command 6",
                                     "a pattern word write", "an eye-map read"};
    int        stale [KINDS] = '{0, 0, 0, 0, 0, 0};
    bit [31:0] data;
    int        source;
    int        target;
    int        slice;
    int        sram;
    int        kind;
    int        wrong;

    common_setup(16, 8);
    write_patterns(0, 4);

    // A read of pattern 2 word 8 fills the buffer with pattern 2 SRAM 1, then LOAD_NOMINAL
    reg_write(ADDR_PAT_INDEX, 32'h048);
    reg_expect(ADDR_PAT_DATA, pattern_word[2][8], "pattern 2 word 8");
    command(CMD_LOAD_NOMINAL);
    wait_command_end(20);
    read_pattern_word(0, 0, "LOAD_NOMINAL", wrong);
    stale[0] += wrong;

    // SRAM words 0 to 15 hold patterns 0 to 3. One word is read, another access follows, and then a
    // second word is read. After a command the second word is word 0, and after an eye-map access it
    // is the eye-map word number, because those index values are the likeliest to be mistaken for it.
    for (int trial = 0; trial < TRIALS; trial++) begin
      kind = trial % KINDS;
      target = (kind == 2 || kind >= 4) ? random_range(1, 15) : 0;
      source = random_range(1, 14);
      if (source >= target)
        source++;
      slice = random_range(0, 7);
      reg_write(ADDR_PAT_INDEX, source*8 + slice);
      reg_expect(ADDR_PAT_DATA, pattern_word[source / 4][8*(source % 4) + slice],
                 $sformatf("pattern %0d word %0d", source / 4, 8*(source % 4) + slice));

      case (kind)
        0: begin
          command(CMD_LOAD_NOMINAL);
          wait_command_end(20);
        end
        1: command_refused(CMD_STOP, "STOP while idle");
        2: begin
          sram = random_range(0, 7);
          reg_write(ADDR_MAP_INDEX, (sram << 10) | (target << 2) | 3);
          reg_write(ADDR_MAP_DATA, bench_random());
        end
        3: command_refused(6, "unknown command 6");
        4: begin
          reg_write(ADDR_PAT_INDEX, target*8);
          for (int word = 0; word < 8; word++)
            reg_write(ADDR_PAT_DATA, bench_random());
        end
        default: begin
          sram = random_range(0, 7);
          reg_write(ADDR_MAP_INDEX, (sram << 10) | (target << 2) | random_range(0, 3));
          read_map_slice(data);
        end
      endcase
      read_pattern_word(target, random_range(0, 7), kind_name[kind], wrong);
      stale[kind] += wrong;
    end

    for (int k = 0; k < KINDS; k++)
      $display("pattern reads after %s: %0d wrong", kind_name[k], stale[k]);
  endtask

  // STOPPED SEARCH
  // Reads the locks after a search that a STOP ended, and tries a sweep on them
  task automatic check_stopped_search(input string when);
    bit [31:0] status;
    bit [31:0] offset;
    bit [31:0] unused;
    bit        error;
    bit        abandoned;

    read_status(status);
    reg_read(ADDR_LOCK_OFFSET, offset);
    if (status[0] || status[21:8] != 0 || offset != 0)
      fail_later($sformatf("STATUS %h and LOCK_OFFSET %h after a search stopped %s, expected no lock, L 0 and offsets 0",
                           status, offset, when));

    // A sweep taken on stale locks is stopped again, so that the run goes on
    arm_command(CMD_SWEEP);
    apb_access(1'b1, ADDR_CMD, CMD_SWEEP, unused, error, abandoned);
    if (abandoned)
      fail("SWEEP write abandoned");
    if (error) begin
      command_code = 0;
      data_check_on = 0;
    end else begin
      fail_later($sformatf("SWEEP accepted after a search stopped %s", when));
      command_stop();
      wait_command_end(100);
    end
    checks += 2;
  endtask

  task automatic test_stop_search();
    localparam int LOAD_TRIALS = 30;
    localparam int END_TRIALS  = 40;
    int        offsets [4] = '{1, 2, 3, 4};
    int        held [4] = '{12, 17, 22, 27};
    int        locked [4] = '{1, 1, 1, 1};
    bit [31:0] unused;
    bit [31:0] id;
    bit [31:0] status;
    bit [31:0] offset;
    bit [31:0] expected_offset;
    bit        error;
    bit        abandoned;
    longint    start_edge;
    longint    end_edges;
    longint    stop_cycle;
    int        passes;
    int        accepted;
    int        earliest;
    int        latest;

    common_setup(16, 8);
    reg_read(ADDR_ID, id);
    passes = id[15:8] == 32 ? 1 : 2;
    reg_write(ADDR_SWEEP_RANGE, pack_range(0, 0, 0, 0, 14, 17, 7, 8));
    reg_write(ADDR_DWELL, 16);
    reg_write(ADDR_SEARCH_CYCLES, 100);
    reg_write(ADDR_SEARCH_THRESHOLD, 100);
    status_after_command = 0;

    // STOP in the nominal load and its settle time, then early in the compare. Every trial starts
    // from four locks at L 9, so that locks left from before the STOP show.
    for (int trial = 0; trial < LOAD_TRIALS; trial++) begin
      reg_write(ADDR_SETTLE, 200);
      search(9, held, locked);
      command(CMD_SEARCH);
      wait_pclk(trial);
      command_stop();
      wait_command_end(20);
      reg_write(ADDR_SETTLE, 8);
      check_stopped_search($sformatf("%0d pclk edges after its start", trial));
    end

    // STOP near the end of the search. A reference search gives the pclk edges from the CMD write to
    // the fall of phy_wvalid. Each trial makes the search one ck_f cycle longer, through SEARCH_CYCLES
    // (one cycle a pass) and SETTLE, so that the STOP, written at a fixed edge, lands one cycle
    // earlier in the search each time.
    reg_write(ADDR_SETTLE, 10);
    reg_write(ADDR_LATENCY, 5);
    set_return_latency(5, offsets);
    expected_offset = 0;
    for (int channel = 0; channel < 4; channel++)
      expected_offset |= offsets[channel] << (5*channel);
    command(CMD_SEARCH);
    start_edge = pclk_edges;
    wait (phy_wvalid != 4'h0);
    wait (phy_wvalid == 4'h0);
    end_edges = pclk_edges - start_edge;
    wait_command_end(20);

    accepted = 0;
    earliest = 1000;
    latest = -1000;
    for (int trial = 0; trial < END_TRIALS; trial++) begin
      int    lead;
      string when;

      reg_write(ADDR_SEARCH_CYCLES, 100 + trial / passes);
      reg_write(ADDR_SETTLE, 10 + trial % passes);
      command(CMD_SEARCH);
      start_edge = pclk_edges;
      wait (pclk_edges == start_edge + end_edges - 1);
      command_stop_requested = 1;
      apb_access(1'b1, ADDR_CMD, CMD_STOP, unused, error, abandoned);
      stop_cycle = setup_cycle;
      if (abandoned)
        fail("STOP write abandoned");
      if (phy_wvalid != 4'h0)
        wait (phy_wvalid == 4'h0);
      wait_command_end(20);

      // Setup phase of the STOP write against the fall of phy_wvalid, in ck_f cycles
      lead = int'(stop_cycle - stream_end_cycle);
      when = $sformatf("by a STOP set up %0d ck_f cycles %s the fall of phy_wvalid", lead < 0 ? -lead : lead,
                       lead < 0 ? "before" : "after");
      if (!error) begin
        accepted++;
        if (lead < earliest)
          earliest = lead;
        if (lead > latest)
          latest = lead;
        check_stopped_search(when);
      end else begin
        read_status(status);
        reg_read(ADDR_LOCK_OFFSET, offset);
        if (status[21:8] != {6'd5, 8'h55} || status[3:0] != 0 || offset != expected_offset)
          fail_later($sformatf("STATUS %h and LOCK_OFFSET %h after a search that ended before a refused STOP, expected L 5, four locks and %h",
                               status, offset, expected_offset));
        note_check();
      end
    end
    $display("STOP accepted in %0d of %0d trials near the end of the search, set up %0d to %0d ck_f cycles from the fall of phy_wvalid",
             accepted, END_TRIALS, earliest, latest);
    if (accepted == 0 || accepted == END_TRIALS)
      fail($sformatf("bench: the STOP was accepted in %0d of %0d trials, the trials miss the end of the search", accepted,
                     END_TRIALS));
    status_after_command = 1;
  endtask

  // COMMAND END AGAINST IRQ
  // Clears IRQ_STATUS, writes the command and sets up one access on the first pclk edge with irq high.
  // The wait before the command moves its end against pclk from one call to the next.
  task automatic access_on_irq(input int code, input bit write, input bit [11:0] address, input bit [31:0] written,
                               output bit [31:0] data, output bit error);
    bit     abandoned;
    longint irq_edge;

    wait_ck_f(random_range(0, 15));
    command(code);
    wait (irq);
    irq_edge = pclk_edges;
    apb_access(write, address, written, data, error, abandoned);
    if (abandoned)
      fail("access on irq abandoned");
    if (setup_edge != irq_edge + 1)
      fail($sformatf("bench: access set up %0d pclk edges after the rise of irq", setup_edge - irq_edge));
  endtask

  function automatic string command_name(input int code);
    case (code)
      CMD_SEARCH:    return "SEARCH";
      CMD_SWEEP:     return "SWEEP";
      CMD_CLEAR_MAP: return "CLEAR_MAP";
      default:       return "LOAD_NOMINAL";
    endcase
  endfunction

  task automatic test_irq_access();
    localparam int PULSE_PHASES = 24;
    localparam int SEARCHES = 40;
    localparam int CLEARS   = 48;
    localparam int SWEEPS   = 48;
    int        offsets [4] = '{5, 6, 7, 8};
    int        refused [3] = '{0, 0, 0};          // SEARCH, CLEAR_MAP and SWEEP
    int        busy [3] = '{0, 0, 0};
    int        trials [3] = '{0, 0, 0};
    bit [31:0] data;
    bit [31:0] written;
    bit        error;
    int        kind;
    int        code;
    int        sram;
    int        word;
    int        slice;
    string     when;

    power_up();
    clear_map();
    write_patterns(5, 2);
    reg_write(ADDR_IRQ_ENABLE, 1);
    reg_write(ADDR_LATENCY, 9);
    reg_write(ADDR_SEARCH_CYCLES, 40);
    reg_write(ADDR_SEARCH_THRESHOLD, 40);
    reg_write(ADDR_SWEEP_RANGE, pack_range(0, 0, 0, 0, 16, 16, 8, 8));
    reg_write(ADDR_SETTLE, 8);
    reg_write(ADDR_DWELL, 16);
    set_return_latency(9, offsets);
    status_after_command = 0;

    // Searches, with a pattern write (staging or SRAM word), a pattern read or a STATUS read on irq
    for (int trial = 0; trial < SEARCHES; trial++) begin
      kind = trial % 4;
      word = 20 + random_range(0, 7);
      slice = kind == 1 ? 7 : random_range(0, 6);
      reg_write(ADDR_PAT_INDEX, word*8 + slice);
      written = bench_random();
      access_on_irq(CMD_SEARCH, kind < 2, kind == 3 ? ADDR_STATUS : ADDR_PAT_DATA, written, data, error);
      when = "set up on the first pclk edge with irq high after SEARCH";
      trials[0]++;
      if (kind == 3) begin
        if (error || data[3:0] != 0) begin
          busy[0]++;
          fail_later($sformatf("STATUS read %s returned %h%s, expected idle", when, data, error ? " with PSLVERR" : ""));
        end
      end else if (error) begin
        refused[0]++;
        fail_later($sformatf("PAT_DATA %s %s was refused", kind < 2 ? "write" : "read", when));
      end else if (kind < 2) begin
        mirror_write(ADDR_PAT_DATA, written);
      end else begin
        if (data != pattern_word[word / 4][8*(word % 4) + slice])
          fail_later($sformatf("PAT_DATA read %s returned %h, expected %h", when, data,
                               pattern_word[word / 4][8*(word % 4) + slice]));
        reg_pat_index = (reg_pat_index + 1) & 32'h7FF;
      end
      wait_command_end(20);
      reg_expect(ADDR_PAT_INDEX, reg_pat_index, "PAT_INDEX after an access on irq");
      note_check();
    end
    check_patterns(5, 2);

    // CLEAR_MAP and sweeps, with an eye-map word write, a STATUS read or a staging write on irq. The
    // sweep measures one passing point of DQ 0, and the written words lie on DQ 7.
    for (int trial = 0; trial < CLEARS + SWEEPS; trial++) begin
      code = trial < CLEARS ? CMD_CLEAR_MAP : CMD_SWEEP;
      kind = trial % 3;
      sram = random_range(0, 7);
      word = (7 << 5) | random_range(0, 31);
      slice = kind == 0 ? 3 : random_range(0, 2);
      if (kind == 0) begin
        reg_write(ADDR_MAP_INDEX, (sram << 10) | (word << 2));
        for (int s = 0; s < 3; s++)
          reg_write(ADDR_MAP_DATA, bench_random());
      end else begin
        reg_write(ADDR_MAP_INDEX, (sram << 10) | (word << 2) | slice);
      end
      written = bench_random();
      access_on_irq(code, kind != 1, kind == 1 ? ADDR_STATUS : ADDR_MAP_DATA, written, data, error);
      when = $sformatf("set up on the first pclk edge with irq high after %s", command_name(code));
      if (code == CMD_CLEAR_MAP)
        map_model_clear();
      trials[code == CMD_CLEAR_MAP ? 1 : 2]++;
      if (kind == 1) begin
        if (error || data[3:0] != 0) begin
          busy[code == CMD_CLEAR_MAP ? 1 : 2]++;
          fail_later($sformatf("STATUS read %s returned %h%s, expected idle", when, data, error ? " with PSLVERR" : ""));
        end
      end else if (error) begin
        refused[code == CMD_CLEAR_MAP ? 1 : 2]++;
        fail_later($sformatf("MAP_DATA write %s was refused", when));
      end else begin
        mirror_write(ADDR_MAP_DATA, written);
      end
      wait_command_end(20);
      reg_expect(ADDR_MAP_INDEX, reg_map_index, "MAP_INDEX after an access on irq");
      if (kind == 0)
        check_map_box(sram, 7, word % 32, word % 32, 0, 15);
      note_check();
    end

    for (int k = 0; k < 3; k++)
      $display("%s: core access refused in %0d and STATUS busy in %0d of %0d commands, on the first pclk edge with irq high",
               command_name(k == 0 ? CMD_SEARCH : k == 1 ? CMD_CLEAR_MAP : CMD_SWEEP), refused[k], busy[k], trials[k]);
    irq_reset_gaps();

    // Minimum rst_n pulses at pclk 10 ns and 20 ns, and back-to-back ends at 10, 20 and 25 ns. At
    // 20 ns a round spans 63 or 64 ck_f cycles and a LOAD_NOMINAL ends 63 to 66 cycles after it is
    // taken, so two ends share a round only in a few trials. At 25 ns many do.
    reg_write(ADDR_IRQ_ENABLE, 1);
    reg_write(ADDR_LATENCY, 9);
    reg_write(ADDR_SEARCH_THRESHOLD, 40);
    for (int speed = 0; speed < 3; speed++) begin
      int pulses_one;
      int pulses_two;
      int pairs;
      int pairs_clear;
      int spacing_low;
      int spacing_high;
      int first_taken;

      if (speed > 0)
        set_pclk(speed == 1 ? 20.0 : 25.0);
      reg_write(ADDR_SETTLE, 0);
      if (speed < 2) begin
        irq_reset_pulses(1, PULSE_PHASES, pulses_one);
        irq_reset_pulses(2, PULSE_PHASES / 2, pulses_two);
        $display("pclk %0.0f ns: minimum rst_n pulses set IRQ_STATUS in %0d of %0d after one end and %0d of %0d after two",
                 pclk_ns, pulses_one, PULSE_PHASES, pulses_two, PULSE_PHASES / 2);
      end
      pairs = speed == 0 ? 24 : speed == 1 ? 48 : 32;
      irq_command_pairs(pairs, pairs_clear, first_taken, spacing_low, spacing_high);
      $display("pclk %0.0f ns: SEARCH and LOAD_NOMINAL back to back left IRQ_STATUS clear in %0d of %0d, first write accepted in %0d, stop transfer to first load transfer plus SETTLE %0d to %0d ck_f cycles",
               pclk_ns, pairs_clear, pairs, first_taken, spacing_low, spacing_high);
    end
    $display("irq before the setup edge disagreed with the end shown by STATUS in %0d of %0d reads", rule_misses, rule_reads);
    status_after_command = 1;
  endtask

  // IRQ AGAINST RESETS
  // A search ends within a few ck_f cycles of the cmd_clk edge that takes its stop transfer. The fall
  // of one reset is moved against that edge, and IRQ_STATUS is read after the reset.
  task automatic irq_reset_gaps();
    localparam int CORE_STEPS  = 28;             // quarter periods
    localparam int APB_BEFORE  = 24;             // half periods with the fall before the end
    localparam int APB_AFTER   = 36;             // half periods with the end after the fall
    localparam int HOLD_EDGES  = 6;
    longint    period_ps;
    longint    step_ps;
    longint    gap_ps;
    longint    delay_ps;
    longint    reference_ps;
    longint    start_ps;
    longint    fall_ps;
    longint    release_ps;
    longint    release_edge;
    longint    transfers;
    bit [31:0] data;
    bit        irq_before;

    // Results, in ps
    longint    core_clear;                       // largest gap with IRQ_STATUS clear
    longint    core_set;                         // smallest gap with IRQ_STATUS set
    longint    apb_low;                          // largest gap with irq low at the fall
    longint    apb_high;                         // smallest gap with irq high at the fall
    longint    after_clear;                      // latest end after the release with IRQ_STATUS clear
    longint    after_set;                        // earliest end after the release with IRQ_STATUS set
    int        held;                             // searches that ended while apb_presetn was low
    int        held_set;                         // and set IRQ_STATUS
    int        before_set;                       // searches that ended before the fall and set it
    int        stale;

    period_ps = pclk_high_ps + pclk_low_ps;
    step_ps = period_ps / 4;
    core_clear = -1;
    core_set = -1;

    // rst_n falls after the end
    for (int step = 0; step < CORE_STEPS; step++) begin
      gap_ps = step * step_ps;
      transfers = stop_transfers;
      command(CMD_SEARCH);
      wait (stop_transfers > transfers);
      #(gap_ps * 1ps);
      rst_n = 1'b0;
      wait_ck_f(40);
      @(posedge pclk);
      #(pclk_high_ps * 1ps / 2);
      rst_n = 1'b1;
      wait_pclk(12);
      reg_read(ADDR_IRQ_STATUS, data);
      if (data[0] && (core_set < 0 || gap_ps < core_set))
        core_set = gap_ps;
      if (!data[0] && gap_ps > core_clear)
        core_clear = gap_ps;
    end
    $display("rst_n falling after the stop transfer: IRQ_STATUS clear up to %0.2f pclk cycles, set from %0.2f",
             real'(core_clear) / real'(period_ps), real'(core_set) / real'(period_ps));

    // Reference time from the CMD write to the stop transfer, with a search long enough for its end
    // to come after the release
    step_ps = period_ps / 2;
    reg_write(ADDR_SEARCH_CYCLES, 120);
    transfers = stop_transfers;
    command(CMD_SEARCH);
    start_ps = now_ps();
    wait (stop_transfers > transfers);
    reference_ps = stop_transfer_ps - start_ps;
    wait_command_end(20);

    // apb_presetn falls before or after the end. The settings return to their reset values, so
    // every trial writes them again.
    apb_low = -1;
    apb_high = -1;
    after_clear = -1;
    after_set = -1;
    held = 0;
    held_set = 0;
    before_set = 0;
    stale = 0;
    for (int step = -APB_AFTER; step < APB_BEFORE; step++) begin
      longint end_ps;
      bit     ended;

      reg_write(ADDR_IRQ_ENABLE, 1);
      reg_write(ADDR_LATENCY, 9);
      reg_write(ADDR_SEARCH_CYCLES, 120);
      reg_write(ADDR_SEARCH_THRESHOLD, 40);
      transfers = stop_transfers;
      command(CMD_SEARCH);
      delay_ps = step * step_ps;
      if (step >= 0) begin
        wait (stop_transfers > transfers);
      end else begin
        delay_ps += reference_ps;
        if (delay_ps < 0)
          fail("bench: the search is too short for the steps before its end");
      end
      #(delay_ps * 1ps);
      irq_before = irq;
      apb_presetn = 1'b0;
      fall_ps = now_ps();
      wait_pclk(HOLD_EDGES);
      @(negedge pclk);
      apb_presetn = 1'b1;
      release_ps = now_ps();
      release_edge = pclk_edges;
      ended = stop_transfers > transfers && stop_transfer_ps + 8 * (ck_f_high_ps + ck_f_low_ps) < release_ps;

      // STATUS from the first cycle after the release, for a search that ended before it
      while (pclk_edges < release_edge + 12) begin
        reg_read(ADDR_STATUS, data);
        if (ended && data[0]) begin
          if (setup_edge - release_edge > stale)
            stale = int'(setup_edge - release_edge);
          if (setup_edge - release_edge > STALE_EDGES)
            fail_later($sformatf("STATUS read set up %0d pclk edges after the release of apb_presetn returned %h, the search ended before the release",
                                 setup_edge - release_edge, data));
        end
        note_check();
      end

      // The end is found from STATUS, because IRQ_STATUS is what is measured
      do
        read_status(data);
      while (data[0]);
      wait_ck_f(16);
      close_command();
      if (stop_transfers == transfers)
        fail("bench: search ended without its stop transfer");
      end_ps = stop_transfer_ps;
      wait_pclk(12);
      reg_read(ADDR_IRQ_STATUS, data);

      gap_ps = fall_ps - end_ps;
      if (gap_ps >= 0) begin
        if (irq_before && (apb_high < 0 || gap_ps < apb_high))
          apb_high = gap_ps;
        if (!irq_before && gap_ps > apb_low)
          apb_low = gap_ps;
      end
      if (end_ps > release_ps) begin
        if (data[0] && (after_set < 0 || end_ps - release_ps < after_set))
          after_set = end_ps - release_ps;
        if (!data[0] && end_ps - release_ps > after_clear)
          after_clear = end_ps - release_ps;
      end else if (gap_ps < 0) begin
        held++;
        if (data[0])
          held_set++;
      end else if (data[0]) begin
        before_set++;
      end
    end
    $display("apb_presetn falling after the stop transfer: irq still low at the fall up to %0.2f pclk cycles, high from %0.2f, IRQ_STATUS set after the release in %0d cases",
             real'(apb_low) / real'(period_ps), real'(apb_high) / real'(period_ps), before_set);
    $display("search ending while apb_presetn is low: IRQ_STATUS set after the release in %0d of %0d", held_set, held);
    $display("search ending after the release of apb_presetn: IRQ_STATUS clear up to %0.2f pclk cycles after it, set from %0.2f",
             real'(after_clear) / real'(period_ps), real'(after_set) / real'(period_ps));
    $display("STATUS read busy up to pclk edge %0d after the release of apb_presetn for a search that ended before it, limit %0d",
             stale, STALE_EDGES);
  endtask

  // IRQ AGAINST STATUS
  // IRQ_STATUS is set on the pclk edge that loads the status round first showing the end, so a
  // STATUS read shows the command ended exactly when irq was high before its setup edge. STATUS is
  // read back to back until it shows idle, and the rule is judged against the end of the command
  // given, which for a pair is the first of the two.
  task automatic watch_status(input int code, input string when);
    bit [31:0] status;
    bit        ended;
    longint    start;

    start = pclk_edges;
    do begin
      read_status(status);
      ended = !status[0] || status[3:1] != code;
      rule_reads++;
      if (setup_irq && !ended)
        miss(rule_misses, $sformatf("STATUS read set up on pclk edge %0d %s returned %h with irq already high before that edge",
                                    setup_edge, when, status));
      if (!setup_irq && ended)
        miss(rule_misses, $sformatf("STATUS read set up on pclk edge %0d %s returned %h with irq still low before that edge",
                                    setup_edge, when, status));
      if (pclk_edges - start > 4000)
        fail($sformatf("STATUS still busy 4000 pclk edges %s", when));
    end while (status[0]);
  endtask

  // RST_N PULSES AFTER COMMAND ENDS
  // After one or two LOAD_NOMINAL ends and a cleared IRQ_STATUS, rst_n is held for 32 ck_f cycles
  // and three rising pclk edges, whichever ends later, and released 100 ps after that. The fall
  // steps over one status round, which is three pclk edges.
  task automatic irq_reset_pulses(input int ends, input int phases, output int set);
    longint    step_ps;
    longint    rises;
    bit [31:0] data;
    string     when;

    step_ps = 3 * (pclk_high_ps + pclk_low_ps) / phases + 37;
    when = $sformatf("after %0d LOAD_NOMINAL ends at pclk %0.0f ns", ends, pclk_ns);
    set = 0;
    for (int phase = 0; phase < phases; phase++) begin
      for (int k = 0; k < ends; k++) begin
        command(CMD_LOAD_NOMINAL);
        watch_status(CMD_LOAD_NOMINAL, when);
        wait_ck_f(16);
        close_command();
      end

      // Cleared as a handler would, once irq is high
      for (int edges = 0; !irq; edges++) begin
        if (edges > 32)
          fail($sformatf("irq still low 32 pclk edges after STATUS showed the end %s", when));
        @(posedge pclk);
      end
      reg_write(ADDR_IRQ_STATUS, 1);
      rises = irq_rises;

      @(posedge pclk);
      #((300 + phase * step_ps) * 1ps);
      rst_n = 1'b0;
      fork
        wait_pclk(3);
        #(32 * (ck_f_high_ps + ck_f_low_ps) * 1ps);
      join
      #(100ps);
      rst_n = 1'b1;

      wait_pclk(16);
      reg_read(ADDR_IRQ_STATUS, data);
      if (data[0] || irq_rises != rises) begin
        set++;
        miss(pulse_misses, $sformatf("IRQ_STATUS %0d and %0d irq rises after a minimum rst_n pulse %0d ps after a pclk edge %s",
                                     data[0], irq_rises - rises, 300 + phase * step_ps, when));
      end
      note_check();
    end
  endtask

  // COMMANDS BACK TO BACK
  // LOAD_NOMINAL is written again and again from a fixed pclk edge after the SEARCH write until it
  // is accepted. The search SETTLE steps up while the first write is accepted and down while it is
  // refused, so the search end stays on the ck_f edge that takes the first write.
  //
  // Status rounds come every third pclk edge, and CMD writes complete a fixed number of edges after
  // one, so the completion edge of the SEARCH write gives the round phase. In half the trials the
  // first LOAD_NOMINAL write reaches ck_f in the cycle that takes a snapshot, and the SEARCH write
  // is timed so that this cycle falls on each of the four ck_f cycles of a ck_q period in turn.
  // Both ends can then share one round at pclk 20 ns. The other trials take the other two pclk
  // edges of the round, and one trial in four has a longer LOAD_NOMINAL.
  task automatic irq_command_pairs(input int trials, output int clear, output int first_taken,
                                   output int spacing_low, output int spacing_high);
    longint    ck_ps;
    longint    period_ps;
    longint    length;
    longint    search_edge;
    longint    edge_ps;
    longint    launch_ps;
    longint    arrival;
    longint    candidate;
    int        lead;
    int        search_settle [6];
    int        step [6];
    bit        rising [6];
    int        kind;
    int        edge_phase;
    int        round_edge;
    int        settle;
    int        attempts;
    int        spacing;
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    string     when;

    // Stream rise to stop transfer with SETTLE 0
    ck_ps = ck_f_high_ps + ck_f_low_ps;
    period_ps = pclk_high_ps + pclk_low_ps;
    reg_write(ADDR_SETTLE, 0);
    command(CMD_SEARCH);
    round_edge = int'(apb_complete_edge % 3);
    wait_command_end(20);
    length = stop_transfer_cycle - stream_rise_cycle;

    // The first LOAD_NOMINAL write is set up this many pclk edges after the SEARCH write, which
    // leaves the search SETTLE about 48 cycles at the boundary
    lead = int'(((length + 51) * ck_ps + period_ps - 1) / period_ps);
    if (lead < 18)
      lead = 18;
    for (int k = 0; k < 6; k++) begin
      search_settle[k] = int'(lead * period_ps / ck_ps - length - 3);
      step[k] = 4;
      rising[k] = 1;
    end

    clear = 0;
    first_taken = 0;
    spacing_low = -1;
    spacing_high = -1;
    for (int trial = 0; trial < trials; trial++) begin
      settle = trial % 4 == 3 ? 8 * (trial / 4 % 8) : 0;
      when = $sformatf("after SEARCH and LOAD_NOMINAL (SETTLE %0d) back to back at pclk %0.0f ns", settle, pclk_ns);
      edge_phase = trial % 2 == 0 ? 0 : trial % 4 == 1 ? 1 : 2;

      // Pick the edge before the SEARCH setup edge, leaving time for two register writes. The first
      // LOAD_NOMINAL write is launched lead + 2 edges after it and reaches ck_f on the third ck_f edge
      // after that.
      @(posedge pclk);
      edge_ps = now_ps();
      candidate = pclk_edges + 6;
      forever begin
        launch_ps = edge_ps + (candidate - pclk_edges + lead + 2) * period_ps;
        arrival = (launch_ps - ck_f_low_ps) / ck_ps + 4;
        kind = edge_phase == 0 ? int'((arrival - sideband_cycle) % 4) : 3 + edge_phase;
        if ((candidate + lead + 1 - round_edge) % 3 == edge_phase && (edge_phase != 0 || kind == trial / 2 % 4)
            && (launch_ps - ck_f_low_ps) % ck_ps != 0)
          break;
        candidate++;
      end
      if (search_settle[kind] < 0 || search_settle[kind] > 255)
        fail($sformatf("bench: search SETTLE %0d out of range while finding the end", search_settle[kind]));
      reg_write(ADDR_SETTLE, search_settle[kind]);
      reg_write(ADDR_IRQ_STATUS, 1);
      if (pclk_edges >= candidate)
        fail("bench: the chosen SEARCH edge passed during the set-up writes");
      while (pclk_edges < candidate)
        @(posedge pclk);

      search_edge = pclk_edges + 1;
      arm_command(CMD_SEARCH);
      apb_operation(OP_WRITE, ADDR_CMD, CMD_SEARCH, "(a command the engine should accept)", data);
      follow_code = CMD_LOAD_NOMINAL;
      if (apb_complete_edge % 3 != round_edge)
        fail("bench: the SEARCH write completed off the status round edges");
      reg_write(ADDR_SETTLE, settle);
      if (pclk_edges >= search_edge + lead - 1)
        fail("bench: no time left between the SEARCH write and the first LOAD_NOMINAL write");
      while (pclk_edges < search_edge + lead - 1)
        @(posedge pclk);

      attempts = 0;
      do begin
        apb_access(1'b1, ADDR_CMD, CMD_LOAD_NOMINAL, data, error, abandoned);
        attempts++;
        if (attempts > 40)
          fail("LOAD_NOMINAL not accepted after the search");
      end while (error);
      if (follow_code != 0)
        fail("LOAD_NOMINAL accepted before the stop transfer of the search");

      watch_status(CMD_SEARCH, when);
      reg_read(ADDR_IRQ_STATUS, data);
      if (!data[0]) begin
        clear++;
        miss(pair_misses, $sformatf("IRQ_STATUS clear %s, stop transfer to first LOAD_NOMINAL transfer %0d ck_f cycles",
                                    when, load_start_cycle - stop_transfer_cycle));
      end
      wait_ck_f(16);
      close_command();
      reg_irq_status = 1;
      note_check();

      spacing = int'(load_start_cycle - stop_transfer_cycle) + settle;
      if (spacing_low < 0 || spacing < spacing_low)
        spacing_low = spacing;
      if (spacing > spacing_high)
        spacing_high = spacing;

      // Step towards the boundary, halving the step at each turn
      if (attempts == 1)
        first_taken++;
      if ((attempts == 1) != rising[kind] && step[kind] > 1)
        step[kind] /= 2;
      rising[kind] = attempts == 1;
      search_settle[kind] += rising[kind] ? step[kind] : -step[kind];
    end
  endtask

  // IRQ AFTER APB_PRESETN
  // apb_presetn falls at 56 steps of an eighth of a pclk period after the stop transfer of a search,
  // at pclk 10 and 25 ns. Four search lengths move the end against the status rounds, so that both
  // phases of the handshake are met. The first round after the release only reloads the snapshot
  // taken before the reset, so irq must stay low up to the 7th pclk edge after the release. The
  // search is idle a few ck_f cycles after its stop transfer, so an end 5 pclk cycles before the fall
  // is taken as a fall 5 pclk and 8 ck_f cycles after the stop transfer.
  task automatic test_irq_reload();
    localparam int STEPS       = 56;
    localparam int HOLD_EDGES  = 6;
    localparam int FIRST_SET   = 7;               // edge after the release of the second round
    int        offsets [4] = '{5, 6, 7, 8};
    longint    period_ps;
    longint    ck_ps;
    longint    gap_ps;
    longint    transfers;
    longint    rises;
    bit [31:0] data;
    bit        was_set;
    int        irq_edge;
    int        sets_before;
    int        sets_after;
    int        sets_none;
    int        early_irqs;

    power_up();
    set_return_latency(9, offsets);
    ck_ps = ck_f_high_ps + ck_f_low_ps;

    for (int speed = 0; speed < 2; speed++) begin
      set_pclk(speed == 0 ? 10.0 : 25.0);
      period_ps = pclk_high_ps + pclk_low_ps;
      sets_before = 0;
      sets_after = 0;
      sets_none = 0;
      early_irqs = 0;

      for (int step = 0; step < STEPS; step++) begin
        reg_write(ADDR_IRQ_ENABLE, 1);
        reg_write(ADDR_LATENCY, 9);
        reg_write(ADDR_SEARCH_CYCLES, 40 + 21 * (step % 4));
        reg_write(ADDR_SEARCH_THRESHOLD, 40);
        transfers = stop_transfers;
        command(CMD_SEARCH);
        rises = irq_rises;
        wait (stop_transfers > transfers);
        #((step * period_ps / 8) * 1ps);
        apb_presetn = 1'b0;
        gap_ps = now_ps() - stop_transfer_ps;
        wait_pclk(HOLD_EDGES);
        @(negedge pclk);
        apb_presetn = 1'b1;
        was_set = irq_rises > rises;
        mirror_defaults();

        // irq seen by each rising edge, that is after the edge before it
        irq_edge = -1;
        fork
          reg_write(ADDR_IRQ_ENABLE, 1);
          for (int edge_count = 1; edge_count <= FIRST_SET; edge_count++) begin
            @(posedge pclk);
            if (irq_at_fall && irq_edge < 0)
              irq_edge = edge_count - 1;
          end
        join
        if (irq_edge >= 0) begin
          early_irqs++;
          fail_later($sformatf("irq high after pclk edge %0d after the release of apb_presetn, which fell %0.2f pclk cycles after the stop transfer at pclk %0.0f ns; the first status round after the release must set no interrupt",
                               irq_edge, real'(gap_ps) / real'(period_ps), pclk_ns));
        end
        note_check();

        do
          read_status(data);
        while (data[0]);
        wait_ck_f(16);
        close_command();
        wait_pclk(12);
        reg_read(ADDR_IRQ_STATUS, data);
        if (was_set)
          sets_before++;
        if (data[0])
          sets_after++;
        if (!was_set && !data[0])
          sets_none++;
        if (gap_ps >= 5 * period_ps + 8 * ck_ps) begin
          if (!was_set)
            fail_later($sformatf("IRQ_STATUS not set before the reset cleared it, apb_presetn fell %0.2f pclk cycles after the stop transfer at pclk %0.0f ns",
                                 real'(gap_ps) / real'(period_ps), pclk_ns));
          if (data[0])
            fail_later($sformatf("IRQ_STATUS set after the release of apb_presetn, which fell %0.2f pclk cycles after the stop transfer at pclk %0.0f ns",
                                 real'(gap_ps) / real'(period_ps), pclk_ns));
          note_check();
        end
      end
      $display("pclk %0.0f ns, apb_presetn after the stop transfer: IRQ_STATUS set before the reset in %0d, after the release in %0d, never in %0d of %0d; irq high before pclk edge %0d after the release in %0d",
               pclk_ns, sets_before, sets_after, sets_none, STEPS, FIRST_SET, early_irqs);
    end
    set_pclk(10.0);
  endtask

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "memories":     limit_us = 1000;
      "restore":      limit_us = 200;
      "reset_core":   limit_us = 200;
      "reset_status":  limit_us = 60;
      "reset_both_early_access": limit_us = 150;
      "reset_both_cmd_write": limit_us = 250;
      "status_resets": limit_us = 500;
      "pat_read_tag":  limit_us = 60;
      "stop_search":   limit_us = 200;
      "irq_access":    limit_us = 800;
      "irq_reload":    limit_us = 300;
      default:         limit_us = 120;
    endcase
    #(limit_us * 1us);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
  end

  // MAIN
  initial begin
    ps_per_unit = 1.0 / real'(1ps);
    trace = $test$plusargs("trace");
    checks = 0;
    late_failures = 0;
    status_after_command = 1;
    random_state = 32'h1F2E_3D4C;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    command_code = 0;
    command_stop_requested = 0;
    load_expected = 0;
    sweep_stopped = 0;
    stream_rises_at_issue = 0;
    ck_f_cycles = 0;
    stream_active = 0;
    stream_cycle = 0;
    stream_rises = 0;
    stream_rise_cycle = 0;
    stream_last_length = 0;
    stream_end_cycle = 0;
    data_check_on = 0;
    last_wdata = '0;
    wdata_known = 0;
    measure_first = -1;
    measure_last = -1;
    measure_bursts = 0;
    for (int channel = 0; channel < 4; channel++) begin
      load_count[channel] = 0;
      step_index[channel] = 0;
      open_point[channel] = -1;
      final_seen[channel] = 0;
      points_seen[channel] = 0;
    end
    for (int dq = 0; dq < 32; dq++)
      prbs_history[dq] = '0;
    for (int pattern = 0; pattern < 64; pattern++) begin
      pattern_known[pattern] = 0;
      for (int word = 0; word < 32; word++)
        pattern_word[pattern][word] = '0;
    end
    for (int s = 0; s < 8; s++)
      pattern_staging[s] = '0;
    for (int s = 0; s < 4; s++)
      map_staging[s] = '0;
    map_model_clear();
    map_reads_racing = 0;
    map_reads_updated = 0;
    mirror_defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":              test_workload();
      "restore":               test_restore();
      "reset_core":            test_reset_core();
      "reset_status":          test_reset_status();
      "reset_both_apb_first":  test_reset_both(1'b0);
      "reset_both_core_first": test_reset_both(1'b1);
      "reset_both_early_access": test_reset_both_early_access();
      "reset_both_cmd_write":  test_reset_both_cmd_write();
      "status_resets": begin
        test_reset_status();
        test_reset_both(1'b0);
        test_reset_both(1'b1);
        test_reset_both_early_access();
        test_reset_both_cmd_write();
      end
      "reset_apb":             test_reset_apb();
      "search_latency":        test_search_latency();
      "search_faults":         test_search_faults();
      "search": begin
        test_search_latency();
        test_search_faults();
      end
      "collisions":            test_collisions();
      "memories":              test_memories();
      "misc":                  test_misc();
      "pat_read_tag":          test_pat_read_tag();
      "stop_search":           test_stop_search();
      "irq_access": begin
        test_irq_access();
        test_irq_reload();
      end
      "irq_reload":            test_irq_reload();
      default:                 fail($sformatf("unknown test %s", test_name));
    endcase

    wait_ck_f(20);
    $display("run ends at %0.1f us", real'(now_ps()) / 1.0e6);
    if (late_failures > 0)
      fail($sformatf("%0d failures recorded during the run, the first is printed above", late_failures));
    $display("%0d checks, %0d port checks, %0d bursts failed by the device model", checks, u_port_check.checks,
             u_device.bursts_failed[0] + u_device.bursts_failed[1] + u_device.bursts_failed[2]
             + u_device.bursts_failed[3]);
    $display("BENCH PASS");
    $finish;
  end

endmodule

module wte_port_check (
  input  logic       ck_f,
  input  logic       rst_n,
  input  logic [3:0] phy_wvalid,
  input  logic       cmd_clk,
  input  logic [3:0] cmd_valid,
  input  logic [7:0] cmd_op,
  input  logic       sb_clk,
  input  logic [3:0] sb_valid
);

  localparam int IDLE = 0;
  localparam int STARTED = 1;                  // start seen, stream not yet up
  localparam int RISEN = 2;                    // stream up, start not yet seen
  localparam int RUNNING = 3;
  localparam int FALLEN = 4;                   // stream down, stop not yet seen

  real         ps_per_unit;
  longint      checks;

  // CK_F BOOKKEEPING
  longint      ck_f_cycle;                     // rising edges seen
  longint      ck_f_rise_ps;
  longint      ck_f_period_ps;
  longint      fall_cycle;                     // ck_f edges at the last fall of rst_n
  longint      release_cycle;
  bit          reset_low;                      // rst_n low at the last ck_f rising edge
  bit          released_once;
  bit          power_up;

  // DIVIDED CLOCKS
  int          cmd_edges_pending;
  int          sb_edges_pending;
  longint      cmd_edge_ps;
  longint      sb_edge_ps;
  longint      cmd_previous_edge_ps;
  longint      sb_previous_edge_ps;
  longint      cmd_rise_ps;
  longint      sb_rise_ps;
  bit          cmd_rose;
  bit          sb_rose;
  int          cmd_rises_after_fall;
  int          sb_rises_after_fall;
  longint      cmd_first_rise_ps;
  longint      sb_first_rise_ps;
  bit          cmd_valid_changed;
  bit          sb_valid_changed;
  longint      cmd_valid_change_ps;
  longint      sb_valid_change_ps;

  // COMMAND PORT
  longint      hcount;                         // cmd_clk rising edges
  int          stream_state [4];
  longint      start_cycle [4];
  longint      rise_cycle [4];
  longint      drop_cycle [4];
  bit    [3:0] wvalid_previous;
  longint      starts_seen;
  longint      stops_seen;

  function automatic void fail(input string message);
    $display("BENCH FAIL ports: %s", message);
    $fatal(1, "%s", message);
  endfunction

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * ps_per_unit);
  endfunction

  initial begin
    ps_per_unit = 1.0 / real'(1ps);
    checks = 0;
    ck_f_cycle = 0;
    ck_f_rise_ps = -1;
    ck_f_period_ps = 0;
    fall_cycle = 0;
    release_cycle = 0;
    reset_low = 1;
    released_once = 0;
    power_up = 1;
    cmd_edges_pending = 0;
    sb_edges_pending = 0;
    cmd_edge_ps = -1;
    sb_edge_ps = -1;
    cmd_previous_edge_ps = -1;
    sb_previous_edge_ps = -1;
    cmd_rise_ps = -1;
    sb_rise_ps = -1;
    cmd_rose = 0;
    sb_rose = 0;
    cmd_rises_after_fall = 0;
    sb_rises_after_fall = 0;
    cmd_first_rise_ps = -1;
    sb_first_rise_ps = -1;
    cmd_valid_changed = 0;
    sb_valid_changed = 0;
    cmd_valid_change_ps = -1;
    sb_valid_change_ps = -1;
    hcount = 0;
    cmd_valid_held = 4'h0;
    cmd_op_held = 8'h00;
    sb_valid_held = 4'h0;
    wvalid_previous = 4'h0;
    starts_seen = 0;
    stops_seen = 0;
    for (int channel = 0; channel < 4; channel++) begin
      stream_state[channel] = IDLE;
      start_cycle[channel] = 0;
      rise_cycle[channel] = 0;
      drop_cycle[channel] = 0;
    end
  end

  // Valids are held in mid-cycle, so that a derived clock that reaches the
  // port a delta cycle after the DUT registers cannot move them
  bit    [3:0] cmd_valid_held;
  bit    [7:0] cmd_op_held;
  bit    [3:0] sb_valid_held;

  // EDGE RECORDING
  // rst_n is sampled here and every check reads the sample, so that a fall in the time
  // step of a ck_f edge is counted the same by every block, whichever runs first.
  always @(posedge ck_f) begin
    longint t;
    t = now_ps();
    if (ck_f_rise_ps >= 0)
      ck_f_period_ps = t - ck_f_rise_ps;
    ck_f_rise_ps = t;

    // Reset edges since the last rising edge
    if (!rst_n && !reset_low) begin
      fall_cycle = ck_f_cycle;
      cmd_rises_after_fall = 0;
      sb_rises_after_fall = 0;
      for (int channel = 0; channel < 4; channel++)
        stream_state[channel] = IDLE;
    end
    if (rst_n && reset_low) begin
      release_cycle = ck_f_cycle;
      released_once = 1;
      power_up = 0;
      cmd_first_rise_ps = -1;
      sb_first_rise_ps = -1;
    end
    reset_low = !rst_n;
    ck_f_cycle++;
  end

  always @(cmd_clk) begin
    cmd_edges_pending++;
    cmd_edge_ps = now_ps();
    if (cmd_clk === 1'b1) begin
      cmd_rise_ps = cmd_edge_ps;
      cmd_rose = 1;
    end
  end

  always @(sb_clk) begin
    sb_edges_pending++;
    sb_edge_ps = now_ps();
    if (sb_clk === 1'b1) begin
      sb_rise_ps = sb_edge_ps;
      sb_rose = 1;
    end
  end

  always @(cmd_valid) begin
    cmd_valid_changed = 1;
    cmd_valid_change_ps = now_ps();
  end

  always @(sb_valid) begin
    sb_valid_changed = 1;
    sb_valid_change_ps = now_ps();
  end

  // MID-CYCLE CHECKS
  // Edges are judged half a ck_f period late, so that the order of events
  // inside one time step cannot matter.
  always @(negedge ck_f) begin
    longint since_fall;
    bit     clocks_checked;

    since_fall = ck_f_cycle - fall_cycle;
    clocks_checked = !power_up || since_fall >= 24;

    // Divided clocks move only on ck_f rising edges, never faster than ck_f
    if (clocks_checked) begin
      if (cmd_edges_pending > 1 || sb_edges_pending > 1)
        fail("two edges of cmd_clk or sb_clk within one ck_f half period");
      if (cmd_edges_pending == 1) begin
        if (cmd_edge_ps != ck_f_rise_ps)
          fail($sformatf("cmd_clk edge at %0d ps is not on a ck_f rising edge", cmd_edge_ps));
        if (cmd_previous_edge_ps >= 0 && cmd_edge_ps - cmd_previous_edge_ps < ck_f_period_ps)
          fail($sformatf("cmd_clk pulse of %0d ps, shorter than one ck_f period", cmd_edge_ps - cmd_previous_edge_ps));
        checks++;
      end
      if (sb_edges_pending == 1) begin
        if (sb_edge_ps != ck_f_rise_ps)
          fail($sformatf("sb_clk edge at %0d ps is not on a ck_f rising edge", sb_edge_ps));
        if (sb_previous_edge_ps >= 0 && sb_edge_ps - sb_previous_edge_ps < ck_f_period_ps)
          fail($sformatf("sb_clk pulse of %0d ps, shorter than one ck_f period", sb_edge_ps - sb_previous_edge_ps));
        checks++;
      end
      if (sb_rose && !cmd_rose)
        fail("sb_clk rose without a cmd_clk rising edge");
    end
    if (cmd_edges_pending == 1)
      cmd_previous_edge_ps = cmd_edge_ps;
    if (sb_edges_pending == 1)
      sb_previous_edge_ps = sb_edge_ps;

    if (reset_low) begin
      if (cmd_rose)
        cmd_rises_after_fall++;
      if (sb_rose)
        sb_rises_after_fall++;
    end

    // First edges after release
    if (!reset_low && released_once) begin
      if (cmd_rose && cmd_first_rise_ps < 0)
        cmd_first_rise_ps = cmd_rise_ps;
      if (sb_rose && sb_first_rise_ps < 0)
        sb_first_rise_ps = sb_rise_ps;
      if (sb_first_rise_ps >= 0 && cmd_first_rise_ps != sb_first_rise_ps)
        fail("first cmd_clk and sb_clk rising edges after rst_n release are on different ck_f edges");
      if ((cmd_first_rise_ps < 0 || sb_first_rise_ps < 0) && ck_f_cycle - release_cycle > 64)
        fail("cmd_clk or sb_clk does not restart after rst_n release");
    end
    cmd_edges_pending = 0;
    sb_edges_pending = 0;
    cmd_rose = 0;
    sb_rose = 0;

    // Valids change only with their own clock
    if (released_once) begin
      if (cmd_valid_changed && cmd_valid_change_ps != cmd_rise_ps)
        fail($sformatf("cmd_valid changed at %0d ps, away from a cmd_clk rising edge", cmd_valid_change_ps));
      if (sb_valid_changed && sb_valid_change_ps != sb_rise_ps)
        fail($sformatf("sb_valid changed at %0d ps, away from an sb_clk rising edge", sb_valid_change_ps));
    end
    cmd_valid_changed = 0;
    sb_valid_changed = 0;
    cmd_valid_held = cmd_valid;
    cmd_op_held = cmd_op;
    sb_valid_held = sb_valid;

    // Behaviour during rst_n
    if (reset_low) begin
      if (since_fall >= (power_up ? 24 : 3) && phy_wvalid != 4'h0)
        fail($sformatf("phy_wvalid is %h %0d ck_f cycles after rst_n fell", phy_wvalid, since_fall));
      if (!power_up && since_fall == 17) begin
        if (cmd_rises_after_fall < 7 || sb_rises_after_fall < 3)
          fail($sformatf("cmd_clk and sb_clk gave %0d and %0d rising edges in the 16 ck_f cycles after rst_n fell",
                         cmd_rises_after_fall, sb_rises_after_fall));
        checks++;
      end
      if (power_up && since_fall >= 24 && (cmd_valid != 4'h0 || sb_valid != 4'h0))
        fail($sformatf("cmd_valid or sb_valid high %0d ck_f cycles after power-up", since_fall));
      if (since_fall >= (power_up ? 24 : 20) && (cmd_clk !== 1'b0 || sb_clk !== 1'b0))
        fail($sformatf("cmd_clk or sb_clk not low %0d ck_f cycles after rst_n fell", since_fall));
    end

    // PHY valid bits move together
    if (!reset_low && phy_wvalid != 4'h0 && phy_wvalid != 4'hF)
      fail($sformatf("phy_wvalid is %h, the four channels differ", phy_wvalid));

    // Stream edges against the command port
    if (!reset_low) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (phy_wvalid[channel] && !wvalid_previous[channel]) begin
          case (stream_state[channel])
            IDLE: begin
              stream_state[channel] = RISEN;
              rise_cycle[channel] = hcount;
            end
            STARTED: begin
              if (hcount - start_cycle[channel] > 1)
                fail($sformatf("channel %0d start transfer more than one ck_h cycle before phy_wvalid rose", channel));
              stream_state[channel] = RUNNING;
              checks++;
            end
            default: fail($sformatf("channel %0d phy_wvalid rose twice", channel));
          endcase
        end
        if (!phy_wvalid[channel] && wvalid_previous[channel]) begin
          if (stream_state[channel] == RISEN)
            fail($sformatf("channel %0d stream ended with no start transfer", channel));
          stream_state[channel] = FALLEN;
          drop_cycle[channel] = hcount;
        end
      end
    end
    wvalid_previous = reset_low ? 4'h0 : phy_wvalid;
  end

  // COMMAND TRANSFERS
  always @(posedge cmd_clk) begin
    longint ending;
    longint since_fall;
    bit [1:0] op;

    ending = hcount;
    hcount++;
    since_fall = ck_f_cycle - fall_cycle;
    if (reset_low) begin
      if (cmd_rises_after_fall >= 3 && cmd_valid_held != 4'h0)
        fail($sformatf("cmd_valid is %h more than 3 cmd_clk cycles after rst_n fell", cmd_valid_held));
    end else if (released_once && ck_f_cycle - release_cycle < 8 && cmd_valid_held != 4'h0) begin
      fail("cmd_valid high at the first cmd_clk edges after rst_n release");
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (cmd_valid_held[channel]) begin
          op = cmd_op_held[2*channel +: 2];
          if (op == 2'd1) begin
            starts_seen++;
            case (stream_state[channel])
              IDLE: begin
                stream_state[channel] = STARTED;
                start_cycle[channel] = ending;
              end
              RISEN: begin
                if (ending != rise_cycle[channel])
                  fail($sformatf("channel %0d start transfer late", channel));
                stream_state[channel] = RUNNING;
                checks++;
              end
              default: fail($sformatf("channel %0d start transfer while a stream is running", channel));
            endcase
          end else if (op == 2'd2) begin
            stops_seen++;
            if (stream_state[channel] != FALLEN)
              fail($sformatf("channel %0d stop transfer while phy_wvalid is high or with no stream", channel));
            if (ending != drop_cycle[channel] + 1 && ending != drop_cycle[channel] + 2)
              fail($sformatf("channel %0d stop transfer %0d ck_h cycles after the fall of phy_wvalid",
                             channel, ending - drop_cycle[channel]));
            stream_state[channel] = IDLE;
            checks++;
          end else begin
            fail($sformatf("channel %0d cmd_op field %0d", channel, op));
          end
        end
      end

      // Missing transfers
      for (int channel = 0; channel < 4; channel++) begin
        if (stream_state[channel] == STARTED && ending >= start_cycle[channel] + 1)
          fail($sformatf("channel %0d start transfer with no stream in the next ck_h cycle", channel));
        if (stream_state[channel] == RISEN && ending >= rise_cycle[channel])
          fail($sformatf("channel %0d stream with no start transfer", channel));
        if (stream_state[channel] == FALLEN && ending >= drop_cycle[channel] + 2)
          fail($sformatf("channel %0d stream with no stop transfer", channel));
      end
    end
  end

  // SIDEBAND VALIDS
  always @(posedge sb_clk) begin
    if (reset_low) begin
      if (sb_rises_after_fall >= 3 && sb_valid_held != 4'h0)
        fail($sformatf("sb_valid is %h more than 3 sb_clk cycles after rst_n fell", sb_valid_held));
    end else if (released_once && ck_f_cycle - release_cycle < 16 && sb_valid_held != 4'h0) begin
      fail("sb_valid high at the first sb_clk edges after rst_n release");
    end else if (sb_valid_held != 4'h0 && sb_valid_held != 4'hF) begin
      fail($sformatf("sb_valid is %h, the four channels transfer in different cycles", sb_valid_held));
    end
  end

endmodule

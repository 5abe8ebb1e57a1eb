module wte_device (
  input  logic          ck_f,
  input  logic [1023:0] phy_wdata,
  input  logic [3:0]    phy_wvalid,
  output logic [63:0]   phy_edc,
  input  logic          sb_clk,
  input  logic [3:0]    sb_valid,
  input  logic [11:0]   sb_dq,
  input  logic [3:0]    sb_eye,
  input  logic [19:0]   sb_delay,
  input  logic [15:0]   sb_vref
);

  // CHANNEL BEHAVIOUR
  int          return_latency [4];     // D in EDC bit times
  int          loss_per_mille [4];     // random burst errors
  bit          silent [4];             // returns zeros

  // EYES AND CODES
  bit    [4:0] delay_nominal [32];
  bit    [3:0] vref_nominal [32][2];
  int          eye_delay_span [32][2];
  int          eye_vref_span [32][2];
  bit          eye_diamond [32][2];
  bit    [4:0] delay_code [32];
  bit    [3:0] vref_code [32][2];

  // EDC HISTORY
  bit   [63:0] edc_next;
  bit   [15:0] edc_word [4][256];
  bit          edc_written [4][256];
  longint      cycle;
  longint      transfers_taken [4];
  longint      bursts_failed [4];

  bit    [7:0] crc_table [256];
  bit   [31:0] random_state;

  function automatic void fail(input string message);
    $display("BENCH FAIL device: %s", message);
    $fatal(1, "%s", message);
  endfunction

  function automatic bit [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, m[0] first
  function automatic bit [7:0] crc8_serial(input bit [127:0] message);
    bit [7:0] crc;
    bit       feedback;
    crc = 8'h00;
    for (int n = 0; n < 128; n++) begin
      feedback = crc[7] ^ message[n];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic bit [127:0] burst_message(input bit [1023:0] data, input int channel, input int burst);
    bit [127:0] message;
    for (int ui = 0; ui < 16; ui++)
      for (int j = 0; j < 8; j++)
        message[8*ui + j] = data[32*(8*channel + j) + 16*burst + ui];
    return message;
  endfunction

  // Table form of the same CRC, one message byte per UI with DQ 0 in bit 7
  function automatic bit [7:0] burst_crc(input bit [1023:0] data, input int channel, input int burst);
    bit [7:0] crc;
    bit [7:0] ui_byte;
    crc = 8'h00;
    for (int ui = 0; ui < 16; ui++) begin
      for (int j = 0; j < 8; j++)
        ui_byte[7-j] = data[32*(8*channel + j) + 16*burst + ui];
      crc = crc_table[crc ^ ui_byte];
    end
    return crc;
  endfunction

  // EYE MODEL
  function automatic bit inside_eye(input int dq, input int eye, input int delay, input int vref);
    int delay_distance;
    int vref_distance;
    delay_distance = delay - delay_nominal[dq];
    vref_distance = vref - vref_nominal[dq][eye];
    if (delay_distance < 0)
      delay_distance = -delay_distance;
    if (vref_distance < 0)
      vref_distance = -vref_distance;
    if (eye_diamond[dq][eye])
      return delay_distance * eye_vref_span[dq][eye] + vref_distance * eye_delay_span[dq][eye]
             <= eye_delay_span[dq][eye] * eye_vref_span[dq][eye];
    return delay_distance <= eye_delay_span[dq][eye] && vref_distance <= eye_vref_span[dq][eye];
  endfunction

  function automatic bit channel_fails(input int channel);
    for (int j = 0; j < 8; j++)
      for (int eye = 0; eye < 2; eye++)
        if (!inside_eye(8*channel + j, eye, delay_code[8*channel + j], vref_code[8*channel + j][eye]))
          return 1;
    return 0;
  endfunction

  // Fail state of a sweep point with every other DQ and eye on its nominal codes
  function automatic bit point_fails(input int channel, input int dq, input int eye, input int vref, input int delay);
    int device_dq;
    device_dq = 8*channel + dq;
    if (!inside_eye(device_dq, eye, delay, vref))
      return 1;
    return !inside_eye(device_dq, 1 - eye, delay, vref_nominal[device_dq][1 - eye]);
  endfunction

  function automatic bit all_nominal();
    for (int dq = 0; dq < 32; dq++) begin
      if (delay_code[dq] != delay_nominal[dq])
        return 0;
      for (int eye = 0; eye < 2; eye++)
        if (vref_code[dq][eye] != vref_nominal[dq][eye])
          return 0;
    end
    return 1;
  endfunction

  function automatic int codes_off_nominal();
    int count;
    count = 0;
    for (int dq = 0; dq < 32; dq++)
      for (int eye = 0; eye < 2; eye++)
        if (delay_code[dq] != delay_nominal[dq] || vref_code[dq][eye] != vref_nominal[dq][eye])
          count++;
    return count;
  endfunction

  // SELF TEST AND START STATE
  initial begin
    bit [7:0]    crc;
    bit [1023:0] data;

    random_state = 32'h2545_F491;
    cycle = 0;
    phy_edc = '0;
    edc_next = '0;
    sb_valid_held = '0;
    sb_dq_held = '0;
    sb_eye_held = '0;
    sb_delay_held = '0;
    sb_vref_held = '0;
    for (int value = 0; value < 256; value++) begin
      crc = value[7:0];
      for (int n = 0; n < 8; n++)
        crc = {crc[6:0], 1'b0} ^ (crc[7] ? 8'h07 : 8'h00);
      crc_table[value] = crc;
    end
    for (int channel = 0; channel < 4; channel++) begin
      return_latency[channel] = 64;
      loss_per_mille[channel] = 0;
      silent[channel] = 0;
      transfers_taken[channel] = 0;
      bursts_failed[channel] = 0;
      for (int n = 0; n < 256; n++) begin
        edc_word[channel][n] = '0;
        edc_written[channel][n] = 0;
      end
    end
    for (int dq = 0; dq < 32; dq++) begin
      delay_nominal[dq] = 5'd16;
      delay_code[dq] = 5'd0;
      for (int eye = 0; eye < 2; eye++) begin
        vref_nominal[dq][eye] = 4'd8;
        vref_code[dq][eye] = 4'd0;
        eye_delay_span[dq][eye] = 2;
        eye_vref_span[dq][eye] = 2;
        eye_diamond[dq][eye] = 0;
      end
    end

    // Known answers of the specification, then table against serial form
    if (crc8_serial(128'd0) != 8'h00)
      fail("CRC of the all-zero burst is not 0x00");
    if (crc8_serial(128'd1 << 127) != 8'h07)
      fail("CRC of a burst with only m[127] set is not 0x07");
    for (int word = 0; word < 32; word++)
      data[32*word +: 32] = random_next();
    for (int trial = 0; trial < 8; trial++) begin
      data[32*(trial * 5) +: 32] = random_next();
      if (burst_crc(data, trial % 4, trial / 4) != crc8_serial(burst_message(data, trial % 4, trial / 4)))
        fail("table CRC differs from the serial CRC");
    end
  end

  // WRITE SIDE
  // Each burst is judged with the codes in force while it is written. The EDC
  // worked out here is for the cycle that starts at this edge.
  always @(posedge ck_f) begin
    bit [15:0] word;
    bit        channel_bad;
    longint    position;
    longint    source_cycle;

    for (int channel = 0; channel < 4; channel++) begin
      if (phy_wvalid[channel]) begin
        channel_bad = channel_fails(channel);
        for (int burst = 0; burst < 2; burst++) begin
          word[8*burst +: 8] = burst_crc(phy_wdata, channel, burst);
          if (channel_bad || (loss_per_mille[channel] > 0 && (random_next() % 1000) < loss_per_mille[channel])) begin
            word[8*burst +: 8] ^= 8'h01 | random_next();
            bursts_failed[channel]++;
          end
        end
        edc_word[channel][cycle[7:0]] = word;
        edc_written[channel][cycle[7:0]] = 1;
      end else begin
        edc_written[channel][cycle[7:0]] = 0;
      end
    end
    cycle++;

    // r[n] = e[n - D]
    for (int channel = 0; channel < 4; channel++) begin
      for (int i = 0; i < 16; i++) begin
        position = 16*cycle + i - return_latency[channel];
        source_cycle = position >>> 4;
        if (silent[channel])
          edc_next[16*channel + i] = 1'b0;
        else if (position >= 0 && cycle - source_cycle < 256 && edc_written[channel][source_cycle[7:0]])
          edc_next[16*channel + i] = edc_word[channel][source_cycle[7:0]][position[3:0]];
        else
          edc_next[16*channel + i] = random_next() & 1;
      end
    end
  end

  // EDC is driven and the sideband is held in mid-cycle, because the clock
  // inside the DUT can reach its registers a few delta cycles after ck_f or
  // before sb_clk in a zero-delay netlist.
  bit   [3:0]  sb_valid_held;
  bit   [11:0] sb_dq_held;
  bit   [3:0]  sb_eye_held;
  bit   [19:0] sb_delay_held;
  bit   [15:0] sb_vref_held;

  always @(negedge ck_f) begin
    phy_edc = edc_next;
    sb_valid_held = sb_valid;
    sb_dq_held = sb_dq;
    sb_eye_held = sb_eye;
    sb_delay_held = sb_delay;
    sb_vref_held = sb_vref;
  end

  // SIDEBAND
  always @(posedge sb_clk) begin
    int dq;
    for (int channel = 0; channel < 4; channel++) begin
      if (sb_valid_held[channel]) begin
        dq = 8*channel + int'(sb_dq_held[3*channel +: 3]);
        delay_code[dq] = sb_delay_held[5*channel +: 5];
        vref_code[dq][sb_eye_held[channel]] = sb_vref_held[4*channel +: 4];
        transfers_taken[channel]++;
      end
    end
  end

endmodule

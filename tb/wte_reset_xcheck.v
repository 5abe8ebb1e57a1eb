`timescale 1ns/1ps
module wte_reset_xcheck;

  reg          ck_f;
  reg          pclk;
  reg          rst_n;
  reg          apb_presetn;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg  [63:0]  phy_edc;
  wire [1023:0] phy_wdata;
  wire [3:0]   phy_wvalid;
  wire         sb_clk;
  wire [3:0]   sb_valid;
  wire [11:0]  sb_dq;
  wire [3:0]   sb_eye;
  wire [19:0]  sb_delay;
  wire [15:0]  sb_vref;
  wire         cmd_clk;
  wire [3:0]   cmd_valid;
  wire [7:0]   cmd_op;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire [15:0]  scan_out;

  integer      cycles;
  integer      errors;
  reg          core_checked;
  reg          apb_checked;
  reg          skip_reset;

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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    ck_f = 1'b0;
    forever begin
      #0.471 ck_f = 1'b1;
      #0.470 ck_f = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.333;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  always @(posedge ck_f)
    cycles = cycles + 1;

  // CHECKS
  // The ck_f side outputs must be known from 24 ck_f cycles into the power-up reset
  always @(negedge ck_f) begin
    if (core_checked) begin
      if (^{phy_wvalid, cmd_valid, sb_valid, cmd_clk, sb_clk} === 1'bx) begin
        $display("XCHECK FAIL at cycle %0d: phy_wvalid %b cmd_valid %b sb_valid %b cmd_clk %b sb_clk %b", cycles,
                 phy_wvalid, cmd_valid, sb_valid, cmd_clk, sb_clk);
        errors = errors + 1;
      end
      if (!rst_n && {phy_wvalid, cmd_valid, sb_valid, cmd_clk, sb_clk} !== 14'd0) begin
        $display("XCHECK FAIL at cycle %0d: a control output is not low during rst_n", cycles);
        errors = errors + 1;
      end
    end
    if (apb_checked && ^{irq, apb_pready, apb_pslverr} === 1'bx) begin
      $display("XCHECK FAIL at cycle %0d: irq %b apb_pready %b apb_pslverr %b", cycles, irq, apb_pready, apb_pslverr);
      errors = errors + 1;
    end
  end

  // APB READ
  task apb_read;
    input [11:0] address;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && cycles < 1500) begin
        if (apb_pready === 1'bx) begin
          $display("XCHECK FAIL: apb_pready unknown during a read of %h", address);
          errors = errors + 1;
        end
        @(posedge pclk);
      end
      // Data of a never-written SRAM word is unknown, so only register data is judged
      if ((address != 12'h044 && ^apb_prdata === 1'bx) || apb_pslverr !== 1'b0) begin
        $display("XCHECK FAIL: read of %h returns %h with PSLVERR %b", address, apb_prdata, apb_pslverr);
        errors = errors + 1;
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && cycles < 1500) @(posedge pclk);
      if (apb_pslverr !== 1'b0) begin
        $display("XCHECK FAIL: write of %h refused", address);
        errors = errors + 1;
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // SEQUENCE
  // With +skip_reset the resets are never asserted, which must make this check fail.
  initial begin
    cycles = 0;
    errors = 0;
    core_checked = 1'b0;
    apb_checked = 1'b0;
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    apb_presetn = skip_reset;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    apb_pwdata = 32'h0;
    phy_edc = 64'h0;

    wait (cycles == 25);
    core_checked = 1'b1;
    wait (cycles == 40);
    @(negedge pclk);
    apb_presetn = 1'b1;
    @(negedge pclk);
    apb_checked = 1'b1;
    wait (cycles == 60);
    #0.2 rst_n = 1'b1;

    wait (cycles == 120);
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h044);

    // Interrupt after power-up, then after one command
    apb_read(12'h034);
    if (apb_prdata !== 32'h0) begin
      $display("XCHECK FAIL: IRQ_STATUS %h after the resets", apb_prdata);
      errors = errors + 1;
    end
    apb_write(12'h038, 32'h1);
    if (irq !== 1'b0) begin
      $display("XCHECK FAIL: irq %b with IRQ_ENABLE set and no command", irq);
      errors = errors + 1;
    end
    apb_write(12'h01C, 32'h0);
    apb_write(12'h004, 32'h1);
    wait (irq === 1'b1 || cycles >= 1500);
    apb_read(12'h034);
    if (apb_prdata !== 32'h1) begin
      $display("XCHECK FAIL: IRQ_STATUS %h after LOAD_NOMINAL", apb_prdata);
      errors = errors + 1;
    end
    wait (cycles >= 1600);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
    $finish;
  end

endmodule

--- a/rtl/wte_apb_regs.v
+++ b/rtl/wte_apb_regs.v
@@ -744,12 +744,11 @@ module wte_apb_regs #(
                        status_sweep_stopped, status_sweep_completed, status_command, status_busy};
     end
 
+    // No rst_f here, because clearing the request in mid-round withdraws a round that pclk may be
+    // taking. The rounds run on through rst_n, so STATUS follows the reset, and apb_presetn, which
+    // holds the acknowledge low, is what starts the handshake at power-up.
     always @(posedge ck_f) begin
-        if (rst_f) begin
-            snapshot_request_f <= 1'b0;
-        end else if (capture_snapshot) begin
-            snapshot_request_f <= ~snapshot_request_f;
-        end
+        snapshot_request_f <= ~snapshot_acknowledge_f;
     end
 
     // COMMAND DONE
--- a/design.json
+++ b/design.json
@@ -62,6 +62,9 @@
       "+test=workload",
       "+test=restore",
       "+test=reset_core",
+      "+test=reset_status",
+      "+test=reset_both_apb_first",
+      "+test=reset_both_core_first",
       "+test=reset_apb",
       "+test=search_latency",
       "+test=search_faults",
--- a/tb/wte_tb.sv
+++ b/tb/wte_tb.sv
@@ -315,6 +315,16 @@ module wte_tb;
     end
   end
 
+  // PCLK EDGES
+  longint      pclk_edges = 0;
+  longint      setup_edge = 0;                   // edge that took the last setup phase
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+    if (apb_psel && !apb_penable)
+      setup_edge = pclk_edges;
+  end
+
   // MIRROR UPDATES
   function automatic void mirror_write(input bit [11:0] address, input bit [31:0] data);
     int slice;
@@ -1615,6 +1625,442 @@ module wte_tb;
     end
   endtask
 
+  task automatic test_reset_status();
+    localparam int FALLS       = 24;
+    localparam int HOLD_EDGES  = 20;
+    localparam int READS_AFTER = 6;
+    // Over all offsets every read from 7 pclk edges after the fall returned 0, which is two snapshot
+    // rounds. The limit allows one edge more in each round for a synchronizer that resolves late.
+    localparam int RULE_EDGES  = 9;
+    int        offsets [4];
+    int        locked [4] = '{1, 1, 1, 1};
+    int        latency;
+    bit [31:0] old_status;
+    bit [31:0] old_offset;
+    bit [31:0] expected_status;
+    bit [31:0] expected_offset;
+    longint    period_ps;
+    longint    offset_ps;
+    longint    fall_edge;
+    longint    release_edge;
+    bit        fallen;
+    bit        released;
+    int        latest_reset;
+    int        latest_old;
+
+    common_setup(16, 8);
+    reg_write(ADDR_SEARCH_CYCLES, 32);
+    reg_write(ADDR_SEARCH_THRESHOLD, 32);
+    reg_write(ADDR_SWEEP_RANGE, pack_range(0, 3, 0, 1, 8, 23, 4, 11));
+    reg_write(ADDR_SETTLE, 4);
+    reg_write(ADDR_DWELL, 16);
+    period_ps = pclk_high_ps + pclk_low_ps;
+    latest_reset = 0;
+    latest_old = 0;
+
+    // The fall steps by one pclk edge against the reads from one round to the next, over six edges.
+    // Reads then start an odd or an even number of edges after it, and the fall meets every phase
+    // of the snapshot handshake, whose request toggles every three edges.
+    for (int fall = 0; fall < FALLS; fall++) begin
+      int last_old;
+      int first_reset;
+      int first_read;
+      int reads_after;
+      int failures;
+
+      // New locks each round, so that a value left from the round before shows
+      latency = 2 + fall % 3;
+      expected_offset = 0;
+      for (int channel = 0; channel < 4; channel++) begin
+        offsets[channel] = 1 + (4 + 7*channel + 5*fall) % 31;
+        expected_offset |= offsets[channel] << (5*channel);
+      end
+      search(latency, offsets, locked);
+      command(CMD_SWEEP);
+      wait (points_seen[0] >= 2);
+
+      // Values before the fall
+      expected_status = {10'd0, 6'(latency), 8'h55, 4'd0, 3'(CMD_SWEEP), 1'b1};
+      reg_read(ADDR_STATUS, old_status);
+      reg_read(ADDR_LOCK_OFFSET, old_offset);
+      if (old_status != expected_status || old_offset != expected_offset)
+        fail($sformatf("STATUS %h and LOCK_OFFSET %h in mid-sweep, expected %h and %h", old_status, old_offset,
+                       expected_status, expected_offset));
+
+      offset_ps = (2*fall + 1) * period_ps / (2*FALLS);
+      fallen = 0;
+      released = 0;
+      last_old = 0;
+      first_reset = 0;
+      first_read = 0;
+      reads_after = 0;
+      failures = late_failures;
+      fork
+        begin
+          wait (apb_psel && !apb_penable);
+          @(posedge pclk);
+          wait_pclk(4 + fall % 6);
+          #(offset_ps * 1ps);
+          rst_n = 1'b0;
+          fall_edge = pclk_edges;
+          fallen = 1;
+          wait_pclk(HOLD_EDGES);
+          #(pclk_high_ps * 1ps / 2);
+          rst_n = 1'b1;
+          release_edge = pclk_edges;
+          released = 1;
+        end
+        begin
+          bit [11:0] address;
+          bit [31:0] data;
+          bit [31:0] old;
+          bit        error;
+          bit        abandoned;
+          int        edges;
+          string     name;
+
+          for (int read = 0; reads_after < READS_AFTER; read++) begin
+            address = read % 2 ? ADDR_LOCK_OFFSET : ADDR_STATUS;
+            name = read % 2 ? "LOCK_OFFSET" : "STATUS";
+            old = read % 2 ? old_offset : old_status;
+            apb_access(1'b0, address, 32'h0, data, error, abandoned);
+            edges = fallen ? int'(setup_edge - fall_edge) : 0;
+            if (error || abandoned)
+              fail_later($sformatf("%s read %0d pclk edges after the fall of rst_n completed with PSLVERR", name, edges));
+
+            // Before the fall
+            if (edges <= 0) begin
+              if (data != old)
+                fail_later($sformatf("%s reads %h before the fall of rst_n, expected %h", name, data, old));
+              continue;
+            end
+            if (first_read == 0)
+              first_read = edges;
+
+            // After the release
+            if (released && setup_edge > release_edge) begin
+              if (data != 0)
+                fail_later($sformatf("%s reads %h %0d pclk edges after the release of rst_n, expected 0 until a command",
+                                     name, data, setup_edge - release_edge));
+              reads_after++;
+              continue;
+            end
+
+            // Inside the reset, whole old value or whole reset value
+            if (data == old) begin
+              last_old = edges;
+              if (first_reset != 0)
+                fail_later($sformatf("%s reads the old value %h %0d pclk edges after the fall of rst_n, after a read of 0",
+                                     name, data, edges));
+              else if (edges >= RULE_EDGES)
+                fail_later($sformatf("%s reads the old value %h %0d pclk edges after the fall of rst_n, expected 0 from edge %0d",
+                                     name, data, edges, RULE_EDGES));
+            end else if (data == 0) begin
+              if (first_reset == 0)
+                first_reset = edges;
+            end else begin
+              fail_later($sformatf("%s reads %h %0d pclk edges after the fall of rst_n, neither the old value %h nor 0 (bits %h from the old)",
+                                   name, data, edges, old, data ^ old));
+            end
+          end
+        end
+      join
+      note_check();
+
+      $display("rst_n falls %0d ps after a pclk edge: reads from edge %0d, old value up to edge %0d, 0 from edge %s, %0d failed reads",
+               offset_ps, first_read, last_old, first_reset ? $sformatf("%0d", first_reset) : "none",
+               late_failures - failures);
+      if (first_reset > latest_reset)
+        latest_reset = first_reset;
+      if (last_old > latest_old)
+        latest_old = last_old;
+    end
+    $display("STATUS and LOCK_OFFSET read old values up to pclk edge %0d after the fall of rst_n and 0 from edge %0d at the latest, limit %0d",
+             latest_old, latest_reset, RULE_EDGES);
+  endtask
+
+  // BOTH RESETS
+  localparam int ACCESS_KINDS  = 6;
+  // Reads set up on the first six pclk edges after the release of apb_presetn were seen stale in
+  // either order of release. The limit allows one edge more for a reset synchronizer that resolves late.
+  localparam int STALE_EDGES   = 7;
+  localparam int REFUSAL_EDGES = 4;              // rst_n refusal window after its release
+
+  longint      both_apb_edge;                   // pclk edge before the release of apb_presetn
+  longint      both_core_edge;                  // pclk edge before the release of rst_n, 0 while low
+  bit [31:0]   both_old [2];                    // STATUS and LOCK_OFFSET before the falls
+  bit          both_zero_seen [2];
+  int          both_stale;                      // latest stale read, in pclk edges after apb_presetn
+  int          both_refused;                    // latest refused core access, the same
+  int          both_kind;
+
+  // The access kind steps on at every call, so that each kind meets the first cycle after a release
+  task automatic both_access();
+    bit [11:0] address;
+    bit [31:0] written;
+    bit [31:0] data;
+    bit        write;
+    bit        error;
+    bit        abandoned;
+    bit        may_refuse;
+    bit        must_be_zero;
+    int        view;
+    longint    apb_edges;
+    longint    core_edges;
+    string     name;
+    string     when;
+
+    case (both_kind % ACCESS_KINDS)
+      0, 3:    address = ADDR_STATUS;
+      1:       address = ADDR_LOCK_OFFSET;
+      2:       address = ADDR_PAT_DATA;
+      4:       address = ADDR_MAP_DATA;
+      default: address = ADDR_SEARCH_THRESHOLD;
+    endcase
+    both_kind++;
+    write = address == ADDR_MAP_DATA || address == ADDR_SEARCH_THRESHOLD;
+    written = address == ADDR_SEARCH_THRESHOLD ? 32'(random_range(1, 1000)) : bench_random();
+    apb_access(write, address, written, data, error, abandoned);
+
+    apb_edges = setup_edge - both_apb_edge;
+    core_edges = both_core_edge == 0 ? 0 : setup_edge - both_core_edge;
+    case (address)
+      ADDR_STATUS:      name = "STATUS read";
+      ADDR_LOCK_OFFSET: name = "LOCK_OFFSET read";
+      ADDR_PAT_DATA:    name = "PAT_DATA read";
+      ADDR_MAP_DATA:    name = "MAP_DATA write";
+      default:          name = "SEARCH_THRESHOLD write";
+    endcase
+    when = $sformatf("set up %0d pclk edges after the release of apb_presetn, %s", apb_edges,
+                     core_edges == 0 ? "rst_n low" : $sformatf("%0d after the release of rst_n", core_edges));
+    if (abandoned) begin
+      fail_later($sformatf("%s %s was abandoned", name, when));
+      return;
+    end
+    note_check();
+
+    // Core accesses
+    may_refuse = core_edges <= REFUSAL_EDGES || apb_edges <= STALE_EDGES;
+    if (address == ADDR_PAT_DATA || address == ADDR_MAP_DATA) begin
+      if (error) begin
+        if (!may_refuse)
+          fail_later($sformatf("%s %s was refused", name, when));
+        if (data != 0)
+          fail_later($sformatf("refused %s %s returned %h", name, when, data));
+        if (apb_edges > both_refused)
+          both_refused = apb_edges;
+      end else if (address == ADDR_PAT_DATA) begin
+        if (data != pattern_word[reg_pat_index[10:5]][reg_pat_index[4:0]])
+          fail_later($sformatf("%s %s returned %h, expected %h", name, when, data,
+                               pattern_word[reg_pat_index[10:5]][reg_pat_index[4:0]]));
+        reg_pat_index = (reg_pat_index + 1) & 32'h7FF;
+      end else begin
+        mirror_write(ADDR_MAP_DATA, written);
+      end
+      return;
+    end
+
+    if (error) begin
+      fail_later($sformatf("%s %s completed with PSLVERR", name, when));
+      return;
+    end
+    if (write) begin
+      mirror_write(address, written);
+      return;
+    end
+
+    // STATUS and LOCK_OFFSET, whole old value or 0
+    view = address == ADDR_LOCK_OFFSET;
+    must_be_zero = apb_edges > STALE_EDGES;
+    if (data == 0) begin
+      both_zero_seen[view] = 1;
+    end else if (data != both_old[view]) begin
+      fail_later($sformatf("%s %s returned %h, neither the old value %h nor 0", name, when, data, both_old[view]));
+    end else if (must_be_zero) begin
+      fail_later($sformatf("%s %s returned the old value %h, expected 0", name, when, data));
+    end else if (both_zero_seen[view]) begin
+      fail_later($sformatf("%s %s returned the old value %h after a read of 0", name, when, data));
+    end else if (apb_edges > both_stale) begin
+      both_stale = apb_edges;
+    end
+  endtask
+
+  // Back-to-back accesses that complete before the given pclk edge. An access set up before the end of
+  // apb_presetn's synchronizer is decoded on the third edge after its release and completes on the fourth.
+  task automatic both_traffic(input longint end_edge);
+    while ((pclk_edges + 2 > both_apb_edge + 4 ? pclk_edges + 2 : both_apb_edge + 4) < end_edge)
+      both_access();
+    if (pclk_edges >= end_edge)
+      fail("bench: accesses ran past the second release");
+  endtask
+
+  task automatic test_reset_both(input bit core_first);
+    localparam int TRIALS      = 16;
+    localparam int HOLD_EDGES  = 8;
+    localparam int AFTER_EDGES = 14;
+    int        offsets [4];
+    int        locked [4] = '{1, 1, 1, 1};
+    int        latency;
+    int        lead;
+    int        gap;
+    int        latest_stale;
+    int        latest_refused;
+    bit [31:0] expected_status;
+    bit [31:0] expected_offset;
+    bit        fallen;
+    longint    period_ps;
+    longint    span_ps;
+    longint    fall_ps;
+    longint    first_ps;
+    longint    second_ps;
+    longint    first_edge;
+    longint    second_edge;
+    string     first_name;
+    string     second_name;
+
+    first_name = core_first ? "rst_n" : "apb_presetn";
+    second_name = core_first ? "apb_presetn" : "rst_n";
+    common_setup(16, 8);
+    write_patterns(0, 1);
+    period_ps = pclk_high_ps + pclk_low_ps;
+    span_ps = period_ps - 400;
+    latest_stale = 0;
+    latest_refused = 0;
+
+    // Trial t releases the two resets t pclk edges apart
+    for (int trial = 0; trial < TRIALS; trial++) begin
+      int failures;
+
+      // Settings, cleared by every apb_presetn
+      reg_write(ADDR_SEARCH_CYCLES, 32);
+      reg_write(ADDR_SEARCH_THRESHOLD, 32);
+      reg_write(ADDR_SWEEP_RANGE, pack_range(0, 3, 0, 1, 8, 23, 4, 11));
+      reg_write(ADDR_SETTLE, 4);
+      reg_write(ADDR_DWELL, 16);
+      if (trial > 0)
+        write_nominal_registers();
+
+      // New locks each trial, so that a value left from the trial before shows
+      latency = 2 + trial % 3;
+      expected_offset = 0;
+      for (int channel = 0; channel < 4; channel++) begin
+        offsets[channel] = 1 + (3 + 11*channel + 7*trial) % 31;
+        expected_offset |= offsets[channel] << (5*channel);
+      end
+      search(latency, offsets, locked);
+      command(CMD_SWEEP);
+      wait (points_seen[0] >= 2);
+      expected_status = {10'd0, 6'(latency), 8'h55, 4'd0, 3'(CMD_SWEEP), 1'b1};
+      reg_read(ADDR_STATUS, both_old[0]);
+      reg_read(ADDR_LOCK_OFFSET, both_old[1]);
+      if (both_old[0] != expected_status || both_old[1] != expected_offset)
+        fail($sformatf("STATUS %h and LOCK_OFFSET %h in mid-sweep, expected %h and %h", both_old[0], both_old[1],
+                       expected_status, expected_offset));
+
+      // Falls in mid-access, apb_presetn from one pclk edge after rst_n to two before it
+      lead = trial % 4 - 1;
+      fall_ps = (2*(trial % 8) + 1) * period_ps / 16;
+      both_apb_edge = 0;
+      both_core_edge = 0;
+      both_zero_seen = '{0, 0};
+      both_stale = 0;
+      both_refused = 0;
+      failures = late_failures;
+      fallen = 0;
+      fork
+        begin
+          wait (apb_psel && !apb_penable);
+          @(posedge pclk);
+          wait_pclk(trial % 3);
+          #(fall_ps * 1ps);
+          if (lead >= 0)
+            apb_presetn = 1'b0;
+          else
+            rst_n = 1'b0;
+          if (lead != 0) begin
+            wait_pclk(lead < 0 ? -lead : lead);
+            #(fall_ps * 1ps);
+          end
+          apb_presetn = 1'b0;
+          rst_n = 1'b0;
+          fallen = 1;
+        end
+        begin
+          for (int read = 0; !fallen; read++) begin
+            bit [31:0] data;
+            bit        error;
+            bit        abandoned;
+
+            apb_access(1'b0, read % 2 ? ADDR_LOCK_OFFSET : ADDR_STATUS, 32'h0, data, error, abandoned);
+            if (!abandoned && (error || (data != both_old[read % 2] && data != 0)))
+              fail_later($sformatf("%s reads %h%s at the falls, expected %h or 0", read % 2 ? "LOCK_OFFSET" : "STATUS",
+                                   data, error ? " with PSLVERR" : "", both_old[read % 2]));
+            note_check();
+          end
+        end
+      join
+      mirror_defaults();
+      wait_pclk(HOLD_EDGES);
+
+      // First release, at a phase that steps over the pclk period
+      gap = trial;
+      first_ps = (2*(trial % 8) + 1) * span_ps / 16;
+      second_ps = gap == 0 ? (first_ps + span_ps) / 2 : (2*((3*trial + 5) % 8) + 1) * span_ps / 16;
+      both_kind = trial % ACCESS_KINDS;
+      @(posedge pclk);
+      #(first_ps * 1ps);
+      first_edge = pclk_edges;
+      if (core_first) begin
+        rst_n = 1'b1;
+        both_core_edge = first_edge;
+      end else begin
+        apb_presetn = 1'b1;
+        both_apb_edge = first_edge;
+        if (gap > 0)
+          both_traffic(first_edge + gap);
+      end
+
+      // Second release, then accesses from its first cycle on
+      if (gap == 0) begin
+        #((second_ps - first_ps) * 1ps);
+      end else begin
+        wait (pclk_edges == first_edge + gap);
+        #(second_ps * 1ps);
+      end
+      second_edge = pclk_edges;
+      if (core_first) begin
+        apb_presetn = 1'b1;
+        both_apb_edge = second_edge;
+      end else begin
+        rst_n = 1'b1;
+        both_core_edge = second_edge;
+        both_kind = (trial + 1) % ACCESS_KINDS;
+      end
+      both_access();
+
+      // Odd trials skip an edge, so that later setups fall on even edges as well
+      if (trial % 2)
+        wait_pclk(1);
+      while (setup_edge < second_edge + AFTER_EDGES)
+        both_access();
+
+      // Settled
+      reg_expect(ADDR_PAT_INDEX, reg_pat_index, "PAT_INDEX after both resets");
+      reg_expect(ADDR_MAP_INDEX, reg_map_index, "MAP_INDEX after both resets");
+      reg_expect(ADDR_SEARCH_THRESHOLD, reg_search_threshold, "SEARCH_THRESHOLD after both resets");
+      reg_expect(ADDR_LATENCY, 1, "LATENCY after both resets");
+
+      $display("apb_presetn falls %0d pclk edges before rst_n, %s released %0d edges after %s: stale reads up to edge %0d and refused core accesses up to edge %0d after apb_presetn, %0d failed checks",
+               lead, second_name, gap, first_name, both_stale, both_refused, late_failures - failures);
+      if (both_stale > latest_stale)
+        latest_stale = both_stale;
+      if (both_refused > latest_refused)
+        latest_refused = both_refused;
+    end
+    $display("STATUS and LOCK_OFFSET stale up to pclk edge %0d after the release of apb_presetn, core accesses refused up to edge %0d, limit %0d",
+             latest_stale, latest_refused, STALE_EDGES);
+  endtask
+
   task automatic test_reset_apb();
     int        offsets [4] = '{5, 14, 20, 31};
     int        locked [4] = '{1, 1, 1, 1};
@@ -2205,10 +2651,11 @@ module wte_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     case (test_name)
-      "memories":   limit_us = 1000;
-      "restore":    limit_us = 200;
-      "reset_core": limit_us = 200;
-      default:      limit_us = 120;
+      "memories":     limit_us = 1000;
+      "restore":      limit_us = 200;
+      "reset_core":   limit_us = 200;
+      "reset_status": limit_us = 60;
+      default:        limit_us = 120;
     endcase
     #(limit_us * 1us);
     fail($sformatf("watchdog: run still going after %0d us", limit_us));
@@ -2275,16 +2722,19 @@ module wte_tb;
       test_name = "workload";
 
     case (test_name)
-      "workload":       test_workload();
-      "restore":        test_restore();
-      "reset_core":     test_reset_core();
-      "reset_apb":      test_reset_apb();
-      "search_latency": test_search_latency();
-      "search_faults":  test_search_faults();
-      "collisions":     test_collisions();
-      "memories":       test_memories();
-      "misc":           test_misc();
-      default:          fail($sformatf("unknown test %s", test_name));
+      "workload":              test_workload();
+      "restore":               test_restore();
+      "reset_core":            test_reset_core();
+      "reset_status":          test_reset_status();
+      "reset_both_apb_first":  test_reset_both(1'b0);
+      "reset_both_core_first": test_reset_both(1'b1);
+      "reset_apb":             test_reset_apb();
+      "search_latency":        test_search_latency();
+      "search_faults":         test_search_faults();
+      "collisions":            test_collisions();
+      "memories":              test_memories();
+      "misc":                  test_misc();
+      default:                 fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_ck_f(20);

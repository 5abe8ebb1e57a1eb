--- a/rtl/wte_apb_regs.v
+++ b/rtl/wte_apb_regs.v
@@ -744,12 +744,11 @@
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
@@ -62,6 +62,7 @@
       "+test=workload",
       "+test=restore",
       "+test=reset_core",
+      "+test=reset_status",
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
@@ -1615,6 +1625,160 @@ module wte_tb;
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
   task automatic test_reset_apb();
     int        offsets [4] = '{5, 14, 20, 31};
     int        locked [4] = '{1, 1, 1, 1};
@@ -2205,10 +2369,11 @@ module wte_tb;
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
@@ -2278,6 +2443,7 @@ module wte_tb;
       "workload":       test_workload();
       "restore":        test_restore();
       "reset_core":     test_reset_core();
+      "reset_status":   test_reset_status();
       "reset_apb":      test_reset_apb();
       "search_latency": test_search_latency();
       "search_faults":  test_search_faults();

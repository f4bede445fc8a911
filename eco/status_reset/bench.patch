diff -ruN a/tb/status_reset_tests.svh b/tb/status_reset_tests.svh
--- a/tb/status_reset_tests.svh
+++ b/tb/status_reset_tests.svh
@@ -0,0 +1,113 @@
+// Status capture against rst_n
+
+  localparam real TCK_PERIOD_NS = 100.0;
+
+  // Wait this many tck periods in Run-Test/Idle before the scan, so that a
+  // lead of up to five periods still falls after the edge it is timed from
+  localparam int CAPTURE_IDLE_STEPS = 2;
+
+  // Pass memory BIST, leaving MBIST_STATUS selected and the TAP in Run-Test/Idle
+  task automatic pass_mbist();
+    bit [31:0] status;
+    longint cycles;
+    longint start;
+    set_start(1'b0);
+    set_start(1'b1);
+    start = update_cycle;
+    hold_later(start);
+    wait_mbist(start, 60000, status, cycles);
+    $display("memory BIST: MBIST_STATUS 0x%08h after %0d cycles", status, cycles);
+    expect_mbist_pass(status);
+    reg_expect(ADDR_STATUS, STATUS_HOLD | STATUS_BIST_DONE);
+  endtask
+
+  // Scan MBIST_STATUS with rst_n asserted lead_ns before the Capture-DR edge
+  // A negative lead asserts rst_n after that edge, in Shift-DR.
+  task automatic capture_against_reset(int lead_ns, int length_ns, output bit [31:0] status);
+    realtime capture_edge;
+    realtime asserted = 0;
+    bit ignored;
+    @(posedge tck);
+    capture_edge = $realtime + (CAPTURE_IDLE_STEPS + 3) * TCK_PERIOD_NS;
+    fork
+      begin
+        repeat (CAPTURE_IDLE_STEPS)
+          tap_step(1'b0, 1'b0, ignored);
+        tap_scan(1'b0, 32, 32'h0, status);
+      end
+      begin
+        #(capture_edge - lead_ns - $realtime);
+        asserted = $realtime;
+        pulse_resets(1'b1, 1'b0, 1'b0, real'(length_ns), 0.0, 0.0);
+      end
+    join
+
+    // Check the capture edge against the lead
+    if (capture_ns - asserted < lead_ns - 1.0 || capture_ns - asserted > lead_ns + 1.0)
+      fail($sformatf("rst_n asserted at %0.1f ns and the scan captured at %0d ns, not %0d ns apart",
+                     asserted, capture_ns, lead_ns));
+  endtask
+
+  function automatic string lead_text(int lead_ns);
+    if (lead_ns < 0)
+      return $sformatf("%0d ns after the capture edge", -lead_ns);
+    return $sformatf("%0d ns before the capture edge", lead_ns);
+  endfunction
+
+  function automatic string status_meaning(bit [31:0] status);
+    if (status === 32'h3)
+      return "before the reset";
+    if (status === 32'h0)
+      return "after the reset";
+    if (status[31:2] === 30'h0)
+      return "neither, with no SRAM named";
+    return {"neither, failing:", sram_list(status)};
+  endfunction
+
+  task automatic status_reset_cases();
+    // Leads in ns: each of the four tck periods before the capture edge,
+    // both sides of the edge into Capture-DR, rst_n held over the capture,
+    // and rst_n after it
+    int leads[] = '{381, 281, 181, 101, 99, 81, 5, 81, -50};
+    int lengths[] = '{80, 80, 80, 80, 80, 80, 80, 200, 80};
+    bit [31:0] status;
+    bit [31:0] settled;
+    int old_words = 0;
+    int new_words = 0;
+
+    $display("rst_n alone before a status capture");
+    foreach (leads[k]) begin
+      pass_mbist();
+
+      // Capture against rst_n alone
+      capture_against_reset(leads[k], lengths[k], status);
+      $display("rst_n for %0d ns from %s: MBIST_STATUS 0x%08h, %s",
+               lengths[k], lead_text(leads[k]), status, status_meaning(status));
+      if (status === 32'h3)
+        old_words++;
+      else if (status === 32'h0)
+        new_words++;
+
+      // rst_n leaves the TAP alone, so a word captured before it shifts out whole
+      if (leads[k] < 0 && status !== 32'h3)
+        fail($sformatf("rst_n %s: MBIST_STATUS shifted out 0x%08h, expected 0x00000003",
+                       lead_text(leads[k]), status));
+      else if (status !== 32'h3 && status !== 32'h0)
+        fail($sformatf("rst_n %s: MBIST_STATUS captured 0x%08h, expected 0x00000003 or 0x00000000",
+                       lead_text(leads[k]), status));
+
+      // Check the cleared status
+      tap_scan(1'b0, 32, 32'h0, settled);
+      if (settled !== 32'h0)
+        fail($sformatf("MBIST_STATUS reads 0x%08h after rst_n, expected 0", settled));
+    end
+    $display("%0d status captures against rst_n: %0d read the word from before it, %0d the word from after it",
+             leads.size(), old_words, new_words);
+
+    // Carry traffic after the last reset
+    start_traffic(1);
+    wait_received(1, 8000);
+    check_clear();
+    expect_output_count(1);
+    reg_expect(ADDR_STATUS, STATUS_READY);
+  endtask
diff -ruN a/tb/tormentil_tb.sv b/tb/tormentil_tb.sv
--- a/tb/tormentil_tb.sv
+++ b/tb/tormentil_tb.sv
@@ -1147,6 +1147,9 @@
     wait_received(delivered_blocks(), 12000);
     expect_output_count(delivered_blocks());
     expect_shadow();
+
+    // Capture the status against rst_n after a passing test
+    status_reset_cases();
   endtask
 
   // Minimum-length resets
@@ -1635,6 +1638,7 @@
   endtask
 
   `include "block_gap_tests.svh"
+  `include "status_reset_tests.svh"
 
   // Main
 

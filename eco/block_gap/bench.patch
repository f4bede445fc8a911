diff -ruN a/tb/block_gap_tests.svh b/tb/block_gap_tests.svh
--- a/tb/block_gap_tests.svh
+++ b/tb/block_gap_tests.svh
@@ -0,0 +1,781 @@
+// Block interval register
+
+  localparam bit [11:0] ADDR_BLOCK_GAP = 12'h02C;
+  localparam longint    GAP_SATURATED  = 65535;
+
+  // A start held back by rx0 follows its last sample by a fixed latency,
+  // which cancels in every interval. The model puts such a start at the
+  // sample, and accesses wait this long after it, a bound that the BLOCKS
+  // reads check.
+  localparam int GATED_LATENCY_MAX = 200;
+
+  // Gated blocks are released this long after the last start, when the block
+  // before has left every engine
+  localparam int GATED_SPACING = 3800;
+
+  // Sweep of releases against an access: the access starts after
+  // SWEEP_ACCESS_EDGES reg_clk edges, an even number to keep the phase, and the
+  // release comes a delay of SWEEP_FIRST to SWEEP_LAST clk cycles after the edge
+  localparam int SWEEP_ACCESS_EDGES = 4;
+  localparam int SWEEP_FIRST = 3;
+  localparam int SWEEP_LAST  = 9;
+
+  block_gap_model gap_model = new();
+
+  // Start windows from BLOCKS reads, or exact from the rx0 releases
+  bit     gap_gated = 1'b0;
+  int     gap_group = 0;
+  longint gap_blocks_seen = 0;
+  longint gap_blocks_read_first = 0;
+  longint gap_reset_cycle = 0;
+  longint access_first = 0;
+  longint access_last = 0;
+  bit     run_cleared = 1'b0;
+  int     gap_reads_checked = 0;
+
+  // BLOCK_GAP reads waiting for the BLOCKS read that bounds every start before them
+  bit [31:0] pending_value[$];
+  longint    pending_first[$];
+  longint    pending_last[$];
+  string     pending_label[$];
+
+  // rx0 release
+  // Stop offering once the last allowed sample is up, since tready may
+  // change between the edges. Read the transfer count after the edge that
+  // took the sample.
+  int     rx_allowed = -1;
+  int     rx_counted = 0;
+  longint rx_last [MAX_BLOCKS];
+
+  always @(negedge clk) begin
+    if (!rst_n) begin
+      foreach (rx_last[b])
+        rx_last[b] = -1;
+      rx_counted = 0;
+    end else if (core_judged) begin
+      if (sent[4] != rx_counted && sent[4] % 128 == 0 && sent[4] / 128 <= MAX_BLOCKS)
+        rx_last[sent[4] / 128 - 1] = cycle;
+      rx_counted = sent[4];
+      if (rx_allowed >= 0 && (sent[4] >= rx_allowed || (sent[4] == rx_allowed - 1 && input_tvalid[4])))
+        source_percent[4] = 0;
+    end
+  end
+
+  always @(posedge rst_n)
+    gap_reset_cycle = cycle;
+
+  // Forget the intervals on rst_n
+  function automatic void gap_restart(bit gated);
+    gap_model.reset();
+    gap_gated = gated;
+    gap_group++;
+    gap_blocks_seen = 0;
+    gap_blocks_read_first = gap_reset_cycle;
+    run_cleared = 1'b0;
+    pending_value.delete();
+    pending_first.delete();
+    pending_last.delete();
+    pending_label.delete();
+  endfunction
+
+  // Register access that keeps the model's events
+  // The register file takes a request in one clk cycle between the call and
+  // the acknowledge, so that cycle bounds every event of the access.
+  task automatic gap_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
+    bit completed;
+    access_first = cycle;
+    reg_transfer(write, address, data, read_data, completed);
+    access_last = last_ack_cycle;
+    if (!completed) begin
+      fail($sformatf("%s of 0x%03h did not complete", transfer_name(write), address));
+      return;
+    end
+    if (write && shadow_index(address) != 0)
+      shadow[shadow_index(address)] = stored_value(address, data);
+
+    if (write && address == ADDR_BLOCK_GAP)
+      gap_model.clear(access_first, access_last);
+    if (write && address == ADDR_CTRL) begin
+      // RUN reads the new value from the cycle after the write
+      if (!data[0] && !run_cleared)
+        gap_model.stop(access_first + 1, access_last + 1);
+      else if (data[0] && run_cleared)
+        gap_model.resume(access_first, access_last);
+      run_cleared = !data[0];
+    end
+    if (!write && address == ADDR_BLOCKS)
+      note_blocks(read_data, access_first, access_last);
+  endtask
+
+  // Bound new starts by the BLOCKS read, then judge the reads it covers
+  function automatic void note_blocks(bit [31:0] value, longint first, longint last);
+    if (gap_gated) begin
+      // Check the assumed latency against the read
+      for (int n = 1; n <= gap_model.starts(); n++) begin
+        if (n <= value && gap_model.start_base[n - 1] + 1 > last)
+          fail($sformatf("BLOCKS reads %0d at cycle %0d, before rx0 completed block %0d at cycle %0d",
+                         value, last, n - 1, gap_model.start_base[n - 1]));
+        if (n > value && gap_model.start_base[n - 1] + GATED_LATENCY_MAX < first)
+          fail($sformatf("BLOCKS reads %0d at cycle %0d, still without block %0d, released at cycle %0d",
+                         value, first, n - 1, gap_model.start_base[n - 1]));
+      end
+      if (value > gap_model.starts())
+        fail($sformatf("BLOCKS reads %0d with only %0d blocks released", value, gap_model.starts()));
+      return;
+    end
+    if (value < gap_blocks_seen) begin
+      fail($sformatf("BLOCKS fell from %0d to %0d", gap_blocks_seen, value));
+      return;
+    end
+    while (gap_blocks_seen < value) begin
+      gap_model.start(gap_blocks_read_first, last);
+      gap_blocks_seen++;
+    end
+    gap_blocks_read_first = first;
+    judge_pending(first);
+  endfunction
+
+  function automatic void judge_read(bit [31:0] value, longint first, longint last, string label);
+    longint least;
+    longint most;
+    gap_model.read(first, last, least, most);
+    gap_reads_checked++;
+    if (value[31:16] !== 16'h0 || value[15:0] < least || value[15:0] > most)
+      fail($sformatf("%s: BLOCK_GAP reads 0x%08h (%0d), the model allows %0d to %0d",
+                     label, value, value, least, most));
+  endfunction
+
+  function automatic void judge_pending(longint bound);
+    while (pending_first.size() > 0 && pending_last[0] < bound) begin
+      judge_read(pending_value[0], pending_first[0], pending_last[0], pending_label[0]);
+      void'(pending_value.pop_front());
+      void'(pending_first.pop_front());
+      void'(pending_last.pop_front());
+      void'(pending_label.pop_front());
+    end
+  endfunction
+
+  // Read BLOCK_GAP and judge it once the starts before it are bounded
+  task automatic gap_expect(string label, output bit [31:0] value);
+    bit [31:0] blocks;
+    gap_access(1'b0, ADDR_BLOCK_GAP, 32'h0, value);
+    if (gap_gated) begin
+      judge_read(value, access_first, access_last, label);
+    end else begin
+      pending_value.push_back(value);
+      pending_first.push_back(access_first);
+      pending_last.push_back(access_last);
+      pending_label.push_back(label);
+      gap_access(1'b0, ADDR_BLOCKS, 32'h0, blocks);
+    end
+  endtask
+
+  task automatic gap_check(string label);
+    bit [31:0] ignored;
+    gap_expect(label, ignored);
+  endtask
+
+  task automatic gap_clear();
+    bit [31:0] ignored;
+    gap_access(1'b1, ADDR_BLOCK_GAP, 32'h0, ignored);
+  endtask
+
+  // Poll BLOCKS back to back
+  task automatic poll_blocks(int cycles);
+    bit [31:0] data;
+    longint stop_cycle = cycle + cycles;
+    while (cycle < stop_cycle)
+      gap_access(1'b0, ADDR_BLOCKS, 32'h0, data);
+  endtask
+
+  task automatic poll_until_started(int count, int limit_cycles);
+    bit [31:0] data;
+    longint start = cycle;
+    do begin
+      gap_access(1'b0, ADDR_BLOCKS, 32'h0, data);
+      if (cycle - start > limit_cycles) begin
+        fail($sformatf("BLOCKS reads %0d, still below %0d after %0d cycles", data, count, limit_cycles));
+        return;
+      end
+    end while (data < count);
+  endtask
+
+  // Print the interval bounds that the model holds
+  function automatic void report_intervals(string label);
+    longint shortest;
+    longint longest;
+    longint widest = 0;
+    longint low_max = 0;
+    longint high_max = 0;
+    for (int n = 1; n < gap_model.starts(); n++) begin
+      gap_model.interval(n, shortest, longest);
+      if (longest - shortest > widest)
+        widest = longest - shortest;
+      if (shortest > low_max)
+        low_max = shortest;
+      if (longest > high_max)
+        high_max = longest;
+    end
+    $display("%s: %0d starts, longest interval %0d to %0d cycles, each interval known to within %0d cycles",
+             label, gap_model.starts(), low_max, high_max, widest);
+  endfunction
+
+  // Workload run
+
+  bit gap_watching = 1'b0;
+  bit gap_watch_busy = 1'b0;
+
+  task automatic watch_block_starts();
+    gap_restart(1'b0);
+    gap_watching = 1'b1;
+    gap_watch_busy = 1'b1;
+    fork
+      begin
+        bit [31:0] data;
+        while (gap_watching)
+          gap_access(1'b0, ADDR_BLOCKS, 32'h0, data);
+        gap_watch_busy = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic check_workload_gap();
+    bit [31:0] value;
+    gap_watching = 1'b0;
+    wait (!gap_watch_busy);
+    gap_expect("workload", value);
+    $display("BLOCK_GAP reads %0d after the workload", value);
+    report_intervals("workload");
+  endtask
+
+  // Model self-check on hand-worked cases
+  task automatic check_gap_model();
+    block_gap_model model_case = new();
+    longint least;
+    longint most;
+
+    // Starts at 100, 300 and 350
+    model_case.start(100, 100);
+    model_case.start(300, 300);
+    model_case.start(350, 350);
+    expect_model("second start's cycle", model_case.value(300), 0);
+    expect_model("after two starts", model_case.value(301), 200);
+    expect_model("after a shorter interval", model_case.value(351), 200);
+
+    // Write in the cycle of a start, then another start
+    model_case.reset();
+    model_case.start(100, 100);
+    model_case.clear(300, 300);
+    model_case.start(300, 300);
+    expect_model("write in a start's cycle", model_case.value(301), 0);
+    model_case.start(450, 450);
+    expect_model("interval after the write", model_case.value(451), 150);
+
+    // Write in the cycle before a start
+    model_case.reset();
+    model_case.start(100, 100);
+    model_case.clear(299, 299);
+    model_case.start(300, 300);
+    expect_model("write before a start", model_case.value(301), 200);
+
+    // RUN 0 from 400 to 499, starts at 300, 500 and 520
+    model_case.reset();
+    model_case.start(300, 300);
+    model_case.stop(400, 400);
+    model_case.resume(499, 499);
+    model_case.start(500, 500);
+    model_case.start(520, 520);
+    expect_model("RUN 0 inside an interval", model_case.value(521), 20);
+
+    // RUN 0 only in the start's cycle
+    model_case.reset();
+    model_case.start(300, 300);
+    model_case.stop(500, 500);
+    model_case.resume(500, 500);
+    model_case.start(500, 500);
+    model_case.start(520, 520);
+    model_case.start(600, 600);
+    expect_model("RUN 0 in a start's cycle", model_case.value(601), 80);
+
+    // HOLD from 700
+    model_case.reset();
+    model_case.start(0, 0);
+    model_case.start(300, 300);
+    model_case.stop(700, 700);
+    model_case.start(1000, 1000);
+    expect_model("HOLD", model_case.value(1001), 300);
+
+    // Saturation
+    model_case.reset();
+    model_case.start(0, 0);
+    model_case.start(65534, 65534);
+    expect_model("65,534 cycles", model_case.value(70000), 65534);
+    model_case.start(65534 + 65535, 65534 + 65535);
+    expect_model("65,535 cycles", model_case.value(200000), 65535);
+    model_case.start(65534 + 65535 + 70000, 65534 + 65535 + 70000);
+    expect_model("70,000 cycles", model_case.value(300000), 65535);
+
+    // Windows give bounds
+    model_case.reset();
+    model_case.start(100, 110);
+    model_case.start(300, 320);
+    model_case.read(400, 410, least, most);
+    if (least != 190 || most != 220)
+      fail($sformatf("model case windows: %0d to %0d, expected 190 to 220", least, most));
+    model_case.read(305, 330, least, most);
+    if (least != 0 || most != 220)
+      fail($sformatf("model case read across a start: %0d to %0d, expected 0 to 220", least, most));
+    model_case.clear(310, 315);
+    model_case.read(400, 410, least, most);
+    if (least != 0 || most != 220)
+      fail($sformatf("model case write across a start: %0d to %0d, expected 0 to 220", least, most));
+
+    // Common latency
+    model_case.reset();
+    model_case.start(110, 210, 1, 100);
+    model_case.start(412, 512, 1, 402);
+    model_case.read(600, 600, least, most);
+    if (least != 302 || most != 302)
+      fail($sformatf("model case common latency: %0d to %0d, expected 302", least, most));
+    $display("model cases checked");
+  endtask
+
+  function automatic void expect_model(string label, longint value, longint expected);
+    if (value != expected)
+      fail($sformatf("model case %s: %0d, expected %0d", label, value, expected));
+  endfunction
+
+  // Gated blocks
+
+  // Let every input deliver block b, and rx0 all but its last sample
+  task automatic gated_fill(int block);
+    longint start = cycle;
+    @(negedge clk);
+    source_samples = 128 * (block + 1);
+    rx_allowed = 128 * block + 127;
+    if (sent[4] < rx_allowed)
+      source_percent[4] = 100;
+    forever begin
+      bit done = sent[4] >= 128 * block + 127;
+      for (int s = 0; s < 8; s++)
+        if (s != 4 && sent[s] < 128 * (block + 1))
+          done = 1'b0;
+      if (done)
+        break;
+      if (cycle - start > 12000) begin
+        fail($sformatf("the inputs did not deliver block %0d without rx0's last sample", block));
+        return;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // Send rx0's last sample of the block after delay cycles
+  task automatic gated_release(int block, int delay);
+    @(negedge clk);
+    repeat (delay) @(negedge clk);
+    rx_allowed = 128 * (block + 1);
+    source_percent[4] = 100;
+  endtask
+
+  // Record the start in the model
+  task automatic gated_started(int block);
+    longint start = cycle;
+    while (rx_last[block] < 0) begin
+      @(posedge clk);
+      if (cycle - start > 2000) begin
+        fail($sformatf("rx0 did not take the last sample of block %0d", block));
+        return;
+      end
+    end
+    gap_model.start(rx_last[block], rx_last[block], gap_group, rx_last[block]);
+    while (cycle < rx_last[block] + GATED_LATENCY_MAX)
+      @(posedge clk);
+  endtask
+
+  task automatic gated_block(int block, int spacing);
+    longint release_at = (block == 0) ? cycle + spacing : rx_last[block - 1] + spacing;
+    gated_fill(block);
+    while (cycle < release_at - 1)
+      @(posedge clk);
+    gated_release(block, 0);
+    gated_started(block);
+  endtask
+
+  // Align on a reg_clk edge at a fixed phase of clk, so that an access and a
+  // release at the same offsets meet the same way every time
+  task automatic align_clocks(output longint aligned);
+    real phase;
+    do begin
+      @(posedge reg_clk);
+      phase = $realtime - clk_period_ns * $floor($realtime / clk_period_ns);
+    end while (phase >= clk_period_ns / 2.0);
+    aligned = cycle;
+  endtask
+
+  // One access against a release; kind 0 reads BLOCKS, 1 reads BLOCK_GAP, 2 writes it
+  task automatic sweep_trial(int block, int kind, int delay, output bit [31:0] value, output int offset);
+    longint aligned;
+    gated_fill(block);
+    while (cycle < rx_last[block - 1] + GATED_SPACING - 40)
+      @(posedge clk);
+    align_clocks(aligned);
+    fork
+      gated_release(block, delay);
+      begin
+        bit completed;
+        repeat (SWEEP_ACCESS_EDGES) @(posedge reg_clk);
+        case (kind)
+          0: reg_transfer(1'b0, ADDR_BLOCKS, 32'h0, value, completed);
+          1: reg_transfer(1'b0, ADDR_BLOCK_GAP, 32'h0, value, completed);
+          default: reg_transfer(1'b1, ADDR_BLOCK_GAP, 32'h0, value, completed);
+        endcase
+        if (!completed)
+          fail("a swept access did not complete");
+      end
+    join
+    gated_started(block);
+    offset = int'(rx_last[block] - aligned);
+  endtask
+
+  // Release block 1 against a memory BIST request raised at a fixed point of
+  // tck, then read whether it started and what BLOCK_GAP holds
+  task automatic hold_trial(int delay, output bit started, output bit [31:0] value);
+    bit [31:0] ignored;
+    bit [31:0] blocks;
+    real phase;
+    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
+    gap_restart(1'b1);
+    set_start(1'b0);
+    load_instruction(IR_MBIST_CTRL);
+    wait_status(STATUS_READY, STATUS_READY, 2000);
+    gated_block(0, 3600);
+    gated_fill(1);
+    while (cycle < rx_last[0] + GATED_SPACING - 300)
+      @(posedge clk);
+    do begin
+      @(negedge tck);
+      phase = $realtime - clk_period_ns * $floor($realtime / clk_period_ns);
+    end while (phase >= clk_period_ns / 2.0);
+    fork
+      tap_scan(1'b0, 1, 32'h1, ignored);
+      gated_release(1, delay);
+    join
+    wait_cycles(400);
+    reg_read(ADDR_BLOCKS, blocks);
+    reg_read(ADDR_STATUS, ignored);
+    if (!(ignored & STATUS_HOLD))
+      fail("STATUS shows no HOLD after the memory BIST request");
+    reg_read(ADDR_BLOCK_GAP, value);
+    started = blocks == 2;
+    if (blocks != 1 && blocks != 2)
+      fail($sformatf("BLOCKS reads %0d with two blocks released", blocks));
+    rx_allowed = -1;
+    source_percent[4] = 100;
+  endtask
+
+  // Tests
+
+  task automatic run_block_gap();
+    bit [31:0] value;
+    bit [31:0] earlier;
+    bit [31:0] stalls_before;
+    bit [31:0] stalls_after;
+    bit [31:0] ignored;
+    longint start;
+    int block;
+    int offset;
+    int landing;
+    int sweep_new [SWEEP_LAST + 1];
+    int sweep_offset [SWEEP_LAST + 1];
+    int gap_offsets [5];
+    int write_offsets [5];
+    bit [31:0] gap_values [5];
+    bit [31:0] write_values [5];
+    int landed;
+    int hold_delay;
+    int hold_low;
+    int hold_high;
+    bit started;
+    bit [31:0] hold_value;
+
+    check_gap_model();
+    bring_up();
+    gap_restart(1'b0);
+
+    // Check reset value and clear with no interval
+    $display("BLOCK_GAP after reset");
+    gap_check("after reset");
+    gap_access(1'b1, ADDR_BLOCK_GAP, 32'hFFFF_FFFF, ignored);
+    gap_check("after a write of ones");
+
+    // Start back-to-back traffic
+    $display("traffic, stalled output, RUN cleared and set");
+    start_traffic(14);
+    poll_until_started(3, 20000);
+    gap_check("after three starts");
+
+    // Stall every output for a while
+    gap_expect("before the output stall", earlier);
+    reg_read(ADDR_STALLS, stalls_before);
+    sink_mode = SINK_SLOW;
+    sink_lag = 1000000;
+    poll_blocks(10000);
+    sink_mode = SINK_ALWAYS;
+    poll_until_started(int'(gap_blocks_seen) + 2, 20000);
+    gap_expect("after a stalled output", value);
+    reg_read(ADDR_STALLS, stalls_after);
+    $display("BLOCK_GAP reads %0d after the output stall, %0d before it, and STALLS grew by %0d",
+             value, earlier, stalls_after - stalls_before);
+    if (value < earlier + 1000)
+      fail($sformatf("BLOCK_GAP went from %0d to only %0d over an output stall of 10,000 cycles", earlier, value));
+    if (stalls_after - stalls_before < 500)
+      fail($sformatf("STALLS grew by only %0d during the output stall", stalls_after - stalls_before));
+
+    // Clear, then hold RUN at 0 for longer than any interval
+    gap_clear();
+    poll_until_started(int'(gap_blocks_seen) + 1, 20000);
+    gap_access(1'b1, ADDR_CTRL, 32'h2, ignored);
+    gap_expect("with RUN cleared", earlier);
+    poll_blocks(4000);
+    gap_expect("after RUN was 0 for 4,000 cycles", value);
+    if (value != earlier)
+      fail($sformatf("BLOCK_GAP moved from %0d to %0d while RUN was 0", earlier, value));
+    gap_access(1'b1, ADDR_CTRL, 32'h3, ignored);
+    poll_blocks(1000);
+    gap_check("after RUN was set again");
+    poll_until_started(int'(gap_blocks_seen) + 2, 20000);
+    gap_expect("two blocks after RUN was set", value);
+    if (value > 5000)
+      fail($sformatf("BLOCK_GAP reads %0d, so an interval with RUN 0 was recorded", value));
+    report_intervals("back-to-back traffic");
+
+    // Pulse rst_n alone in mid-traffic, then read in the first reg_clk cycle
+    $display("rst_n alone in mid-traffic");
+    while (received[0] % 128 != 40)
+      @(posedge clk);
+    #(clk_period_ns / 4.0);
+    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
+    gap_restart(1'b1);
+    gap_expect("first access after rst_n", value);
+    if (value != 0)
+      fail($sformatf("BLOCK_GAP reads %0d right after rst_n", value));
+    reg_expect(ADDR_BLOCKS, 32'h0);
+
+    // Hold back rx0, so that starts and intervals are exact
+    $display("starts held back by rx0");
+    source_samples = 0;
+    wait_status(STATUS_READY, STATUS_READY, 2000);
+    gated_block(0, 3600);
+    poll_until_started(1, 2000);
+    gap_check("after the first start");
+    gated_block(1, 4100);
+    poll_until_started(2, 2000);
+    gap_expect("after the second start", value);
+    if (value == 0)
+      fail("BLOCK_GAP still reads 0 after two starts");
+    gated_block(2, 3700);
+    poll_until_started(3, 2000);
+    gap_check("after a shorter interval");
+    gated_block(3, 4300);
+    poll_until_started(4, 2000);
+    gap_expect("after a longer interval", value);
+    $display("BLOCK_GAP reads %0d after intervals of %0d, %0d and %0d cycles", value,
+             rx_last[1] - rx_last[0], rx_last[2] - rx_last[1], rx_last[3] - rx_last[2]);
+
+    // Pulse reg_rst_n alone while block 3 streams out
+    $display("reg_rst_n alone in mid-traffic");
+    gated_fill(4);
+    wait_received(3, 6000);
+    while (received[0] < 3 * 128 + 30)
+      @(posedge clk);
+    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 200.0, 0.0);
+    gap_check("first access after reg_rst_n");
+    gap_clear();
+    gated_block(4, 3600);
+    poll_until_started(5, 2000);
+    gap_check("recording after reg_rst_n");
+
+    // Pulse trst_n alone while block 4 streams out
+    $display("trst_n alone in mid-traffic");
+    gated_fill(5);
+    wait_received(4, 6000);
+    while (received[0] < 4 * 128 + 30)
+      @(posedge clk);
+    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 200.0);
+    fork
+      begin
+        tap_idle_from_reset();
+        expect_idcode();
+      end
+      gap_check("first access after trst_n");
+    join
+    gated_block(5, 3800);
+    poll_until_started(6, 2000);
+    gap_check("recording after trst_n");
+
+    // Clear and set RUN within one interval, before the next transforms
+    $display("RUN cleared and set between held starts");
+    gap_clear();
+    gap_access(1'b1, ADDR_CTRL, 32'h2, ignored);
+    wait_cycles(300);
+    gap_access(1'b1, ADDR_CTRL, 32'h3, ignored);
+    gap_check("RUN set again");
+    gated_block(6, 4200);
+    poll_until_started(7, 2000);
+    gap_expect("start after RUN was set", value);
+    if (value != 0)
+      fail($sformatf("BLOCK_GAP reads %0d, so the interval with RUN 0 was recorded", value));
+    gated_block(7, 3700);
+    poll_until_started(8, 2000);
+    gap_expect("interval after RUN was set", value);
+    if (value != rx_last[7] - rx_last[6])
+      fail($sformatf("BLOCK_GAP reads %0d after RUN was set, the interval was %0d", value, rx_last[7] - rx_last[6]));
+
+    // Sweep BLOCKS reads to find the offset that lands in a start's cycle
+    $display("register accesses swept over a start");
+    block = 8;
+    for (int delay = SWEEP_FIRST; delay <= SWEEP_LAST; delay++) begin
+      sweep_trial(block, 0, delay, value, offset);
+      sweep_new[delay] = value == block + 1;
+      sweep_offset[delay] = offset;
+      if (value != block && value != block + 1)
+        fail($sformatf("BLOCKS reads %0d at the start of block %0d", value, block));
+      poll_until_started(block + 1, 2000);
+      block++;
+    end
+
+    // Check that later releases land the access earlier against the start
+    landing = -1;
+    for (int delay = SWEEP_FIRST; delay <= SWEEP_LAST; delay++) begin
+      if (delay > SWEEP_FIRST && sweep_offset[delay] != sweep_offset[delay - 1] + 1)
+        fail($sformatf("release offsets %0d and %0d are not one cycle apart", sweep_offset[delay - 1], sweep_offset[delay]));
+      if (sweep_new[delay] && delay > SWEEP_FIRST && !sweep_new[delay - 1])
+        fail("BLOCKS read the new count at a later release after the old count at an earlier one");
+      if (sweep_new[delay])
+        landing = sweep_offset[delay];
+    end
+    $display("BLOCKS read the new count up to release offset %0d", landing);
+    if (landing < 0 || !sweep_new[SWEEP_FIRST] || sweep_new[SWEEP_LAST]) begin
+      fail("the BLOCKS reads did not straddle a start, so the landing cycle is unknown");
+      landing = sweep_offset[SWEEP_FIRST];
+    end
+
+    // Sweep BLOCK_GAP reads, which return the old value up to the start's cycle
+    for (int k = 0; k < 5; k++) begin
+      gap_clear();
+      sweep_trial(block, 1, landing - 2 + k - sweep_offset[SWEEP_FIRST] + SWEEP_FIRST, value, offset);
+      gap_offsets[k] = offset;
+      gap_values[k] = value;
+      judge_read(value, gap_model.start_low[block] + landing - offset, gap_model.start_low[block] + landing - offset,
+                 $sformatf("read landing %0d cycles after a start", landing - offset));
+      poll_until_started(block + 1, 2000);
+      block++;
+    end
+
+    // Sweep BLOCK_GAP writes, which win in the start's cycle
+    landed = 0;
+    for (int k = 0; k < 5; k++) begin
+      gap_check("before a swept write");
+      sweep_trial(block, 2, landing - 2 + k - sweep_offset[SWEEP_FIRST] + SWEEP_FIRST, value, offset);
+      write_offsets[k] = offset;
+      gap_model.clear(gap_model.start_low[block] + landing - offset, gap_model.start_low[block] + landing - offset);
+      poll_until_started(block + 1, 2000);
+      gap_expect($sformatf("after a write landing %0d cycles after a start", landing - offset), value);
+      write_values[k] = value;
+      if (offset == landing) begin
+        landed++;
+        if (value != 0)
+          fail($sformatf("a write in the cycle of a start left BLOCK_GAP at %0d", value));
+      end
+      block++;
+    end
+    for (int k = 0; k < 5; k++)
+      $display("release offset %0d: read %0d, write left %0d (landing %0d and %0d cycles after the start)",
+               gap_offsets[k], gap_values[k], write_values[k], landing - gap_offsets[k], landing - write_offsets[k]);
+    if (landed == 0)
+      fail("no swept write landed in the cycle of a start");
+
+    // Record the interval after the last write as usual
+    gated_block(block, 3600);
+    poll_until_started(block + 1, 2000);
+    gap_check("interval after the last swept write");
+    block++;
+
+    // Saturate with one interval over 65,535 cycles
+    $display("an interval of over 65,535 cycles");
+    gap_clear();
+    gated_block(block, 65600);
+    poll_until_started(block + 1, 2000);
+    gap_expect("after 65,600 cycles", value);
+    if (value != GAP_SATURATED)
+      fail($sformatf("BLOCK_GAP reads %0d after an interval of %0d cycles", value, rx_last[block] - rx_last[block - 1]));
+    block++;
+    gated_block(block, 3600);
+    poll_until_started(block + 1, 2000);
+    gap_check("a shorter interval after saturation");
+    block++;
+
+    // Find the last release at which block 1 still starts with the request
+    $display("memory BIST requested against a held start");
+    hold_low = 0;
+    hold_high = 128;
+    hold_trial(hold_low, started, hold_value);
+    if (!started)
+      fail("block 1 did not start with its sample released as the memory BIST request began");
+    else if (hold_value == 0)
+      fail("an interval that ended before the memory BIST request was not recorded");
+    while (hold_high - hold_low > 1) begin
+      hold_delay = (hold_low + hold_high) / 2;
+      hold_trial(hold_delay, started, value);
+      $display("release %0d cycles into the request: block 1 %s, BLOCK_GAP %0d", hold_delay,
+               started ? "started" : "did not start", value);
+      if (started) begin
+        hold_low = hold_delay;
+        hold_value = value;
+      end else begin
+        hold_high = hold_delay;
+      end
+    end
+    $display("block 1 started up to a release %0d cycles into the request, BLOCK_GAP then %0d", hold_low, hold_value);
+    if (hold_low == 0)
+      fail("no release into the memory BIST request let block 1 start");
+    else if (hold_value != 0)
+      fail($sformatf("the block that started with the memory BIST request recorded an interval of %0d", hold_value));
+
+    // Request memory BIST in traffic
+    $display("memory BIST request in traffic");
+    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
+    gap_restart(1'b0);
+    rx_allowed = -1;
+    source_percent[4] = 100;
+    set_start(1'b0);
+    wait_status(STATUS_READY, STATUS_READY, 2000);
+    start_traffic(40);
+    load_instruction(IR_MBIST_CTRL);
+    poll_until_started(3, 20000);
+    tap_scan(1'b0, 1, 32'h1, ignored);
+    start = update_cycle;
+    hold_later(start);
+    wait_status(STATUS_HOLD, STATUS_HOLD, 1000);
+    gap_model.stop(start, status_seen_cycle);
+    gap_expect("HOLD set", earlier);
+    poll_blocks(2000);
+    gap_expect("2,000 cycles into the hold", value);
+    if (value != earlier)
+      fail($sformatf("BLOCK_GAP moved from %0d to %0d during the hold", earlier, value));
+    report_intervals("before the hold");
+
+    // Clear with rst_n, then record again
+    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
+    gap_restart(1'b0);
+    gap_expect("first access after rst_n that ends the hold", value);
+    if (value != 0)
+      fail($sformatf("BLOCK_GAP reads %0d after rst_n", value));
+    start_traffic(3);
+    poll_until_started(3, 20000);
+    gap_check("two intervals after the hold");
+    wait_received(3, 12000);
+    expect_output_count(3);
+    $display("%0d BLOCK_GAP reads judged against the model", gap_reads_checked);
+  endtask
diff -ruN a/tb/model/tormentil_model_pkg.sv b/tb/model/tormentil_model_pkg.sv
--- a/tb/model/tormentil_model_pkg.sv
+++ b/tb/model/tormentil_model_pkg.sv
@@ -356,4 +356,156 @@
 
   endclass
 
+  // Longest interval between block starts (BLOCK_GAP)
+  // Every event is given as the window of clk cycles in which it fell, one
+  // cycle wide where the cycle is known. Starts of one group sit a common
+  // unknown latency after their base cycles, so the intervals between them
+  // are exact. With every window one cycle wide, least equals most.
+  class block_gap_model;
+    localparam longint SATURATED = 65535;
+    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
+
+    longint start_low[$];
+    longint start_high[$];
+    longint start_base[$];
+    int     start_group[$];
+    longint clear_low[$];
+    longint clear_high[$];
+
+    // Spans in which RUN reads 0 or HOLD reads 1, by first and last cycle
+    longint stop_low[$];
+    longint stop_high[$];
+    longint resume_low[$];
+    longint resume_high[$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      start_low.delete();
+      start_high.delete();
+      start_base.delete();
+      start_group.delete();
+      clear_low.delete();
+      clear_high.delete();
+      stop_low.delete();
+      stop_high.delete();
+      resume_low.delete();
+      resume_high.delete();
+    endfunction
+
+    function void start(longint low, longint high, int group = -1, longint base = 0);
+      start_low.push_back(low);
+      start_high.push_back(high);
+      start_group.push_back(group);
+      start_base.push_back(base);
+    endfunction
+
+    function int starts();
+      return start_low.size();
+    endfunction
+
+    // A write to BLOCK_GAP reaching the register file
+    function void clear(longint low, longint high);
+      clear_low.push_back(low);
+      clear_high.push_back(high);
+    endfunction
+
+    // Open a span that lasts until resume, or until reset for HOLD
+    function void stop(longint low, longint high);
+      stop_low.push_back(low);
+      stop_high.push_back(high);
+      resume_low.push_back(NEVER);
+      resume_high.push_back(NEVER);
+    endfunction
+
+    // Close the last span at its last cycle
+    function void resume(longint low, longint high);
+      int last = stop_low.size() - 1;
+      if (last >= 0) begin
+        resume_low[last] = low;
+        resume_high[last] = high;
+      end
+    endfunction
+
+    static function longint saturate(longint cycles);
+      return (cycles > SATURATED) ? SATURATED : cycles;
+    endfunction
+
+    // Length of the interval that ends at start n
+    function void interval(int n, output longint shortest, output longint longest);
+      if (start_group[n] >= 0 && start_group[n] == start_group[n - 1]) begin
+        shortest = start_base[n] - start_base[n - 1];
+        longest = shortest;
+      end else begin
+        shortest = start_low[n] - start_high[n - 1];
+        longest = start_high[n] - start_low[n - 1];
+      end
+      if (shortest < 1)
+        shortest = 1;
+      shortest = saturate(shortest);
+      longest = saturate(longest);
+    endfunction
+
+    // Bounds of what a read returns, taken in one cycle of [low, high]
+    // An interval counts if RUN is 1 and HOLD 0 in each of its cycles, both
+    // starts included, and is lost to a write in its end cycle or later.
+    function void read(longint low, longint high, output longint least, output longint most);
+      longint shortest;
+      longint longest;
+      bit surely_stopped;
+      bit maybe_stopped;
+      bit surely_cleared;
+      bit maybe_cleared;
+      least = 0;
+      most = 0;
+      for (int n = 1; n < start_low.size(); n++) begin
+        interval(n, shortest, longest);
+
+        // Spans against the cycles that the interval surely and possibly covers
+        surely_stopped = 1'b0;
+        maybe_stopped = 1'b0;
+        foreach (stop_low[s]) begin
+          if (stop_high[s] <= resume_low[s] && start_high[n - 1] <= start_low[n] &&
+              max_of(stop_high[s], start_high[n - 1]) <= min_of(resume_low[s], start_low[n]))
+            surely_stopped = 1'b1;
+          if (max_of(stop_low[s], start_low[n - 1]) <= min_of(resume_high[s], start_high[n]))
+            maybe_stopped = 1'b1;
+        end
+
+        // Writes from the end start up to the read
+        surely_cleared = 1'b0;
+        maybe_cleared = 1'b0;
+        foreach (clear_low[c]) begin
+          if (clear_low[c] >= start_high[n] && clear_high[c] < low)
+            surely_cleared = 1'b1;
+          if (clear_high[c] >= start_low[n] && clear_low[c] < high)
+            maybe_cleared = 1'b1;
+        end
+
+        if (!maybe_stopped && !maybe_cleared && start_high[n] < low && shortest > least)
+          least = shortest;
+        if (!surely_stopped && !surely_cleared && start_low[n] < high && longest > most)
+          most = longest;
+      end
+    endfunction
+
+    // Value read in a known cycle, with every event known to the cycle
+    function longint value(longint cycle);
+      longint least;
+      longint most;
+      read(cycle, cycle, least, most);
+      return least;
+    endfunction
+
+    static function longint max_of(longint a, longint b);
+      return (a > b) ? a : b;
+    endfunction
+
+    static function longint min_of(longint a, longint b);
+      return (a < b) ? a : b;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/tormentil_tb.sv b/tb/tormentil_tb.sv
--- a/tb/tormentil_tb.sv
+++ b/tb/tormentil_tb.sv
@@ -18,7 +18,7 @@
   localparam bit [11:0] ADDR_STALLS = 12'h028;
 
   localparam bit [31:0] ID_VALUE     = 32'h544F5231;
-  localparam bit [31:0] IDCODE_VALUE = 32'h17AE1001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h27AE1001;
 
   localparam bit [3:0] IR_IDCODE       = 4'h1;
   localparam bit [3:0] IR_MBIST_CTRL   = 4'h8;
@@ -895,6 +895,7 @@
     bit [31:0] stalls;
     bring_up();
     start_traffic(BLOCKS + 3);
+    watch_block_starts();
     wait_received(BLOCKS, BLOCKS * 6000);
     check_clear();
 
@@ -912,6 +913,7 @@
                      largest, BLOCK_LIMIT));
 
     // Check stalls stay near zero
+    check_workload_gap();
     reg_read(ADDR_STALLS, stalls);
     $display("STALLS reads %0d", stalls);
     if (stalls > 1000)
@@ -1632,6 +1634,8 @@
       fail($sformatf("MBIST_STATUS reads 0x%08h after rst_n cut the test, expected 0", status));
   endtask
 
+  `include "block_gap_tests.svh"
+
   // Main
 
   initial begin
@@ -1639,6 +1643,8 @@
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    if (test_name == "block_gap")
+      watchdog_us = 3000;
     behaviour = new(seed * 7 + 1);
     traffic = new(seed);
     model = new();
@@ -1674,6 +1680,7 @@
       "registers":     run_registers();
       "large_step":    run_large_step();
       "test_mode":     run_test_mode();
+      "block_gap":     run_block_gap();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();

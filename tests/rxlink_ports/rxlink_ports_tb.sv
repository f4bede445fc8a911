// Receive-link partition testbench

module rxlink_ports_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        mbist_hold = 1'b0;
  logic        mbist_run = 1'b0;
  logic        bc_start = 1'b0;
  logic        bc_valid = 1'b0;
  logic        bc_norm = 1'b0;
  logic [1:0]  bc_ref = '0;
  logic [6:0]  bc_addr = '0;
  logic [63:0] bc_data = '0;
  logic [5:0]  bc_exp0 = '0;
  logic [5:0]  bc_exp1 = '0;
  logic [31:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  logic        cfg_adapt = 1'b1;
  wire         mbist_done;
  wire  [5:0]  mbist_fail;
  wire         sts_ready;
  wire         sts_rx_full;
  wire         sts_out_room;
  wire         sts_e_ready;
  wire         sts_idle;
  wire         sts_w_ready;
  wire  [15:0] scan_out;
  wire         rx_tready;
  wire  [31:0] out_tdata;
  wire         out_tvalid;

  rxlink dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_start    (bc_start),
    .bc_valid    (bc_valid),
    .bc_norm     (bc_norm),
    .bc_ref      (bc_ref),
    .bc_addr     (bc_addr),
    .bc_data     (bc_data),
    .bc_exp0     (bc_exp0),
    .bc_exp1     (bc_exp1),
    .cfg_adapt   (cfg_adapt),
    .cfg_mu      (5'd8),
    .sts_ready   (sts_ready),
    .sts_rx_full (sts_rx_full),
    .sts_out_room(sts_out_room),
    .sts_e_ready (sts_e_ready),
    .sts_idle    (sts_idle),
    .sts_w_ready (sts_w_ready),
    .mbist_hold  (mbist_hold),
    .mbist_run   (mbist_run),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .rx_tdata    (rx_tdata),
    .rx_tvalid   (rx_tvalid),
    .rx_tready   (rx_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tready  (1'b1)
  );

  real clk_period_ns = 8.0;
  int  failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0d ns: %s", $time, message);
  endfunction

  task automatic pulse_reset();
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    #(clk_period_ns * 5.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (sts_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("sts_ready did not rise within 2000 cycles of rst_n");
        return;
      end
    end
  endtask

  // Check mbist_done stays low for a while
  task automatic expect_not_done(string when);
    repeat (64) begin
      @(posedge clk);
      if (mbist_done !== 1'b0) begin
        fail($sformatf("mbist_done is %b %s", mbist_done, when));
        return;
      end
    end
  endtask

  // Broadcast and streams

  localparam int BLOCKS = 3;

  int rx_count = 0;
  int rx_limit = 0;
  int out_count = 0;
  bit [31:0] cancelled [2][BLOCKS * 128];
  int pass = 0;

  // Deterministic traffic, the same in every pass
  function automatic bit [31:0] mix(int a, int b, int c);
    bit [31:0] x = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA6B ^ 32'(c) * 32'hC2B2AE35;
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    return x;
  endfunction

  function automatic bit [31:0] word(bit [31:0] bits, int span);
    int re = int'(bits[15:0] % 16'(2 * span + 1)) - span;
    int im = int'(bits[31:16] % 16'(2 * span + 1)) - span;
    return {16'(im), 16'(re)};
  endfunction

  always @(posedge clk) begin
    if (rx_tvalid && rx_tready === 1'b1)
      rx_count = rx_count + 1;
    rx_tvalid <= rst_n && rx_count < rx_limit;
    rx_tdata <= word(mix(rx_count, 1, 0), 1000);
    if (out_tvalid === 1'b1 && out_count < BLOCKS * 128) begin
      cancelled[pass][out_count] = out_tdata;
      out_count = out_count + 1;
    end
  end

  task automatic beat(bit norm, int reference, int address, bit [63:0] data, int exponent0, int exponent1);
    bc_valid <= 1'b1;
    bc_norm <= norm;
    bc_ref <= 2'(reference);
    bc_addr <= 7'(address);
    bc_data <= data;
    bc_exp0 <= 6'(exponent0);
    bc_exp1 <= 6'(exponent1);
    @(posedge clk);
    bc_valid <= 1'b0;
  endtask

  function automatic logic flag(string name);
    case (name)
      "sts_idle":     return sts_idle;
      "sts_rx_full":  return sts_rx_full;
      "sts_out_room": return sts_out_room;
      "sts_w_ready":  return sts_w_ready;
      default:        return sts_e_ready;
    endcase
  endfunction

  task automatic wait_for(string name);
    int waited = 0;
    while (flag(name) !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("%s did not rise within 8000 cycles", name));
        return;
      end
    end
  endtask

  task automatic raw_beat(int block, int reference, int address);
    beat(1'b0, reference, address,
         {word(mix(block, reference, 2 * address + 1), 3000), word(mix(block, reference, 2 * address), 3000)}, 0, 0);
  endtask

  // One block, its normalized beats a set number of cycles apart, or cut
  // short after a given number of them
  task automatic send_block(int block, int spacing, int norm_beats = 512);
    int reference;
    int address;
    wait_for("sts_idle");
    wait_for("sts_rx_full");
    wait_for("sts_out_room");
    if (sts_w_ready !== 1'b1)
      fail("sts_w_ready is low in idle");
    @(posedge clk);
    bc_start <= 1'b1;
    bc_ref <= 2'(block);
    @(posedge clk);
    bc_start <= 1'b0;
    @(posedge clk);

    // Raw pass, part 1 word by word, part 2 in pair order
    for (int a = 0; a < 128; a++)
      for (int r = 0; r < 3; r++)
        raw_beat(block, (block + r) % 4, a);
    wait_for("sts_w_ready");
    for (int c = 0; c < 128; c++)
      raw_beat(block, (block + 3) % 4, 64 * (c % 2) + c / 2);

    // Normalized pass, each reference in pair order
    wait_for("sts_e_ready");
    if (sts_w_ready !== !cfg_adapt)
      fail($sformatf("sts_w_ready is %b with sts_e_ready and adaptation %b", sts_w_ready, cfg_adapt));
    for (int r = 0; r < 4; r++) begin
      reference = (block + r) % 4;
      for (int c = 0; c < 128; c++) begin
        address = 64 * (c % 2) + c / 2;
        beat(1'b1, reference, address,
             {word(mix(block + 100, reference, 2 * address + 1), 3000), word(mix(block + 100, reference, 2 * address), 3000)},
             14 + int'(mix(block, reference, address) % 7), 14 + int'(mix(block, address, reference) % 7));
        repeat (spacing - 1) @(posedge clk);
        if (128 * r + c + 1 == norm_beats)
          return;
      end
    end
  endtask

  task automatic count_to_idle(output int cycles);
    cycles = 0;
    while (sts_idle !== 1'b1 && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // Run from reset with one beat spacing
  task automatic run_pass(int spacing);
    $display("blocks with normalized beats %0d cycles apart", spacing);
    rx_limit = 0;
    pulse_reset();
    rx_count = 0;
    out_count = 0;
    wait_ready();
    rx_limit = BLOCKS * 128;
    for (int b = 0; b < BLOCKS; b++)
      send_block(b, spacing);
    wait_for("sts_idle");
    if (out_count != BLOCKS * 128)
      fail($sformatf("%0d samples came out of %0d blocks", out_count, BLOCKS));
  endtask

  task automatic run_bist();
    int waited = 0;
    mbist_hold = 1'b1;
    repeat (20) @(posedge clk);
    if (sts_ready !== 1'b0)
      fail("sts_ready stayed high under mbist_hold");
    mbist_run = 1'b1;
    while (mbist_done !== 1'b1 && waited < 12000) begin
      @(posedge clk);
      waited++;
    end
    $display("memory BIST done after %0d cycles, fail %b", waited, mbist_fail);
    if (mbist_done !== 1'b1)
      fail("memory BIST did not finish within 12000 cycles");
    else if (mbist_fail !== 6'd0)
      fail($sformatf("memory BIST failed %b on fault-free SRAMs", mbist_fail));
  endtask

  initial begin
    #(clk_period_ns * 100000.0);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // sts_w_ready in a block without adaptation
  // A monitor of its own, since Verilator's coverage build fails on a fork
  // inside this initial block.
  bit watch_w_ready = 1'b0;

  always @(posedge clk) begin
    if (watch_w_ready && sts_w_ready !== 1'b1) begin
      fail("sts_w_ready fell in a block without adaptation");
      watch_w_ready = 1'b0;
    end
  end

  initial begin
    int idle_plain;
    int idle_cut;

    $display("rxlink at its ports, clk period %0.2f ns", clk_period_ns);

    // Bring up
    #1.0;
    pulse_reset();
    wait_ready();
    expect_not_done("after the first reset");

    // Run a whole test, then reset
    $display("whole test, then rst_n");
    run_bist();
    mbist_run = 1'b0;
    mbist_hold = 1'b0;
    pulse_reset();
    expect_not_done("after rst_n that followed a finished test");
    wait_ready();

    // Cut a test in its middle
    $display("rst_n in the middle of a test");
    mbist_hold = 1'b1;
    repeat (20) @(posedge clk);
    mbist_run = 1'b1;
    repeat (2500) @(posedge clk);
    if (mbist_done !== 1'b0)
      fail("mbist_done rose 2500 cycles into a test");
    mbist_run = 1'b0;
    mbist_hold = 1'b0;
    pulse_reset();
    expect_not_done("after rst_n cut a test");
    wait_ready();

    // Check a later test still runs
    $display("whole test after the cut");
    run_bist();
    mbist_run = 1'b0;
    mbist_hold = 1'b0;

    // Reset while the engine runs the constraint transforms, which start
    // after the normalized beats of the first reference
    $display("rst_n while the constraint transforms run");
    rx_limit = 0;
    pulse_reset();
    rx_count = 0;
    count_to_idle(idle_plain);
    rx_limit = 128;
    send_block(0, 2, 160);
    pulse_reset();
    count_to_idle(idle_cut);
    $display("sts_idle rose %0d cycles after rst_n in idle, %0d after rst_n in a transform", idle_plain, idle_cut);
    if (idle_cut != idle_plain)
      fail("the transform engine did not stop at rst_n");

    // A block without adaptation owes no correction, so sts_w_ready stays high
    $display("a block without adaptation");
    cfg_adapt = 1'b0;
    rx_limit = 0;
    pulse_reset();
    rx_count = 0;
    out_count = 0;
    wait_ready();
    rx_limit = 128;
    watch_w_ready = 1'b1;
    send_block(0, 2);
    wait_for("sts_idle");
    watch_w_ready = 1'b0;
    cfg_adapt = 1'b1;

    // Compare passes that differ only in the spacing of normalized beats
    pass = 0;
    run_pass(2);
    pass = 1;
    run_pass(3);
    for (int t = 0; t < BLOCKS * 128; t++)
      if (cancelled[1][t] !== cancelled[0][t]) begin
        fail($sformatf("block %0d sample %0d is %h with beats three cycles apart, %h with two",
                       t / 128, t % 128, cancelled[1][t], cancelled[0][t]));
        break;
      end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule

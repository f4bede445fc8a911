// Top level unit bench

module top_tb #(
  parameter int LANES = 3
);

  import tormentil_model_pkg::*;
  import xform_pkg::XF_LAT;

  localparam int MAX_BLOCKS = 16;
  localparam int AMPLITUDE = 8191;
  localparam int STEADY_FROM = 3;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;

  logic [3:0][31:0] ref_tdata;
  logic [3:0]       ref_tvalid;
  logic [3:0]       ref_tready;
  logic [3:0][31:0] rx_tdata;
  logic [3:0]       rx_tvalid;
  logic [3:0]       rx_tready;
  logic [3:0][31:0] out_tdata;
  logic [3:0]       out_tvalid;
  logic [3:0]       out_tready;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [15:0] scan_out;

  // Run settings
  int blocks;
  int adapt;
  int bist;
  int seed;
  int timeout;

  // Stimulus and expected results, by block
  bit [31:0] ref_samples[MAX_BLOCKS][4][128];
  bit [31:0] rx_samples[MAX_BLOCKS][4][128];
  bit [31:0] raw_expected[MAX_BLOCKS][4][256];
  bit [31:0] norm_expected[MAX_BLOCKS][4][256];
  int        exp_expected[MAX_BLOCKS][256];
  bit [31:0] out_expected[MAX_BLOCKS][4][128];

  // Progress
  longint cycle = 0;
  int     errors = 0;
  int     ref_count[4];
  int     rx_count[4];
  int     out_count[4];
  int     starts = 0;
  longint start_cycle[MAX_BLOCKS + 1];
  int     raw_block = -1;
  int     raw_count = 0;
  int     norm_block = 0;
  int     norm_count = 0;
  longint last_norm_cycle = -10;
  longint w_ready_since = 0;
  bit     raw_seen[4][128];
  longint hold_cycle = 0;
  bit     reset_applied = 1'b0;

  tormentil #(
    .LANES(LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ref0_tdata (ref_tdata[0]),
    .ref0_tvalid(ref_tvalid[0]),
    .ref0_tready(ref_tready[0]),
    .ref1_tdata (ref_tdata[1]),
    .ref1_tvalid(ref_tvalid[1]),
    .ref1_tready(ref_tready[1]),
    .ref2_tdata (ref_tdata[2]),
    .ref2_tvalid(ref_tvalid[2]),
    .ref2_tready(ref_tready[2]),
    .ref3_tdata (ref_tdata[3]),
    .ref3_tvalid(ref_tvalid[3]),
    .ref3_tready(ref_tready[3]),
    .rx0_tdata  (rx_tdata[0]),
    .rx0_tvalid (rx_tvalid[0]),
    .rx0_tready (rx_tready[0]),
    .rx1_tdata  (rx_tdata[1]),
    .rx1_tvalid (rx_tvalid[1]),
    .rx1_tready (rx_tready[1]),
    .rx2_tdata  (rx_tdata[2]),
    .rx2_tvalid (rx_tvalid[2]),
    .rx2_tready (rx_tready[2]),
    .rx3_tdata  (rx_tdata[3]),
    .rx3_tvalid (rx_tvalid[3]),
    .rx3_tready (rx_tready[3]),
    .out0_tdata (out_tdata[0]),
    .out0_tvalid(out_tvalid[0]),
    .out0_tready(out_tready[0]),
    .out1_tdata (out_tdata[1]),
    .out1_tvalid(out_tvalid[1]),
    .out1_tready(out_tready[1]),
    .out2_tdata (out_tdata[2]),
    .out2_tvalid(out_tvalid[2]),
    .out2_tready(out_tready[2]),
    .out3_tdata (out_tdata[3]),
    .out3_tvalid(out_tvalid[3]),
    .out3_tready(out_tready[3]),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  always #4 clk = !clk;
  always #10 reg_clk = !reg_clk;
  always #50 tck = !tck;

  // Report a mismatch and stop after a few
  function automatic void fail(string what);
    errors++;
    $display("top_tb: ERROR at cycle %0d: %s", cycle, what);
    if (errors >= 20) begin
      $display("top_tb: too many errors");
      $display("BENCH FAIL");
      $fatal(1, "top_tb: stopped");
    end
  endfunction

  function automatic bit [31:0] random_sample();
    int re = $urandom_range(2 * AMPLITUDE) - AMPLITUDE;
    int im = $urandom_range(2 * AMPLITUDE) - AMPLITUDE;
    return {im[15:0], re[15:0]};
  endfunction

  // Word of beat c in pair order: 0, 64, 1, 65, ... 63, 127
  function automatic int pair_word(int c);
    return (c % 2) * 64 + c / 2;
  endfunction

  // Generate the blocks and run the model on them
  task automatic prepare();
    tormentil_model model = new();
    block_config_t config_value = default_config();
    config_value.adapt = adapt != 0;
    for (int b = 0; b < blocks; b++) begin
      for (int j = 0; j < 4; j++) begin
        for (int t = 0; t < 128; t++) begin
          ref_samples[b][j][t] = random_sample();
          rx_samples[b][j][t] = random_sample();
          model.reference_in[j][t] = ref_samples[b][j][t];
          model.receive_in[j][t] = rx_samples[b][j][t];
        end
      end
      model.run_block(config_value);
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 256; k++) begin
          raw_expected[b][j][k] = make_word(model.spectrum_re[j][k], model.spectrum_im[j][k]);
          norm_expected[b][j][k] = make_word(model.normal_re[j][k], model.normal_im[j][k]);
        end
        for (int t = 0; t < 128; t++) begin
          out_expected[b][j][t] = model.cancelled_out[j][t];
        end
      end
      for (int k = 0; k < 256; k++) begin
        exp_expected[b][k] = model.normal_exponent[k];
      end
    end
  endtask

  // Write one register through the four-phase handshake
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge reg_clk);
    reg_addr <= addr;
    reg_we <= 1'b1;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge reg_clk);
    reg_addr <= addr;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  // Move the TAP one TCK cycle, sampling TDO at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Load an instruction, from Run-Test/Idle back to it
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift a data register of up to 32 bits, from Run-Test/Idle back to it
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Start memory BIST in the middle of block 1 and wait for its result
  task automatic run_bist();
    logic [31:0] status;
    longint start;
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    wait (starts == 2);
    repeat (500) @(posedge clk);
    tap_instruction(4'h8);
    tap_data(1, 32'h1, status);
    start = cycle;
    $display("top_tb: memory BIST started at cycle %0d", start);
    tap_instruction(4'h9);
    do begin
      repeat (2000) @(posedge clk);
      tap_data(32, 32'h0, status);
    end while (!status[0] && cycle < longint'(timeout) - 3000);
    $display("top_tb: MBIST_STATUS %h after %0d cycles", status, cycle - start);
    if (status[1:0] !== 2'b11 || status[31:2] !== '0) begin
      fail($sformatf("memory BIST status %h", status));
    end
    if (starts != 2) begin
      fail($sformatf("%0d blocks started, 2 expected before the hold", starts));
    end
  endtask

  // Sources: every input stream back to back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        ref_count[j] <= 0;
        rx_count[j] <= 0;
        ref_tvalid[j] <= 1'b0;
        rx_tvalid[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        automatic int ref_next = ref_count[j] + int'(ref_tvalid[j] && ref_tready[j]);
        automatic int rx_next = rx_count[j] + int'(rx_tvalid[j] && rx_tready[j]);
        ref_count[j] <= ref_next;
        rx_count[j] <= rx_next;
        ref_tvalid[j] <= ref_next < blocks * 128;
        rx_tvalid[j] <= rx_next < blocks * 128;
        if (ref_next < blocks * 128) begin
          ref_tdata[j] <= ref_samples[ref_next / 128][j][ref_next % 128];
        end
        if (rx_next < blocks * 128) begin
          rx_tdata[j] <= rx_samples[rx_next / 128][j][rx_next % 128];
        end
      end
    end
  end

  // Sinks: take every cancelled sample and compare it with the model
  assign out_tready = 4'hf;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 4; i++) begin
      if (reset_applied && rst_n && out_tvalid[i] && out_tready[i]) begin
        automatic int b = out_count[i] / 128;
        automatic int t = out_count[i] % 128;
        if (b >= blocks) begin
          fail($sformatf("link %0d sent a sample past the last block", i));
        end else begin
          if (out_tdata[i] !== out_expected[b][i][t]) begin
            fail($sformatf("link %0d block %0d sample %0d: %h, model %h", i, b, t,
                           out_tdata[i], out_expected[b][i][t]));
          end
          if (b == 0 && out_tdata[i] !== rx_samples[0][i][t]) begin
            fail($sformatf("link %0d block 0 sample %0d: %h is not the receive sample %h", i, t,
                           out_tdata[i], rx_samples[0][i][t]));
          end
        end
        out_count[i] <= out_count[i] + 1;
      end
    end
  end

  // Broadcast: check every beat at the bank outputs against the model
  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      for (int i = 1; i < 4; i++) begin
        if (dut.link_bc_start[i] !== dut.link_bc_start[0] || dut.link_bc_valid[i] !== dut.link_bc_valid[0]
            || (dut.link_bc_valid[0] && (dut.link_bc_data[i] !== dut.link_bc_data[0]
                                         || dut.link_bc_addr[i] !== dut.link_bc_addr[0]))) begin
          fail($sformatf("bank %0d differs from bank 0", i));
        end
      end

      if (dut.mbist_hold && hold_cycle == 0) begin
        hold_cycle = cycle;
        $display("top_tb: HOLD at cycle %0d", cycle);
      end
      if (hold_cycle != 0 && cycle > hold_cycle + 4) begin
        if (dut.link_bc_start[0]) begin
          fail("block started during the hold");
        end
        if (ref_tready != 4'h0) begin
          fail("reference ready during the hold");
        end
      end

      if (dut.link_bc_start[0]) begin
        if (raw_block >= 0 && raw_count != 512) begin
          fail($sformatf("block %0d started after %0d raw beats", raw_block + 1, raw_count));
        end
        if (dut.link_bc_valid[0]) begin
          fail("bc_start with bc_valid");
        end
        if (dut.link_bc_ref[0] !== 2'(starts)) begin
          fail($sformatf("block %0d started with bc_ref %0d", starts, dut.link_bc_ref[0]));
        end
        if (starts <= MAX_BLOCKS) begin
          start_cycle[starts] = cycle;
        end
        $display("top_tb: block %0d starts at cycle %0d", starts, cycle);
        starts++;
        raw_block++;
        raw_count = 0;
        foreach (raw_seen[j, a]) raw_seen[j][a] = 1'b0;
      end

      // Track how long every link has shown sts_w_ready
      if (!(&dut.link_sts_w_ready)) begin
        w_ready_since = cycle + 1;
      end

      if (dut.link_bc_valid[0] && !dut.link_bc_norm[0]) begin
        automatic int j = int'(dut.link_bc_ref[0]);
        automatic int a = int'(dut.link_bc_addr[0]);
        automatic int k0 = (a & 64) * 2 + (a & 63);
        automatic int j_order;
        automatic int a_order;

        // Part 1 sends references jb to jb+2 word by word, part 2 reference jb+3 in pair order
        if (raw_count < 384) begin
          j_order = (raw_block + raw_count % 3) % 4;
          a_order = raw_count / 3;
        end else begin
          j_order = (raw_block + 3) % 4;
          a_order = pair_word(raw_count - 384);
        end
        if (raw_block < 0 || raw_block >= blocks) begin
          fail("raw beat outside a block");
        end else begin
          if (j != j_order || a != a_order) begin
            fail($sformatf("raw beat %0d of block %0d: ref %0d word %0d, expected ref %0d word %0d",
                           raw_count, raw_block, j, a, j_order, a_order));
          end

          // Part 2 must wait for sts_w_ready of every link, which reaches the
          // bank outputs through the arrival flop, the pass control and the S
          // SRAM read, so ready must have held for at least three cycles.
          if (raw_count == 384 && cycle - w_ready_since < 3) begin
            fail($sformatf("part 2 of block %0d reached the links %0d cycles after every sts_w_ready",
                           raw_block, cycle - w_ready_since));
          end
          if (raw_count == 0 && last_norm_cycle >= 0 && cycle - last_norm_cycle < XF_LAT + 1) begin
            fail($sformatf("first raw beat of block %0d only %0d cycles after the last normalized beat",
                           raw_block, cycle - last_norm_cycle));
          end
          if (raw_seen[j][a]) begin
            fail($sformatf("raw beat ref %0d word %0d sent twice", j, a));
          end
          raw_seen[j][a] = 1'b1;
          if (dut.link_bc_data[0] !== {raw_expected[raw_block][j][k0 + 64], raw_expected[raw_block][j][k0]}) begin
            fail($sformatf("raw beat block %0d ref %0d word %0d: %h, model %h%h", raw_block, j, a,
                           dut.link_bc_data[0], raw_expected[raw_block][j][k0 + 64],
                           raw_expected[raw_block][j][k0]));
          end
        end
        raw_count++;
      end

      if (dut.link_bc_valid[0] && dut.link_bc_norm[0]) begin
        automatic int j = int'(dut.link_bc_ref[0]);
        automatic int a = int'(dut.link_bc_addr[0]);
        automatic int k0 = (a & 64) * 2 + (a & 63);
        if (norm_block >= blocks || norm_block > raw_block || (norm_block == raw_block && raw_count != 512)) begin
          fail("normalized beat before the raw pass of its block ended");
        end else begin
          if (j != (norm_block + norm_count / 128) % 4 || a != pair_word(norm_count % 128)) begin
            fail($sformatf("normalized beat %0d of block %0d: ref %0d word %0d", norm_count, norm_block, j, a));
          end
          if (cycle - last_norm_cycle < 2) begin
            fail("normalized beats closer than two cycles");
          end
          if (dut.link_bc_data[0] !== {norm_expected[norm_block][j][k0 + 64], norm_expected[norm_block][j][k0]}
              || int'(dut.link_bc_exp0[0]) != exp_expected[norm_block][k0]
              || int'(dut.link_bc_exp1[0]) != exp_expected[norm_block][k0 + 64]) begin
            fail($sformatf("normalized beat block %0d ref %0d word %0d: %h n %0d %0d, model %h%h n %0d %0d",
                           norm_block, j, a, dut.link_bc_data[0], dut.link_bc_exp0[0], dut.link_bc_exp1[0],
                           norm_expected[norm_block][j][k0 + 64], norm_expected[norm_block][j][k0],
                           exp_expected[norm_block][k0], exp_expected[norm_block][k0 + 64]));
          end
        end
        last_norm_cycle = cycle;
        norm_count++;
        if (norm_count == 512) begin
          $display("top_tb: normalized pass of block %0d ends at cycle %0d", norm_block, cycle);
          norm_block++;
          norm_count = 0;
        end
      end
    end
  end

  // Watchdog
  always_ff @(posedge clk) begin
    if (cycle > longint'(timeout)) begin
      $display("top_tb: timed out at cycle %0d, outputs %0d %0d %0d %0d of %0d", cycle,
               out_count[0], out_count[1], out_count[2], out_count[3], blocks * 128);
      $display("BENCH FAIL");
      $fatal(1, "top_tb: timeout");
    end
  end

  initial begin
    logic [31:0] value;
    longint gap;
    longint gap_min;
    longint gap_max;
    longint gap_mean;
    int     last;

    if (!$value$plusargs("blocks=%d", blocks)) blocks = 8;
    if (!$value$plusargs("adapt=%d", adapt)) adapt = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bist=%d", bist)) bist = 0;
    if (blocks > MAX_BLOCKS) blocks = MAX_BLOCKS;
    timeout = (LANES == 3 ? 4000 : 7000) * blocks + 4000;
    void'($urandom(seed));
    foreach (out_count[i]) out_count[i] = 0;
    ref_tvalid = '0;
    rx_tvalid = '0;
    ref_tdata = '0;
    rx_tdata = '0;

    $display("top_tb: LANES %0d, %0d blocks, adaptation %0d, BIST %0d, seed %0d", LANES, blocks, adapt, bist, seed);
    prepare();
    $display("top_tb: model ready");

    // Reset every domain. Let the reset synchronizers settle high first, so
    // that their outputs fall and every asynchronous reset sees an edge.
    // Judge nothing before it, because INIT=2 starts the design from a
    // random state.
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b0;
    reset_applied = 1'b1;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    if (adapt == 0) begin
      reg_write(12'h004, 32'h1);
      $display("top_tb: adaptation off");
    end

    if (bist != 0) begin
      run_bist();
    end else begin
      // Wait for every output of every block
      wait (out_count[0] == blocks * 128 && out_count[1] == blocks * 128
            && out_count[2] == blocks * 128 && out_count[3] == blocks * 128);
      repeat (20) @(posedge clk);

      // Check the counters
      reg_read(12'h024, value);
      if (value != 32'(starts)) begin
        fail($sformatf("BLOCKS reads %0d, %0d starts seen", value, starts));
      end
      reg_read(12'h020, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("STATUS reads %h", value));
      end
      reg_read(12'h028, value);
      $display("top_tb: STALLS reads %0d", value);

      // Measure the block period in steady state
      // Single gaps vary by about 100 cycles from block to block, so hold
      // the mean gap over the steady blocks to the limit.
      gap_min = 0;
      gap_max = 0;
      last = starts - 1 < MAX_BLOCKS ? starts - 1 : MAX_BLOCKS;
      for (int b = STEADY_FROM + 1; b <= last; b++) begin
        gap = start_cycle[b] - start_cycle[b - 1];
        if (gap_max == 0 || gap > gap_max) gap_max = gap;
        if (gap_min == 0 || gap < gap_min) gap_min = gap;
      end
      gap_mean = last > STEADY_FROM ? (start_cycle[last] - start_cycle[STEADY_FROM]) / (last - STEADY_FROM) : 0;
      $display("top_tb: cycles between block starts from block %0d: %0d to %0d, mean %0d", STEADY_FROM,
               gap_min, gap_max, gap_mean);
      if (gap_mean == 0 || gap_mean > 3200) begin
        fail($sformatf("mean block period %0d is not within 3,200 cycles", gap_mean));
      end
    end

    if (errors == 0) begin
      $display("PASS top_tb blocks %0d adapt %0d bist %0d", blocks, adapt, bist);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

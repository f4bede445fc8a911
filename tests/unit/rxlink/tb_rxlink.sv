// Receive-link unit testbench

`timescale 1ns / 1ps

module tb_rxlink #(
  parameter int BLOCKS_PLAIN = 2,
  parameter int BLOCKS_ADAPT = 8,
  parameter int BLOCKS_STRESS = 2,
  parameter int NORM_EXTRA = 6
);
  import rxlink_model::*;
  import xform_pkg::*;

  localparam int BLOCKS = BLOCKS_PLAIN + BLOCKS_ADAPT + BLOCKS_STRESS;
  localparam int MU = 10;
  localparam int POWER_CYCLES = 530;

  logic        clk;
  logic        rst_n;
  logic        bc_start;
  logic        bc_valid;
  logic        bc_norm;
  logic [1:0]  bc_ref;
  logic [6:0]  bc_addr;
  logic [63:0] bc_data;
  logic [5:0]  bc_exp0;
  logic [5:0]  bc_exp1;
  logic        cfg_adapt;
  logic [4:0]  cfg_mu;
  logic        sts_ready;
  logic        sts_rx_full;
  logic        sts_out_room;
  logic        sts_e_ready;
  logic        sts_idle;
  logic        sts_w_ready;
  logic        mbist_hold;
  logic        mbist_run;
  logic        mbist_done;
  logic [5:0]  mbist_fail;
  logic [15:0] scan_out;
  logic [31:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic [31:0] out_tdata;
  logic        out_tvalid;
  logic        out_tready;

  rxlink u_dut (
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
    .cfg_mu      (cfg_mu),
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
    .out_tready  (out_tready)
  );

  // Stimulus of every block
  vec_t   x [BLOCKS][4];
  vec_t   xn [BLOCKS][4];
  int     exponent [BLOCKS][256];
  int     d_re [BLOCKS][128];
  int     d_im [BLOCKS][128];
  link_t  model;
  int     expect_re [$];
  int     expect_im [$];
  int     errors;
  int     cycle;
  int     received;
  int     model_mu;
  int     hold_cycle;
  logic   late_rx;

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] pack(cpx_t v);
    return {16'(v.im), 16'(v.re)};
  endfunction

  // Make up the block data
  task automatic make_blocks();
    for (int b = 0; b < BLOCKS; b++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 256; k++) begin
          x[b][j][k].re = $urandom_range(8191) - 4096;
          x[b][j][k].im = $urandom_range(8191) - 4096;
          xn[b][j][k].re = $urandom_range(8191) - 4096;
          xn[b][j][k].im = $urandom_range(8191) - 4096;
        end
      end
      // The last blocks take large steps, so that the steps and weights saturate
      for (int k = 0; k < 256; k++) begin
        if (b < BLOCKS_PLAIN + BLOCKS_ADAPT) begin
          exponent[b][k] = 16 + $urandom_range(8);
        end else begin
          exponent[b][k] = $urandom_range(4);
        end
      end
      for (int t = 0; t < 128; t++) begin
        d_re[b][t] = $urandom_range(16383) - 8192;
        d_im[b][t] = $urandom_range(16383) - 8192;
      end
    end
  endtask

  // Receive source, with random gaps
  int rx_sent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sent <= 0;
      rx_tvalid <= 1'b0;
      rx_tdata <= '0;
    end else begin
      automatic int next;
      next = rx_sent;
      if (rx_tvalid && rx_tready) begin
        next = rx_sent + 1;
      end
      rx_sent <= next;
      if ((!rx_tvalid || rx_tready) && (next < BLOCKS * 128)) begin
        rx_tvalid <= ($urandom_range(3) != 0);
        rx_tdata <= {16'(d_im[next / 128][next % 128]), 16'(d_re[next / 128][next % 128])};
      end else if (next >= BLOCKS * 128) begin
        rx_tvalid <= 1'b0;
      end
    end
  end

  // No receive transfer a few cycles after the hold
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_rx <= 1'b0;
    end else if (mbist_hold && (cycle > hold_cycle + 4) && rx_tvalid && rx_tready) begin
      late_rx <= 1'b1;
    end
  end

  // Output sink and scoreboard
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tready <= 1'b0;
      received <= 0;
    end else begin
      out_tready <= ($urandom_range(2) != 0);
      if (out_tvalid && out_tready) begin
        if (expect_re.size() == 0) begin
          $error("sample %0d arrived with nothing expected", received);
          errors++;
        end else begin
          automatic int want_re = expect_re.pop_front();
          automatic int want_im = expect_im.pop_front();
          if ((16'(want_re) != out_tdata[15:0]) || (16'(want_im) != out_tdata[31:16])) begin
            if (errors < 20) begin
              $error("block %0d sample %0d: got (%0d, %0d), expected (%0d, %0d)", received / 128,
                     received % 128, $signed(out_tdata[15:0]), $signed(out_tdata[31:16]), want_re, want_im);
            end
            errors++;
          end
        end
        received <= received + 1;
        if ((received % 128) == 127) begin
          $display("[%0d] block %0d received", cycle, received / 128);
        end
      end
    end
  end

  // Trace of each block, in cycles from its bc_start
  int   block_start;
  int   block_number;
  int   last_norm_beat;
  int   start_gap [BLOCKS];
  int   corrected_row;
  int   correction_end;
  int   job_name;
  logic e_ready_seen;
  logic w_ready_seen;
  logic raw_seen;
  logic norm_seen;

  initial begin
    block_number = -1;
    corrected_row = -1;
  end

  function automatic string job_text(int job);
    case (job)
      1:       return "J1";
      2:       return "J2";
      3:       return "J3";
      default: return "J4";
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      block_number <= -1;
      corrected_row <= -1;
    end else begin
      e_ready_seen <= sts_e_ready;
      w_ready_seen <= sts_w_ready;
      raw_seen <= bc_valid && !bc_norm;
      norm_seen <= bc_valid && bc_norm;
      if (bc_start) begin
        if (block_number >= 0) begin
          start_gap[block_number] = cycle - block_start;
        end
        block_number <= block_number + 1;
        block_start <= cycle;
        $display("[%0d] TRACE block %0d bc_start, %0d cycles after the one before", cycle, block_number + 1,
                 (block_number >= 0) ? cycle - block_start : 0);
      end
      if (u_dut.bc_valid_q && !u_dut.bc_norm_q && (u_dut.u_seq.raw_count == 9'd0)) begin
        $display("[%0d] TRACE %0d part 1 first beat", cycle, cycle - block_start);
      end
      if (u_dut.bc_valid_q && !u_dut.bc_norm_q && (u_dut.u_seq.raw_count == 9'd383)) begin
        $display("[%0d] TRACE %0d part 1 last beat", cycle, cycle - block_start);
      end
      if (u_dut.bc_valid_q && !u_dut.bc_norm_q && (u_dut.u_seq.raw_count == 9'd384)) begin
        $display("[%0d] TRACE %0d part 2 first beat", cycle, cycle - block_start);
      end
      if (u_dut.bc_valid_q && !u_dut.bc_norm_q && (u_dut.u_seq.raw_count == 9'd511)) begin
        $display("[%0d] TRACE %0d part 2 last beat", cycle, cycle - block_start);
      end
      if (u_dut.bc_valid_q && u_dut.bc_norm_q && (u_dut.u_seq.norm_count == 9'd0)) begin
        $display("[%0d] TRACE %0d normalized pass first beat", cycle, cycle - block_start);
      end
      if (u_dut.bc_valid_q && u_dut.bc_norm_q && (u_dut.u_seq.norm_count == 9'd511)) begin
        $display("[%0d] TRACE %0d normalized pass last beat", cycle, cycle - block_start);
      end
      if (u_dut.job_start) begin
        if (u_dut.job_dst == XD_ERROR) begin
          job_name = 1;
        end else if (u_dut.job_dst == XD_NATURAL) begin
          job_name = 2;
        end else if (u_dut.job_dst == XD_UPPER) begin
          job_name = 3;
        end else begin
          job_name = 4;
        end
        $display("[%0d] TRACE %0d %s start", cycle, cycle - block_start, job_text(job_name));
      end
      if (u_dut.xf_done) begin
        $display("[%0d] TRACE %0d %s end", cycle, cycle - block_start, job_text(job_name));
      end
      if (sts_e_ready && !e_ready_seen) begin
        $display("[%0d] TRACE %0d sts_e_ready rises", cycle, cycle - block_start);
      end
      if (!sts_w_ready && w_ready_seen) begin
        $display("[%0d] TRACE %0d sts_w_ready falls", cycle, cycle - block_start);
      end
      if (sts_w_ready && !w_ready_seen) begin
        $display("[%0d] TRACE %0d sts_w_ready rises", cycle, cycle - block_start);
      end
      if (u_dut.correction_start) begin
        $display("[%0d] TRACE %0d correction start", cycle, cycle - block_start);
      end
      if (u_dut.correction_done) begin
        $display("[%0d] TRACE %0d correction end", cycle, cycle - block_start);
        corrected_row <= u_dut.norm_jb;
        correction_end <= cycle;
      end
      if ((corrected_row >= 0) && bc_valid && !bc_norm && (bc_ref == 2'(corrected_row))) begin
        $display("[%0d] TRACE row %0d filtered again %0d cycles after its correction", cycle,
                 corrected_row, cycle - correction_end);
        corrected_row <= -1;
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_bus();
    bc_start = 1'b0;
    bc_valid = 1'b0;
    bc_norm = 1'b0;
  endtask

  task automatic start_block(int b);
    int e_re [128];
    int e_im [128];
    int changed;
    cfg_adapt = (b >= BLOCKS_PLAIN);
    cfg_mu = 5'(MU);
    bc_start = 1'b1;
    bc_ref = 2'(b % 4);
    model.run_block(x[b], xn[b], exponent[b], d_re[b], d_im[b], b % 4, cfg_adapt, model_mu, e_re, e_im);
    changed = 0;
    for (int t = 0; t < 128; t++) begin
      expect_re.push_back(e_re[t]);
      expect_im.push_back(e_im[t]);
      if ((e_re[t] != d_re[b][t]) || (e_im[t] != d_im[b][t])) begin
        changed++;
      end
    end
    $display("[%0d] block %0d starts, jb %0d, adapt %0d, filter changes %0d of 128 samples",
             cycle, b, b % 4, cfg_adapt, changed);

    // With zero weights the output must equal the input
    if ((b <= BLOCKS_PLAIN) && (changed != 0)) begin
      $error("block %0d filters with zero weights, yet its output differs from its input", b);
      errors++;
    end
  endtask

  function automatic bit can_start();
    return sts_ready && sts_rx_full && sts_out_room;
  endfunction

  // Every fourth block has gaps between its beats, the others run at full rate
  function automatic bit sparse(int b);
    return (b % 4) == 2;
  endfunction

  // Gap before the next raw beat: none where the top runs at full rate
  task automatic beat_gap(bit dense);
    if (!dense) begin
      repeat ($urandom_range(3)) step();
    end
  endtask

  task automatic raw_beat(int b, int j, int a);
    bc_valid = 1'b1;
    bc_norm = 1'b0;
    bc_ref = 2'(j);
    bc_addr = 7'(a);
    bc_data = {pack(x[b][j][{a[6], 1'b1, a[5:0]}]), pack(x[b][j][{a[6], 1'b0, a[5:0]}])};
    step();
    idle_bus();
  endtask

  // Raw pass part 1: references jb to jb + 2, word by word
  task automatic raw_part1(int b, bit dense);
    for (int a = 0; a < 128; a++) begin
      for (int r = 0; r < 3; r++) begin
        raw_beat(b, (b + r) % 4, a);
        beat_gap(dense);
      end
    end
  endtask

  // Raw pass part 2: reference jb + 3 in pair order, once sts_w_ready is seen
  task automatic raw_part2(int b, bit dense);
    int waited;
    waited = 0;
    while (!sts_w_ready) begin
      step();
      waited++;
      if (waited > 20000) begin
        $error("block %0d: sts_w_ready stayed low", b);
        errors++;
        break;
      end
    end
    for (int c = 0; c < 128; c++) begin
      raw_beat(b, (b + 3) % 4, 64 * (c % 2) + c / 2);
      if (c != 127) begin
        beat_gap(dense);
      end
    end
  endtask

  // Normalized pass, each reference in pair order, at most a beat every two cycles
  task automatic norm_pass(int b, bit dense);
    for (int r = 0; r < 4; r++) begin
      int j;
      j = (b + r) % 4;
      for (int c = 0; c < 128; c++) begin
        int a;
        a = 64 * (c % 2) + c / 2;
        bc_valid = 1'b1;
        bc_norm = 1'b1;
        bc_ref = 2'(j);
        bc_addr = 7'(a);
        bc_data = {pack(xn[b][j][{a[6], 1'b1, a[5:0]}]), pack(xn[b][j][{a[6], 1'b0, a[5:0]}])};
        bc_exp0 = 6'(exponent[b][{a[6], 1'b0, a[5:0]}]);
        bc_exp1 = 6'(exponent[b][{a[6], 1'b1, a[5:0]}]);
        last_norm_beat = cycle;
        step();
        idle_bus();
        if ((r != 3) || (c != 127)) begin
          repeat (dense ? 1 : 1 + $urandom_range(NORM_EXTRA)) step();
        end
      end
    end
  endtask

  // One block as the top sends it, from bc_start to the last normalized beat
  task automatic send_block(int b, bit dense, bit hold_before_norm);
    int raw_end;
    while (!can_start()) begin
      step();
    end
    start_block(b);
    step();
    idle_bus();

    // The first raw beat trails the last normalized one by at least XF_LAT + 1 cycles
    while (cycle < last_norm_beat + XF_LAT + 1) begin
      step();
    end
    if (!dense) begin
      repeat ($urandom_range(10)) step();
    end
    raw_part1(b, dense);
    raw_part2(b, dense);
    raw_end = cycle;

    // The top's power update runs before the normalized pass
    while (!sts_e_ready || (cycle < raw_end + POWER_CYCLES)) begin
      step();
    end
    if (hold_before_norm) begin
      mbist_hold = 1'b1;
      hold_cycle = cycle;
      $display("[%0d] BIST hold raised, %0d samples received so far", cycle, received);
    end
    norm_pass(b, dense);
  endtask

  // Block time in steady state: the blocks with adaptation that run at full rate
  task automatic report_block_time();
    int largest;
    largest = 0;
    for (int b = BLOCKS_PLAIN + 1; b < BLOCKS - 1; b++) begin
      if (!sparse(b) && !sparse(b - 1) && (start_gap[b] > largest)) begin
        largest = start_gap[b];
      end
    end
    $display("[%0d] largest block time at full rate with adaptation: %0d cycles", cycle, largest);
  endtask

  // Weights against the model
  task automatic check_weights();
    int bad;
    longint largest;
    bad = 0;
    largest = 0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 256; k++) begin
        logic [63:0] word;
        logic [8:0] addr;
        addr = {2'(j), k[7], k[5:0]};
        if (k[6]) begin
          word = u_dut.u_wmem1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
        end else begin
          word = u_dut.u_wmem0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
        end
        if (model.w_re[j][k] > largest) begin
          largest = model.w_re[j][k];
        end
        if (-model.w_re[j][k] > largest) begin
          largest = -model.w_re[j][k];
        end
        if ((word[31:0] !== 32'(model.w_re[j][k])) || (word[63:32] !== 32'(model.w_im[j][k]))) begin
          if (bad < 10) begin
            $error("weight j %0d k %0d: got (%0d, %0d), expected (%0d, %0d)", j, k,
                   $signed(word[31:0]), $signed(word[63:32]), model.w_re[j][k], model.w_im[j][k]);
          end
          bad++;
        end
      end
    end
    $display("weights checked, %0d of 1024 differ, largest |W| %0d", bad, largest);
    errors += bad;
  endtask

  initial begin
    int wait_cycles;
    init();
    model = new();

    // A run with +break_model checks the checks: the model takes a wrong step size
    model_mu = MU;
    if ($test$plusargs("break_model")) begin
      model_mu = MU + 1;
      $display("model step size deliberately wrong, this run must fail");
    end
    make_blocks();
    errors = 0;
    cycle = 0;
    correction_end = 0;
    idle_bus();
    bc_ref = '0;
    bc_addr = '0;
    bc_data = '0;
    bc_exp0 = '0;
    bc_exp1 = '0;
    cfg_adapt = 1'b0;
    cfg_mu = '0;
    mbist_hold = 1'b0;
    mbist_run = 1'b0;

    // Give the reset a falling edge, which every simulator sees
    rst_n = 1'b1;
    #2;
    rst_n = 1'b0;
    repeat (10) step();
    rst_n = 1'b1;

    wait_cycles = 0;
    while (!sts_ready) begin
      step();
      wait_cycles++;
    end
    $display("[%0d] clear done after %0d cycles", cycle, wait_cycles);

    // Memory BIST is requested while the last block streams out
    last_norm_beat = -100;
    for (int b = 0; b < BLOCKS; b++) begin
      send_block(b, !sparse(b), b == BLOCKS - 1);
    end
    report_block_time();

    // The last block completes its weight update under the hold
    wait_cycles = 0;
    while (!sts_idle && (wait_cycles < 20000)) begin
      step();
      wait_cycles++;
    end
    if (!sts_idle) begin
      $error("the link never went idle under the BIST hold");
      errors++;
    end
    repeat (100) step();
    if (out_tvalid || rx_tready) begin
      $error("a stream is still open under the BIST hold");
      errors++;
    end
    if (received < (BLOCKS - 1) * 128) begin
      $error("only %0d samples arrived before the last block", received);
      errors++;
    end
    $display("[%0d] idle under the hold, %0d samples of the last block were sent, the rest is discarded",
             cycle, received - (BLOCKS - 1) * 128);
    expect_re.delete();
    expect_im.delete();
    check_weights();

    // Run March C- on the six SRAMs
    mbist_run = 1'b1;
    wait_cycles = 0;
    while (!mbist_done && (wait_cycles < 40000)) begin
      step();
      wait_cycles++;
    end
    if (!mbist_done || (mbist_fail != 6'd0)) begin
      $error("memory BIST: done %0d, fail %b after %0d cycles", mbist_done, mbist_fail, wait_cycles);
      errors++;
    end else begin
      $display("[%0d] memory BIST passed in %0d cycles", cycle, wait_cycles);
    end
    if (out_tvalid || rx_tready || late_rx) begin
      $error("a stream moved during the test");
      errors++;
    end

    // Reset, and check that a plain block passes again
    rst_n = 1'b0;
    mbist_hold = 1'b0;
    mbist_run = 1'b0;
    repeat (10) step();
    rst_n = 1'b1;
    model = new();
    while (!sts_ready) begin
      step();
    end
    while (!can_start()) begin
      step();
    end
    last_norm_beat = -100;
    send_block(0, 1'b1, 1'b0);
    wait_cycles = 0;
    while (!(sts_idle && (received == 128)) && (wait_cycles < 20000)) begin
      step();
      wait_cycles++;
    end
    if (received != 128) begin
      $error("after the reset only %0d of 128 samples arrived", received);
      errors++;
    end
    if (late_rx) begin
      $error("the receive stream took a sample under the BIST hold");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rxlink unit test, %0d blocks, BIST and a block after reset", BLOCKS);
    end else begin
      $error("FAIL rxlink unit test, %0d errors", errors);
    end
    $finish;
  end

endmodule

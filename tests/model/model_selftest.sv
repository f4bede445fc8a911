// Reference model self-test

module model_selftest;

  import tormentil_model_pkg::*;
  import tormentil_tb_pkg::*;

  localparam real PI = 3.14159265358979323846;

  tormentil_model model;
  random_source random;
  int failures = 0;
  int mu_values[] = '{10, 4, 3, 2, 1, 0};

  real dft_cos[256];
  real dft_sin[256];
  int input_re[256];
  int input_im[256];
  real expect_re[256];
  real expect_im[256];

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("MODEL FAIL %s", message);
      failures++;
    end
  endtask

  // Floating-point DFT of input_* into expect_*, natural order
  task automatic reference_dft(bit inverse, real scale);
    real sum_re, sum_im, sine;
    int e;
    for (int k = 0; k < 256; k++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int t = 0; t < 256; t++) begin
        e = (k * t) % 256;
        sine = inverse ? dft_sin[e] : -dft_sin[e];
        sum_re += input_re[t] * dft_cos[e] - input_im[t] * sine;
        sum_im += input_re[t] * sine + input_im[t] * dft_cos[e];
      end
      expect_re[k] = sum_re * scale;
      expect_im[k] = sum_im * scale;
    end
  endtask

  // Compare the work region (position p holds bin rev4(p)) with expect_*
  task automatic compare_transform(string name, real max_allowed, real rms_allowed);
    real error, largest, squares, rms;
    largest = 0.0;
    squares = 0.0;
    for (int p = 0; p < 256; p++) begin
      error = model.work_re[p] - expect_re[rev4(p)];
      squares += error * error;
      if (error < 0.0)
        error = -error;
      if (error > largest)
        largest = error;
      error = model.work_im[p] - expect_im[rev4(p)];
      squares += error * error;
      if (error < 0.0)
        error = -error;
      if (error > largest)
        largest = error;
    end
    rms = $sqrt(squares / 512.0);
    $display("  %s: max error %0.2f LSB, rms %0.2f LSB", name, largest, rms);
    check(largest <= max_allowed && rms <= rms_allowed, $sformatf("%s outside %0.1f / %0.1f LSB", name, max_allowed, rms_allowed));
  endtask

  task automatic load_random(int level);
    for (int p = 0; p < 256; p++) begin
      input_re[p] = random.range(-level, level);
      input_im[p] = random.range(-level, level);
      model.work_re[p] = input_re[p];
      model.work_im[p] = input_im[p];
    end
  endtask

  // Run blocks of channel traffic and return the residual in dB per block
  task automatic converge(int mu, int blocks, int silent_reference, int silent_blocks, output real residual_db[]);
    traffic_source traffic;
    block_config_t config_value;
    real received, cancelled;
    traffic = new(7);
    traffic.silent_reference = silent_reference;
    traffic.silent_blocks = silent_blocks;
    model.reset();
    config_value = default_config();
    config_value.mu = mu;
    residual_db = new[blocks];
    for (int b = 0; b < blocks; b++) begin
      traffic.next_block();
      model.reference_in = traffic.reference_words;
      model.receive_in = traffic.receive_words;
      model.run_block(config_value);
      received = 0.0;
      cancelled = 0.0;
      for (int i = 0; i < 4; i++) begin
        received += block_power(traffic.receive_words[i]);
        cancelled += block_power(model.cancelled_out[i]);
      end
      residual_db[b] = 10.0 * $log10(cancelled / received);
    end
  endtask

  initial begin
    real residual_db[];
    traffic_source traffic;

    model = new();
    random = new(1);
    for (int e = 0; e < 256; e++) begin
      dft_cos[e] = $cos(2.0 * PI * e / 256.0);
      dft_sin[e] = $sin(2.0 * PI * e / 256.0);
    end

    // Check twiddle table
    $display("twiddle table");
    check(model.twiddle_cos[0] == 16384 && model.twiddle_sin[0] == 0, "twiddle 0");
    check(model.twiddle_cos[64] == 0 && model.twiddle_sin[64] == 16384, "twiddle 64");
    check(model.twiddle_cos[32] == 11585 && model.twiddle_sin[32] == 11585, "twiddle 32");
    check(model.twiddle_cos[128] == -16384 && model.twiddle_sin[192] == -16384, "twiddle 128, 192");
    check(model.twiddle_cos[1] == 16379 && model.twiddle_sin[1] == 402, "twiddle 1");
    check(rev4(1) == 64 && rev4(27) == 228 && rev4(rev4(141)) == 141, "digit reversal");

    // Compare transforms with the floating-point DFT
    $display("transforms against the DFT");
    for (int trial = 0; trial < 4; trial++) begin
      load_random(20000);
      reference_dft(1'b0, 1.0 / 256.0);
      model.transform(1'b0, 1'b1);
      compare_transform($sformatf("forward scaled, trial %0d", trial), 2.0, 0.6);
    end
    // Without the shift, the rounding of each stage grows fourfold through the later stages
    for (int trial = 0; trial < 4; trial++) begin
      load_random(60);
      reference_dft(1'b1, 1.0);
      model.transform(1'b1, 1'b0);
      compare_transform($sformatf("inverse unscaled, trial %0d", trial), 12.0, 3.0);
    end
    for (int trial = 0; trial < 2; trial++) begin
      load_random(20000);
      reference_dft(1'b1, 1.0 / 256.0);
      model.transform(1'b1, 1'b1);
      compare_transform($sformatf("inverse scaled, trial %0d", trial), 2.0, 0.6);
    end
    for (int trial = 0; trial < 2; trial++) begin
      load_random(100);
      reference_dft(1'b0, 1.0);
      model.transform(1'b0, 1'b0);
      compare_transform($sformatf("forward unscaled, trial %0d", trial), 12.0, 3.0);
    end

    // Check a full-scale tone lands in one bin
    for (int p = 0; p < 256; p++) begin
      model.work_re[p] = model.twiddle_cos[(5 * p) % 256] * 2 - 1;
      model.work_im[p] = model.twiddle_sin[(5 * p) % 256] * 2 - 1;
    end
    model.transform(1'b0, 1'b1);
    check(model.work_re[rev4(5)] >= 32760 && model.work_re[rev4(5)] <= 32767, "full-scale tone in bin 5");

    // Check the round trip. The inverse has a gain of 16 in rms on the forward transform's
    // final rounding, so the error is several LSB by design.
    $display("forward scaled, then inverse unscaled");
    for (int trial = 0; trial < 4; trial++) begin
      load_random(8000);
      model.transform(1'b0, 1'b1);
      for (int p = 0; p < 256; p++) begin
        expect_re[p] = model.work_re[rev4(p)];
        expect_im[p] = model.work_im[rev4(p)];
      end
      for (int p = 0; p < 256; p++) begin
        model.work_re[p] = int'(expect_re[p]);
        model.work_im[p] = int'(expect_im[p]);
      end
      model.transform(1'b1, 1'b0);
      for (int p = 0; p < 256; p++) begin
        expect_re[p] = input_re[p];
        expect_im[p] = input_im[p];
      end
      compare_transform($sformatf("round trip, trial %0d", trial), 64.0, 8.0);
    end

    // Check that silence gives silence
    $display("zero input");
    model.reset();
    for (int j = 0; j < 4; j++)
      for (int t = 0; t < 128; t++) begin
        model.reference_in[j][t] = 0;
        model.receive_in[j][t] = 0;
      end
    for (int b = 0; b < 3; b++)
      model.run_block(default_config());
    for (int i = 0; i < 4; i++)
      for (int t = 0; t < 128; t++)
        check(model.cancelled_out[i][t] == 0, "zero input, zero output");

    // Check that block 0 passes the receive samples through, since the weights start at zero
    $display("first block after reset");
    traffic = new(3);
    traffic.next_block();
    model.reset();
    model.reference_in = traffic.reference_words;
    model.receive_in = traffic.receive_words;
    model.run_block(default_config());
    check(model.cancelled_out == traffic.receive_words, "block 0 output differs from the receive samples");

    // Check convergence of the canceller
    $display("convergence, leakage through six-tap channels");
    foreach (mu_values[m]) begin
      converge(mu_values[m], 150, -1, 0, residual_db);
      print_residual($sformatf("MU %0d", mu_values[m]), residual_db);
      if (mu_values[m] inside {2, 3})
        check(residual_db[99] <= -20.0, $sformatf("MU %0d short of 20 dB after 100 blocks", mu_values[m]));
    end

    // Start reference 3 from silence after the others converge
    $display("reference 3 silent for 16 blocks");
    converge(1, 40, 3, 16, residual_db);
    print_residual("MU 1", residual_db);
    foreach (residual_db[b])
      check(residual_db[b] <= 0.0, $sformatf("residual above the receive power in block %0d", b));
    check(residual_db[39] <= -20.0, "no convergence after reference 3 starts");

    if (failures == 0)
      $display("MODEL PASS");
    else
      $fatal(1, "MODEL FAIL, %0d checks", failures);
    $finish;
  end

  task automatic print_residual(string name, real residual_db[]);
    string line;
    line = "";
    for (int b = 9; b < residual_db.size(); b += 10)
      line = {line, $sformatf(" %6.1f", residual_db[b])};
    $display("  %s, residual in dB at blocks 10, 20, ...:%s", name, line);
  endtask

endmodule

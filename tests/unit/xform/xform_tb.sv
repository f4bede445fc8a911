// Transform engine unit testbench

module xform_tb import xform_pkg::*; #(
  parameter int LANES = 3,
  parameter bit TOP   = 1'b1
);

  timeunit 1ns;
  timeprecision 1ps;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               job_start;
  logic               job_inverse;
  logic               job_scaled;
  xf_src_t            job_src;
  logic [1:0]         job_src_region;
  logic               job_src_half;
  xf_dst_t            job_dst;
  logic [1:0]         job_dst_region;
  logic               job_dst_half;
  logic [1:0]         job_ref;
  logic               busy;
  logic               done;
  logic               hold_last;
  logic [XF_RESV-1:0] resv_a;
  logic [XF_RESV-1:0] resv_b;
  logic [3:0]         st_rd_en;
  logic [3:0][7:0]    st_rd_addr;
  logic [3:0][31:0]   st_rd_data;
  logic [3:0]         st_wr_en;
  logic [3:0][7:0]    st_wr_addr;
  logic [3:0][31:0]   st_wr_data;
  logic               sm_en;
  logic               sm_we;
  logic [8:0]         sm_addr;
  logic [63:0]        sm_wdata;
  logic [63:0]        sm_wmask;
  logic [63:0]        sm_rdata;
  logic               beat_valid;
  logic [1:0]         beat_ref;
  logic [6:0]         beat_addr;
  logic [63:0]        beat_data;

  always #4 clk = ~clk;

  xform #(
    .LANES (LANES),
    .TOP   (TOP)
  ) dut (.*);

  // The forward scaled transform leaves about 0.4 LSB rms of rounding noise
  // in every bin, and the unscaled inverse sums 256 bins, so the round trip
  // error is about 6.5 LSB rms. Rounding half up also leaves a bias of about
  // 1/8 LSB in every bin, which the inverse adds up at sample 0 (about 32
  // LSB), so that sample is held to its own limit.
  localparam real ROUND_TRIP_RMS   = 10.0;
  localparam int  ROUND_TRIP_FIRST = 80;
  localparam int  ROUND_TRIP_OTHER = 40;

  // Counters and settings of the running job
  int          errors = 0;
  longint      cycle = 0;
  int          resv_percent = 0;
  longint      hold_until = 0;
  logic        hold_noise = 1'b0;
  int          stage3_reads = 0;
  int          work_reads = 0;
  logic        hold_seen = 1'b0;
  logic        job_on = 1'b0;
  logic        last_write = 1'b0;
  logic [72:0] beats [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference store: region and index, independent of the engine's package
  function automatic int bank_of(input int index);
    return ((index & 3) + ((index >> 2) & 3) + ((index >> 4) & 3) + ((index >> 6) & 3)) & 3;
  endfunction

  function automatic int addr_of(input int region, input int index);
    return region * 64 + (index >> 2);
  endfunction

  // Four banks of 256 words and the S SRAM
  logic [31:0]      bank_mem [4][256];
  logic [63:0]      s_mem [512];
  logic [3:0][31:0] read_stage;
  logic [63:0]      s_read_stage;

  function automatic logic [31:0] store_word(input int region, input int index);
    return bank_mem[bank_of(index)][addr_of(region, index)];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 4; b++) begin
      read_stage[b] <= st_rd_en[b] ? bank_mem[b][st_rd_addr[b]] : 32'($urandom);
      st_rd_data[b] <= read_stage[b];
      if (st_wr_en[b]) begin
        bank_mem[b][st_wr_addr[b]] <= st_wr_data[b];
        if (st_rd_en[b] && st_rd_addr[b] == st_wr_addr[b]) begin
          fail($sformatf("bank %0d address %0d read and written in one cycle", b, st_rd_addr[b]));
        end
      end
    end
    s_read_stage <= (sm_en && !sm_we) ? s_mem[sm_addr] : {$urandom, $urandom};
    sm_rdata     <= s_read_stage;
    if (sm_en && sm_we) begin
      s_mem[sm_addr] <= (s_mem[sm_addr] & ~sm_wmask) | (sm_wdata & sm_wmask);
    end
  end

  // Announce reserved port cycles 16 cycles ahead
  always @(posedge clk) begin
    resv_a <= {($urandom_range(99) < resv_percent), resv_a[XF_RESV-1:1]};
    resv_b <= {($urandom_range(99) < resv_percent), resv_b[XF_RESV-1:1]};
  end

  // Port and handshake rules, every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (resv_a[0] && |st_rd_en) begin
        fail("port A read in a reserved cycle");
      end
      if (resv_b[0] && |st_wr_en) begin
        fail("port B write in a reserved cycle");
      end
      if (!TOP && (sm_en || beat_valid)) begin
        fail("S port driven without TOP");
      end
      if (beat_valid) begin
        if (!(sm_en && sm_we && sm_addr == {beat_ref, beat_addr} && sm_wdata == beat_data && sm_wmask == '1)) begin
          fail("raw beat without its S write");
        end
        beats.push_back({beat_ref, beat_addr, beat_data});
      end
      if (sm_en && sm_we && !beat_valid) begin
        fail("S write without a raw beat");
      end
      if (job_on && !busy && !done) begin
        fail("busy low before done");
      end
      if (done && busy) begin
        fail("busy high with done");
      end
      if (done && !last_write) begin
        fail("done not in the cycle after the last write");
      end
      if (done && (|st_wr_en || (sm_en && sm_we))) begin
        fail("write in the done cycle");
      end
      if (!job_on && (|st_rd_en || |st_wr_en || sm_en)) begin
        fail("port driven while idle");
      end
      last_write <= |st_wr_en || (sm_en && sm_we);
    end
  end

  // Stage 3 reads must never follow a cycle with hold_last high
  function automatic bit work_read();
    for (int b = 0; b < 4; b++) begin
      if (st_rd_en[b] && st_rd_addr[b][7:6] == 2'd0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && job_on && work_read()) begin
      work_reads <= work_reads + 1;
      if (work_reads >= stage3_reads && hold_seen) begin
        fail("stage 3 butterfly issued while hold_last was high");
      end
    end
    hold_seen <= hold_last;
    hold_last <= rst_n && (cycle < hold_until || hold_noise && $urandom_range(99) < 3);
  end

  // Reference model of one job, straight from the transform formulas
  int          cos_table [256];
  int          sin_table [256];
  logic [31:0] expect_store [4][256];
  logic [63:0] expect_s [512];
  logic [72:0] expect_beats [$];

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int rev4(input int position);
    return ((position & 3) << 6) | (((position >> 2) & 3) << 4) | (((position >> 4) & 3) << 2) | ((position >> 6) & 3);
  endfunction

  function automatic logic [31:0] pack(input longint re, input longint im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic longint re_of(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint im_of(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  task automatic build_tables();
    real angle;
    for (int e = 0; e < 256; e++) begin
      angle = 2.0 * 3.14159265358979323846 * e / 256.0;
      cos_table[e] = int'(16384.0 * $cos(angle));
      sin_table[e] = int'(16384.0 * $sin(angle));
    end
  endtask

  task automatic model_job(input xf_src_t src, input int src_region, input int src_half, input xf_dst_t dst,
                           input int dst_region, input int dst_half, input int ref_j, input bit inverse, input bit scaled);
    longint xr [256];
    longint xi [256];
    longint ar [4];
    longint ai [4];
    longint br [4];
    longint bi [4];
    longint cr;
    longint ci;
    longint wr;
    longint wi;
    logic [31:0] word;
    logic [31:0] stage2 [256];
    int quarter;
    int p [4];
    int e;
    int bin;
    int k0;

    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 256; i++) begin
        expect_store[r][i] = store_word(r, i);
      end
    end
    for (int a = 0; a < 512; a++) begin
      expect_s[a] = s_mem[a];
    end
    expect_beats.delete();

    // Input sequence
    for (int position = 0; position < 256; position++) begin
      case (src)
        XS_REGION: word = store_word(src_region, position);
        XS_HALF:   word = position < 128 ? 32'd0 : store_word(src_region, src_half * 128 + position - 128);
        default: begin
          if (position < 128) begin
            word = store_word(2 + ref_j / 2, (ref_j % 2) * 128 + position);
          end else begin
            word = (position - 128) < 64 ? s_mem[ref_j * 128 + (position - 128) % 64][31:0]
                                         : s_mem[ref_j * 128 + (position - 128) % 64][63:32];
          end
        end
      endcase
      xr[position] = re_of(word);
      xi[position] = im_of(word);
    end

    // New samples into the history
    if (src == XS_TOP) begin
      for (int t = 0; t < 128; t++) begin
        expect_store[2 + ref_j / 2][(ref_j % 2) * 128 + t] = t < 64 ? s_mem[ref_j * 128 + t % 64][31:0]
                                                                    : s_mem[ref_j * 128 + t % 64][63:32];
      end
    end

    // Four stages
    for (int s = 0; s < 4; s++) begin
      quarter = 1 << (2 * (3 - s));
      for (int g = 0; g < (1 << (2 * s)); g++) begin
        for (int n = 0; n < quarter; n++) begin
          for (int i = 0; i < 4; i++) begin
            p[i]  = g * 4 * quarter + n + i * quarter;
            ar[i] = xr[p[i]];
            ai[i] = xi[p[i]];
          end
          br[0] = (ar[0] + ar[2]) + (ar[1] + ar[3]);
          bi[0] = (ai[0] + ai[2]) + (ai[1] + ai[3]);
          br[2] = (ar[0] + ar[2]) - (ar[1] + ar[3]);
          bi[2] = (ai[0] + ai[2]) - (ai[1] + ai[3]);
          if (!inverse) begin
            br[1] = (ar[0] - ar[2]) + (ai[1] - ai[3]);
            bi[1] = (ai[0] - ai[2]) - (ar[1] - ar[3]);
            br[3] = (ar[0] - ar[2]) - (ai[1] - ai[3]);
            bi[3] = (ai[0] - ai[2]) + (ar[1] - ar[3]);
          end else begin
            br[1] = (ar[0] - ar[2]) - (ai[1] - ai[3]);
            bi[1] = (ai[0] - ai[2]) + (ar[1] - ar[3]);
            br[3] = (ar[0] - ar[2]) + (ai[1] - ai[3]);
            bi[3] = (ai[0] - ai[2]) - (ar[1] - ar[3]);
          end
          for (int i = 0; i < 4; i++) begin
            cr = scaled ? sat16(rnd(br[i], 2)) : sat16(br[i]);
            ci = scaled ? sat16(rnd(bi[i], 2)) : sat16(bi[i]);
            if (s < 3) begin
              e  = (i * n * (1 << (2 * s))) % 256;
              wr = longint'(cos_table[e]);
              wi = inverse ? longint'(sin_table[e]) : -longint'(sin_table[e]);
              xr[p[i]] = sat16(rnd(cr * wr - ci * wi, 14));
              xi[p[i]] = sat16(rnd(cr * wi + ci * wr, 14));
            end else begin
              xr[p[i]] = cr;
              xi[p[i]] = ci;
            end
          end
        end
      end
      if (s == 2) begin
        for (int position = 0; position < 256; position++) begin
          stage2[position] = pack(xr[position], xi[position]);
        end
      end
    end

    // Work region after stage 2 (stage 3 adds to it only in place)
    for (int position = 0; position < 256; position++) begin
      expect_store[0][position] = stage2[position];
    end

    // Output bins
    case (dst)
      XD_INPLACE: begin
        for (int position = 0; position < 256; position++) begin
          expect_store[0][position] = pack(xr[position], xi[position]);
        end
      end
      XD_NATURAL: begin
        for (int k = 0; k < 256; k++) begin
          expect_store[dst_region][k] = pack(xr[rev4(k)], xi[rev4(k)]);
        end
      end
      XD_UPPER: begin
        for (int t = 0; t < 128; t++) begin
          bin = rev4(128 + t);
          expect_store[dst_region][dst_half * 128 + t] = pack(xr[bin], xi[bin]);
        end
      end
      XD_ERROR: begin
        for (int t = 0; t < 128; t++) begin
          bin  = rev4(128 + t);
          word = store_word(1, dst_half * 128 + t);
          expect_store[3][dst_half * 128 + t] = pack(sat16(re_of(word) - xr[bin]), sat16(im_of(word) - xi[bin]));
        end
      end
      default: begin
        for (int q = 0; q < 64; q++) begin
          for (int half = 0; half < 2; half++) begin
            int a;
            a  = half * 64 + (rev4(q) >> 2);
            k0 = half * 128 + (a % 64);
            expect_s[ref_j * 128 + a] = {pack(xr[rev4(k0 + 64)], xi[rev4(k0 + 64)]), pack(xr[rev4(k0)], xi[rev4(k0)])};
            expect_beats.push_back({2'(ref_j), 7'(a), expect_s[ref_j * 128 + a]});
          end
        end
      end
    endcase
  endtask

  // Fill the store and the S SRAM with samples of a random amplitude
  task automatic fill_random(input int shift);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        bank_mem[b][a] = {16'($signed(16'($urandom)) >>> shift), 16'($signed(16'($urandom)) >>> shift)};
      end
    end
    for (int a = 0; a < 512; a++) begin
      s_mem[a] = {16'($signed(16'($urandom)) >>> shift), 16'($signed(16'($urandom)) >>> shift),
                  16'($signed(16'($urandom)) >>> shift), 16'($signed(16'($urandom)) >>> shift)};
    end
  endtask

  // Run one job and compare every word of both memories
  task automatic run_job(input string name, input xf_src_t src, input int src_region, input int src_half,
                         input xf_dst_t dst, input int dst_region, input int dst_half, input int ref_j,
                         input bit inverse, input bit scaled, input int percent, input int hold,
                         output int cycles);
    longint start;
    int     mismatches;
    int     reads_before_stage3;

    model_job(src, src_region, src_half, dst, dst_region, dst_half, ref_j, inverse, scaled);
    reads_before_stage3 = (src != XS_TOP && src_region == 0) ? 192 : 128;
    beats.delete();

    @(negedge clk);
    resv_percent   = percent;
    hold_until     = cycle + longint'(hold);
    hold_noise     = percent != 0 || hold != 0;
    stage3_reads   = work_reads + reads_before_stage3;
    job_start      = 1'b1;
    job_inverse    = inverse;
    job_scaled     = scaled;
    job_src        = src;
    job_src_region = 2'(src_region);
    job_src_half   = 1'(src_half);
    job_dst        = dst;
    job_dst_region = 2'(dst_region);
    job_dst_half   = 1'(dst_half);
    job_ref        = 2'(ref_j);
    start = cycle;
    @(negedge clk);
    job_start      = 1'b0;
    job_on         = 1'b1;
    job_src_region = 2'($urandom);
    job_dst_region = 2'($urandom);
    job_ref        = 2'($urandom);
    if (!busy) begin
      fail("busy low in the cycle after job_start");
    end
    while (!done) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%s did not finish", name));
        $fatal(1, "time-out");
      end
    end
    cycles       = int'(cycle - start);
    job_on       = 1'b0;
    resv_percent = 0;

    mismatches = 0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 256; i++) begin
        if (store_word(r, i) !== expect_store[r][i]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s region %0d index %0d: %h, expected %h", name, r, i, store_word(r, i), expect_store[r][i]));
          end
        end
      end
    end
    for (int a = 0; a < 512; a++) begin
      if (s_mem[a] !== expect_s[a]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s S word %0d: %h, expected %h", name, a, s_mem[a], expect_s[a]));
        end
      end
    end
    if (beats.size() != expect_beats.size()) begin
      mismatches++;
      fail($sformatf("%s: %0d raw beats, expected %0d", name, beats.size(), expect_beats.size()));
    end else begin
      for (int i = 0; i < beats.size(); i++) begin
        if (beats[i] !== expect_beats[i]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s beat %0d: %h, expected %h", name, i, beats[i], expect_beats[i]));
          end
        end
      end
    end
    $display("%-8s src %-9s dst %-10s %s %s resv %2d%% hold %3d: %4d cycles, %0d mismatches", name, src.name(), dst.name(),
             inverse ? "inverse" : "forward", scaled ? "scaled  " : "unscaled", percent, hold, cycles, mismatches);
  endtask

  // Draw a legal job at random
  task automatic random_job(input int number);
    xf_src_t src;
    xf_dst_t dst;
    int      dst_region;
    int      cycles;
    int      percent;
    int      choices;

    choices = TOP ? 3 : 2;
    src = xf_src_t'($urandom_range(choices - 1));
    choices = TOP ? 5 : 4;
    dst = xf_dst_t'($urandom_range(choices - 1));
    dst_region = $urandom_range(3);
    if ((dst == XD_NATURAL || dst == XD_UPPER) && dst_region == 0) begin
      dst_region = 1 + $urandom_range(2);
    end
    case ($urandom_range(3))
      0:       percent = 0;
      1:       percent = 10;
      2:       percent = 30;
      default: percent = 60;
    endcase
    fill_random($urandom_range(3) == 0 ? 0 : $urandom_range(6));
    run_job($sformatf("random%0d", number), src, $urandom_range(3), $urandom_range(1), dst, dst_region,
            $urandom_range(1), $urandom_range(3), 1'($urandom), 1'($urandom), percent,
            $urandom_range(3) == 0 ? $urandom_range(400) : 0, cycles);
  endtask

  // Forward scaled, then inverse unscaled, back to the input
  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  task automatic round_trip();
    logic [31:0] original [256];
    longint      error_re;
    longint      error_im;
    longint      first;
    longint      worst;
    real         power;
    real         rms;
    int          cycles;

    fill_random(2);
    for (int i = 0; i < 256; i++) begin
      original[i] = store_word(2, i);
    end
    run_job("there", XS_REGION, 2, 0, XD_NATURAL, 1, 0, 0, 1'b0, 1'b1, 0, 0, cycles);
    run_job("back", XS_REGION, 1, 0, XD_NATURAL, 3, 0, 0, 1'b1, 1'b0, 0, 0, cycles);
    first = 0;
    worst = 0;
    power = 0.0;
    for (int i = 0; i < 256; i++) begin
      error_re = re_of(store_word(3, i)) - re_of(original[i]);
      error_im = im_of(store_word(3, i)) - im_of(original[i]);
      power += real'(error_re * error_re + error_im * error_im);
      if (i == 0) begin
        first = magnitude(error_re) > magnitude(error_im) ? magnitude(error_re) : magnitude(error_im);
      end else begin
        worst = magnitude(error_re) > worst ? magnitude(error_re) : worst;
        worst = magnitude(error_im) > worst ? magnitude(error_im) : worst;
      end
    end
    rms = $sqrt(power / 512.0);
    $display("round trip: rms error %.2f LSB, sample 0 %0d LSB, largest of the others %0d LSB", rms, first, worst);
    if (rms > ROUND_TRIP_RMS || first > longint'(ROUND_TRIP_FIRST) || worst > longint'(ROUND_TRIP_OTHER)) begin
      fail($sformatf("round trip error above %.0f LSB rms, %0d at sample 0 or %0d elsewhere",
                     ROUND_TRIP_RMS, ROUND_TRIP_FIRST, ROUND_TRIP_OTHER));
    end
  endtask

  // Feed one full-scale butterfly (stage 0, n = 32) and zeros elsewhere,
  // so that output 2 saturates to -32768 and its quarter turn must negate
  // it to 32767. The zeros keep later stages from hiding a wrong value
  // behind saturation.
  task automatic full_scale();
    int cycles;
    for (int i = 0; i < 256; i++) begin
      bank_mem[bank_of(i)][addr_of(2, i)] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      bank_mem[bank_of(32 + 64 * i)][addr_of(2, 32 + 64 * i)] = i % 2 == 0 ? 32'h80008000 : 32'h7fff7fff;
    end
    run_job("full", XS_REGION, 2, 0, XD_NATURAL, 1, 0, 0, 1'b0, 1'b0, 0, 0, cycles);
    run_job("full", XS_REGION, 2, 0, XD_NATURAL, 3, 0, 0, 1'b1, 1'b0, 0, 0, cycles);
  endtask

  initial begin
    int cycles;
    int jobs;

    if (!$value$plusargs("jobs=%d", jobs)) begin
      jobs = 60;
    end
    build_tables();
    rst_n       = 1'b0;
    job_start   = 1'b0;
    job_inverse = 1'b0;
    job_scaled  = 1'b0;
    job_src     = XS_REGION;
    job_src_region = 2'd0;
    job_src_half = 1'b0;
    job_dst     = XD_INPLACE;
    job_dst_region = 2'd0;
    job_dst_half = 1'b0;
    job_ref     = 2'd0;
    resv_a      = '0;
    resv_b      = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    $display("xform_tb: LANES %0d, TOP %0d", LANES, TOP);

    // Jobs of the design, no reservations
    fill_random(0);
    if (TOP) begin
      run_job("fft", XS_TOP, 0, 0, XD_SMEM, 0, 0, 2, 1'b0, 1'b1, 0, 0, cycles);
      $display("cycles fft %0d", cycles);
    end
    fill_random(1);
    run_job("J1", XS_REGION, 2, 0, XD_ERROR, 0, 1, 0, 1'b1, 1'b0, 0, 0, cycles);
    $display("cycles J1 %0d", cycles);
    fill_random(0);
    run_job("J2", XS_HALF, 3, 0, XD_NATURAL, 2, 0, 0, 1'b0, 1'b1, 0, 0, cycles);
    $display("cycles J2 %0d", cycles);
    fill_random(0);
    run_job("J3", XS_REGION, 0, 0, XD_UPPER, 1, 1, 0, 1'b1, 1'b1, 0, 0, cycles);
    $display("cycles J3 %0d", cycles);
    fill_random(4);
    run_job("J4", XS_HALF, 1, 1, XD_INPLACE, 0, 0, 0, 1'b0, 1'b0, 0, 0, cycles);
    $display("cycles J4 %0d", cycles);

    // The same under reservations and hold_last
    if (TOP) begin
      for (int j = 0; j < 4; j++) begin
        fill_random(0);
        run_job("fft", XS_TOP, 0, 0, XD_SMEM, 0, 0, j, 1'b0, 1'b1, 30, 200, cycles);
      end
    end
    fill_random(1);
    run_job("J1", XS_REGION, 2, 1, XD_ERROR, 0, 0, 0, 1'b1, 1'b0, 40, 0, cycles);
    fill_random(0);
    run_job("J2", XS_HALF, 3, 1, XD_NATURAL, 2, 0, 0, 1'b0, 1'b1, 40, 0, cycles);

    round_trip();
    full_scale();

    // Random legal jobs
    for (int n = 0; n < jobs; n++) begin
      random_job(n);
      repeat ($urandom_range(2)) @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASS xform_tb LANES %0d TOP %0d", LANES, TOP);
      $finish;
    end else begin
      $display("FAIL xform_tb LANES %0d TOP %0d: %0d errors", LANES, TOP, errors);
      $fatal(1, "xform_tb failed");
    end
  end

endmodule

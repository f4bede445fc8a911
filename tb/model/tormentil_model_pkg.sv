// Canceller reference model

package tormentil_model_pkg;

  typedef struct {
    bit     adapt;
    int     mu;
    int     alpha;
    longint delta;
  } block_config_t;

  function automatic block_config_t default_config();
    block_config_t config_value;
    config_value.adapt = 1'b1;
    config_value.mu    = 3;
    config_value.alpha = 3;
    config_value.delta = 256;
    return config_value;
  endfunction

  function automatic longint rnd(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  // Reverse the four base-4 digits of a position
  function automatic int rev4(int position);
    return ((position & 3) << 6) | (((position >> 2) & 3) << 4) |
           (((position >> 4) & 3) << 2) | ((position >> 6) & 3);
  endfunction

  function automatic int word_re(bit [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int word_im(bit [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic bit [31:0] make_word(longint re, longint im);
    bit [15:0] re_bits = 16'(re);
    bit [15:0] im_bits = 16'(im);
    return {im_bits, re_bits};
  endfunction

  class tormentil_model;

    // Twiddle table
    int twiddle_cos[256];
    int twiddle_sin[256];

    // Transform work region, by position
    int work_re[256];
    int work_im[256];

    // State kept across blocks
    int     history_re[4][128];
    int     history_im[4][128];
    longint bin_power[256];
    longint weight_re[4][4][256];
    longint weight_im[4][4][256];
    int     block_index;

    // Block inputs and outputs, one 32-bit stream word per sample
    bit [31:0] reference_in[4][128];
    bit [31:0] receive_in[4][128];
    bit [31:0] cancelled_out[4][128];

    // Results of the last block, by bin
    int spectrum_re[4][256];
    int spectrum_im[4][256];
    int normal_re[4][256];
    int normal_im[4][256];
    int normal_exponent[256];
    int normal_mantissa[256];

    function new();
      real angle;
      real scaled;
      for (int e = 0; e < 256; e++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(e) / 256.0;
        scaled = 16384.0 * $cos(angle);
        twiddle_cos[e] = round_away(scaled);
        scaled = 16384.0 * $sin(angle);
        twiddle_sin[e] = round_away(scaled);
      end
      reset();
    endfunction

    static function int round_away(real value);
      if (value >= 0.0)
        return int'($floor(value + 0.5));
      return -int'($floor(-value + 0.5));
    endfunction

    function void reset();
      for (int j = 0; j < 4; j++)
        for (int t = 0; t < 128; t++) begin
          history_re[j][t] = 0;
          history_im[j][t] = 0;
        end
      for (int k = 0; k < 256; k++)
        bin_power[k] = 0;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          for (int k = 0; k < 256; k++) begin
            weight_re[i][j][k] = 0;
            weight_im[i][j][k] = 0;
          end
      block_index = 0;
    endfunction

    // Radix-4 decimation in frequency, in place on the work region
    function void transform(bit inverse, bit scaled);
      int quarter;
      int groups;
      int base;
      int exponent;
      int position[4];
      longint a_re[4], a_im[4];
      longint b_re[4], b_im[4];
      longint c_re, c_im;
      longint w_re, w_im;
      longint sum_re, sum_im, diff_re, diff_im;
      longint odd_sum_re, odd_sum_im, odd_diff_re, odd_diff_im;

      for (int stage = 0; stage < 4; stage++) begin
        quarter = 1 << (2 * (3 - stage));
        groups = 1 << (2 * stage);
        for (int g = 0; g < groups; g++)
          for (int n = 0; n < quarter; n++) begin
            base = g * 4 * quarter + n;
            for (int i = 0; i < 4; i++) begin
              position[i] = base + i * quarter;
              a_re[i] = work_re[position[i]];
              a_im[i] = work_im[position[i]];
            end

            // Butterfly
            sum_re = a_re[0] + a_re[2];
            sum_im = a_im[0] + a_im[2];
            diff_re = a_re[0] - a_re[2];
            diff_im = a_im[0] - a_im[2];
            odd_sum_re = a_re[1] + a_re[3];
            odd_sum_im = a_im[1] + a_im[3];
            odd_diff_re = a_re[1] - a_re[3];
            odd_diff_im = a_im[1] - a_im[3];
            b_re[0] = sum_re + odd_sum_re;
            b_im[0] = sum_im + odd_sum_im;
            b_re[2] = sum_re - odd_sum_re;
            b_im[2] = sum_im - odd_sum_im;
            if (!inverse) begin
              b_re[1] = diff_re + odd_diff_im;
              b_im[1] = diff_im - odd_diff_re;
              b_re[3] = diff_re - odd_diff_im;
              b_im[3] = diff_im + odd_diff_re;
            end else begin
              b_re[1] = diff_re - odd_diff_im;
              b_im[1] = diff_im + odd_diff_re;
              b_re[3] = diff_re + odd_diff_im;
              b_im[3] = diff_im - odd_diff_re;
            end

            // Scale and twiddle
            for (int i = 0; i < 4; i++) begin
              c_re = sat16(scaled ? rnd(b_re[i], 2) : b_re[i]);
              c_im = sat16(scaled ? rnd(b_im[i], 2) : b_im[i]);
              exponent = (i * n * groups) % 256;
              w_re = twiddle_cos[exponent];
              w_im = inverse ? twiddle_sin[exponent] : -twiddle_sin[exponent];
              work_re[position[i]] = int'(sat16(rnd(c_re * w_re - c_im * w_im, 14)));
              work_im[position[i]] = int'(sat16(rnd(c_re * w_im + c_im * w_re, 14)));
            end
          end
      end
    endfunction

    // Reference spectra, bin power and normalized spectra
    function void reference_stage(block_config_t config_value);
      longint total;
      longint spread;
      longint regularized;
      longint truncated;
      int exponent;

      for (int j = 0; j < 4; j++) begin
        for (int t = 0; t < 128; t++) begin
          work_re[t] = history_re[j][t];
          work_im[t] = history_im[j][t];
          work_re[128 + t] = word_re(reference_in[j][t]);
          work_im[128 + t] = word_im(reference_in[j][t]);
          history_re[j][t] = work_re[128 + t];
          history_im[j][t] = work_im[128 + t];
        end
        transform(1'b0, 1'b1);
        for (int p = 0; p < 256; p++) begin
          spectrum_re[j][rev4(p)] = work_re[p];
          spectrum_im[j][rev4(p)] = work_im[p];
        end
      end

      for (int k = 0; k < 256; k++) begin
        total = 0;
        for (int j = 0; j < 4; j++)
          total += longint'(spectrum_re[j][k]) * spectrum_re[j][k] +
                   longint'(spectrum_im[j][k]) * spectrum_im[j][k];
        total = total >>> 2;
        spread = bin_power[k] + ((total - bin_power[k]) >>> config_value.alpha);
        bin_power[k] = (total > spread) ? total : spread;

        // Reciprocal as mantissa and exponent
        regularized = bin_power[k] + ((config_value.delta == 0) ? 1 : config_value.delta);
        exponent = 0;
        while ((regularized >> (exponent + 1)) != 0)
          exponent++;
        if (exponent >= 15)
          truncated = regularized >> (exponent - 15);
        else
          truncated = regularized << (15 - exponent);
        normal_exponent[k] = exponent;
        normal_mantissa[k] = int'((64'sd1 <<< 30) / truncated);

        for (int j = 0; j < 4; j++) begin
          normal_re[j][k] = int'(sat16(rnd(longint'(spectrum_re[j][k]) * normal_mantissa[k], 15)));
          normal_im[j][k] = int'(sat16(rnd(longint'(spectrum_im[j][k]) * normal_mantissa[k], 15)));
        end
      end
    endfunction

    // Form the rounded G * 2^32 / 2^u without a 65-bit product. For u up to 32 the
    // quotient is exact, so a left shift gives it, and above 32 it is rnd(G, u - 32).
    static function longint weight_step(longint gradient, int shift);
      if (shift <= 32)
        return sat32(gradient <<< (32 - shift));
      return sat32(rnd(gradient, shift - 32));
    endfunction

    function void link_stage(int link, block_config_t config_value);
      int jb;
      int j;
      longint product_re, product_im;
      longint gradient_re, gradient_im;
      longint filter_re[256], filter_im[256];
      longint error_re[128], error_im[128];
      longint error_spectrum_re[256], error_spectrum_im[256];
      longint tap_re[256], tap_im[256];
      int shift;

      jb = block_index % 4;

      // Filter in broadcast order
      for (int r = 0; r < 4; r++) begin
        j = (jb + r) % 4;
        for (int k = 0; k < 256; k++) begin
          product_re = longint'(spectrum_re[j][k]) * (weight_re[link][j][k] >>> 16) -
                       longint'(spectrum_im[j][k]) * (weight_im[link][j][k] >>> 16);
          product_im = longint'(spectrum_re[j][k]) * (weight_im[link][j][k] >>> 16) +
                       longint'(spectrum_im[j][k]) * (weight_re[link][j][k] >>> 16);
          if (r == 0) begin
            filter_re[k] = sat16(rnd(product_re, 12));
            filter_im[k] = sat16(rnd(product_im, 12));
          end else begin
            filter_re[k] = sat16(filter_re[k] + rnd(product_re, 12));
            filter_im[k] = sat16(filter_im[k] + rnd(product_im, 12));
          end
        end
      end

      // Error
      for (int p = 0; p < 256; p++) begin
        work_re[p] = int'(filter_re[p]);
        work_im[p] = int'(filter_im[p]);
      end
      transform(1'b1, 1'b0);
      for (int p = 0; p < 256; p++) begin
        tap_re[rev4(p)] = work_re[p];
        tap_im[rev4(p)] = work_im[p];
      end
      for (int t = 0; t < 128; t++) begin
        error_re[t] = sat16(word_re(receive_in[link][t]) - tap_re[128 + t]);
        error_im[t] = sat16(word_im(receive_in[link][t]) - tap_im[128 + t]);
        cancelled_out[link][t] = make_word(error_re[t], error_im[t]);
      end

      // Error spectrum
      for (int p = 0; p < 256; p++) begin
        work_re[p] = (p < 128) ? 0 : int'(error_re[p - 128]);
        work_im[p] = (p < 128) ? 0 : int'(error_im[p - 128]);
      end
      transform(1'b0, 1'b1);
      for (int p = 0; p < 256; p++) begin
        error_spectrum_re[rev4(p)] = work_re[p];
        error_spectrum_im[rev4(p)] = work_im[p];
      end

      if (!config_value.adapt)
        return;

      // Update every weight
      for (j = 0; j < 4; j++)
        for (int k = 0; k < 256; k++) begin
          gradient_re = longint'(normal_re[j][k]) * error_spectrum_re[k] +
                        longint'(normal_im[j][k]) * error_spectrum_im[k];
          gradient_im = longint'(normal_re[j][k]) * error_spectrum_im[k] -
                        longint'(normal_im[j][k]) * error_spectrum_re[k];
          shift = normal_exponent[k] + config_value.mu + 4;
          weight_re[link][j][k] = sat32(weight_re[link][j][k] + weight_step(gradient_re, shift));
          weight_im[link][j][k] = sat32(weight_im[link][j][k] + weight_step(gradient_im, shift));
        end

      // Constrain reference jb to 128 causal taps
      for (int p = 0; p < 256; p++) begin
        work_re[p] = int'(weight_re[link][jb][p] >>> 16);
        work_im[p] = int'(weight_im[link][jb][p] >>> 16);
      end
      transform(1'b1, 1'b1);
      for (int p = 0; p < 256; p++) begin
        tap_re[rev4(p)] = work_re[p];
        tap_im[rev4(p)] = work_im[p];
      end
      for (int p = 0; p < 256; p++) begin
        work_re[p] = (p < 128) ? 0 : int'(tap_re[p]);
        work_im[p] = (p < 128) ? 0 : int'(tap_im[p]);
      end
      transform(1'b0, 1'b0);
      for (int p = 0; p < 256; p++) begin
        weight_re[link][jb][rev4(p)] = sat32(weight_re[link][jb][rev4(p)] - (longint'(work_re[p]) <<< 16));
        weight_im[link][jb][rev4(p)] = sat32(weight_im[link][jb][rev4(p)] - (longint'(work_im[p]) <<< 16));
      end
    endfunction

    // Run one block on reference_in and receive_in, giving cancelled_out
    function void run_block(block_config_t config_value);
      reference_stage(config_value);
      for (int link = 0; link < 4; link++)
        link_stage(link, config_value);
      block_index++;
    endfunction

  endclass

endpackage

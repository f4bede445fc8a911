// Testbench stimulus

package tormentil_tb_pkg;

  import tormentil_model_pkg::*;

  // xorshift64*, so that a seed gives the same traffic in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Sum of four uniforms, close enough to Gaussian for traffic
    function int normal(int level);
      int sum = 0;
      for (int i = 0; i < 4; i++)
        sum += range(-level, level);
      return sum / 2;
    endfunction
  endclass

  localparam int CHANNEL_TAPS = 24;

  // Four references and four receive streams that carry their leakage
  class traffic_source;
    random_source random;
    int level;
    int noise;
    int silent_reference;
    int silent_blocks;
    int block_count;

    // One tone per reference, at bins of the upper word half
    int tone_level;
    int tone_bin[4];
    longint sample_index;

    // Channel from reference j to link i, taps in units of 2^-14
    longint tap_re[4][4][CHANNEL_TAPS];
    longint tap_im[4][4][CHANNEL_TAPS];

    // Reference samples, newest at index 0
    int past_re[4][CHANNEL_TAPS];
    int past_im[4][CHANNEL_TAPS];

    bit [31:0] reference_words[4][128];
    bit [31:0] receive_words[4][128];

    function new(longint seed);
      int delay;
      int magnitude;
      random = new(seed);
      level = 1800;
      noise = 4;
      silent_reference = -1;
      silent_blocks = 0;
      block_count = 0;
      tone_level = 0;
      tone_bin = '{72, 100, 200, 236};
      sample_index = 0;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) begin
          delay = random.range(0, CHANNEL_TAPS - 8);
          magnitude = 6000;
          for (int l = 0; l < CHANNEL_TAPS; l++) begin
            if (l >= delay && l < delay + 6) begin
              tap_re[i][j][l] = random.range(-magnitude, magnitude);
              tap_im[i][j][l] = random.range(-magnitude, magnitude);
              magnitude = magnitude * 2 / 3;
            end else begin
              tap_re[i][j][l] = 0;
              tap_im[i][j][l] = 0;
            end
          end
        end
      for (int j = 0; j < 4; j++)
        for (int l = 0; l < CHANNEL_TAPS; l++) begin
          past_re[j][l] = 0;
          past_im[j][l] = 0;
        end
    endfunction

    // Start from silence, as after a reset
    function void restart();
      block_count = 0;
      sample_index = 0;
      for (int j = 0; j < 4; j++)
        for (int l = 0; l < CHANNEL_TAPS; l++) begin
          past_re[j][l] = 0;
          past_im[j][l] = 0;
        end
    endfunction

    function int tone(int reference, bit quadrature);
      real angle;
      if (tone_level == 0)
        return 0;
      angle = 2.0 * 3.14159265358979323846 * real'(tone_bin[reference]) * real'(sample_index % 256) / 256.0;
      return int'($rtoi(real'(tone_level) * (quadrature ? $sin(angle) : $cos(angle))));
    endfunction

    function void next_block();
      longint sum_re, sum_im;
      for (int t = 0; t < 128; t++) begin
        for (int j = 0; j < 4; j++) begin
          for (int l = CHANNEL_TAPS - 1; l > 0; l--) begin
            past_re[j][l] = past_re[j][l - 1];
            past_im[j][l] = past_im[j][l - 1];
          end
          if (j == silent_reference && block_count < silent_blocks) begin
            past_re[j][0] = 0;
            past_im[j][0] = 0;
          end else begin
            past_re[j][0] = random.normal(level) + tone(j, 1'b0);
            past_im[j][0] = random.normal(level) + tone(j, 1'b1);
          end
          reference_words[j][t] = make_word(past_re[j][0], past_im[j][0]);
        end
        for (int i = 0; i < 4; i++) begin
          sum_re = 0;
          sum_im = 0;
          for (int j = 0; j < 4; j++)
            for (int l = 0; l < CHANNEL_TAPS; l++) begin
              sum_re += tap_re[i][j][l] * past_re[j][l] - tap_im[i][j][l] * past_im[j][l];
              sum_im += tap_re[i][j][l] * past_im[j][l] + tap_im[i][j][l] * past_re[j][l];
            end
          sum_re = rnd(sum_re, 14) + random.range(-noise, noise);
          sum_im = rnd(sum_im, 14) + random.range(-noise, noise);
          receive_words[i][t] = make_word(sat16(sum_re), sat16(sum_im));
        end
        sample_index++;
      end
      block_count++;
    endfunction
  endclass

  // Mean power of one stream's block
  function automatic real block_power(bit [31:0] words[128]);
    real sum = 0.0;
    for (int t = 0; t < 128; t++)
      sum += real'(word_re(words[t])) ** 2 + real'(word_im(words[t])) ** 2;
    return sum / 128.0;
  endfunction

endpackage

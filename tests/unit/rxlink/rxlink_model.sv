// Receive-link reference model

package rxlink_model;

  typedef struct {
    int re;
    int im;
  } cpx_t;

  typedef cpx_t vec_t [256];
  typedef longint wvec_t [256];

  int cos_table [256];
  int sin_table [256];

  // Build the twiddle table, rounding half away from zero
  function automatic int round_away(real v);
    if (v >= 0.0) begin
      return int'($floor(v + 0.5));
    end
    return -int'($floor(-v + 0.5));
  endfunction

  function automatic void init();
    real pi;
    pi = 3.14159265358979323846;
    for (int e = 0; e < 256; e++) begin
      cos_table[e] = round_away(16384.0 * $cos(2.0 * pi * e / 256.0));
      sin_table[e] = round_away(16384.0 * $sin(2.0 * pi * e / 256.0));
    end
  endfunction

  function automatic longint rnd(longint v, int s);
    if (s == 0) begin
      return v;
    end
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic int sat16(longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return int'(v);
  endfunction

  function automatic longint sat32(longint v);
    if (v > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (v < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return v;
  endfunction

  function automatic int rev4(int p);
    return ((p & 3) << 6) | (((p >> 2) & 3) << 4) | (((p >> 4) & 3) << 2) | ((p >> 6) & 3);
  endfunction

  function automatic int rev3(int q);
    return ((q & 3) << 4) | (((q >> 2) & 3) << 2) | ((q >> 4) & 3);
  endfunction

  // 256-point radix-4 transform; the result is in natural order
  function automatic vec_t transform(vec_t x, bit inverse, bit scaled);
    vec_t a;
    vec_t result;
    a = x;
    for (int s = 0; s < 4; s++) begin
      int quarter;
      int groups;
      quarter = 1 << (2 * (3 - s));
      groups = 1 << (2 * s);
      for (int g = 0; g < groups; g++) begin
        for (int n = 0; n < quarter; n++) begin
          cpx_t in [4];
          cpx_t b [4];
          longint s02re, s02im, s13re, s13im, d02re, d02im, d13re, d13im;
          int p [4];
          for (int i = 0; i < 4; i++) begin
            p[i] = g * 4 * quarter + n + i * quarter;
            in[i] = a[p[i]];
          end
          s02re = in[0].re + in[2].re;
          s02im = in[0].im + in[2].im;
          s13re = in[1].re + in[3].re;
          s13im = in[1].im + in[3].im;
          d02re = in[0].re - in[2].re;
          d02im = in[0].im - in[2].im;
          d13re = in[1].re - in[3].re;
          d13im = in[1].im - in[3].im;
          b[0].re = int'(s02re + s13re);
          b[0].im = int'(s02im + s13im);
          b[2].re = int'(s02re - s13re);
          b[2].im = int'(s02im - s13im);
          // j * (u + jv) = -v + ju
          if (!inverse) begin
            b[1].re = int'(d02re + d13im);
            b[1].im = int'(d02im - d13re);
            b[3].re = int'(d02re - d13im);
            b[3].im = int'(d02im + d13re);
          end else begin
            b[1].re = int'(d02re - d13im);
            b[1].im = int'(d02im + d13re);
            b[3].re = int'(d02re + d13im);
            b[3].im = int'(d02im - d13re);
          end
          for (int i = 0; i < 4; i++) begin
            cpx_t c;
            int e;
            longint wre, wim;
            c.re = scaled ? sat16(rnd(b[i].re, 2)) : sat16(b[i].re);
            c.im = scaled ? sat16(rnd(b[i].im, 2)) : sat16(b[i].im);
            e = (i * n * groups) % 256;
            wre = cos_table[e];
            wim = inverse ? sin_table[e] : -sin_table[e];
            a[p[i]].re = sat16(rnd(longint'(c.re) * wre - longint'(c.im) * wim, 14));
            a[p[i]].im = sat16(rnd(longint'(c.re) * wim + longint'(c.im) * wre, 14));
          end
        end
      end
    end
    for (int p = 0; p < 256; p++) begin
      result[rev4(p)] = a[p];
    end
    return result;
  endfunction

  // Per-link state and one block of steps 1 to 5
  class link_t;
    wvec_t w_re [4];
    wvec_t w_im [4];

    function new();
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 256; k++) begin
          w_re[j][k] = 0;
          w_im[j][k] = 0;
        end
      end
    endfunction

    function automatic void run_block(input vec_t x [4], input vec_t xn [4], input int exponent [256],
                                      input int d_re [128], input int d_im [128], input int jb,
                                      input bit adapt, input int mu,
                                      output int e_re [128], output int e_im [128]);
      vec_t y_sum;
      vec_t taps;
      vec_t v;
      vec_t spectrum;
      for (int r = 0; r < 4; r++) begin
        int j;
        j = (jb + r) % 4;
        for (int k = 0; k < 256; k++) begin
          longint wr, wi, pr, pi;
          wr = w_re[j][k] >>> 16;
          wi = w_im[j][k] >>> 16;
          pr = rnd(longint'(x[j][k].re) * wr - longint'(x[j][k].im) * wi, 12);
          pi = rnd(longint'(x[j][k].re) * wi + longint'(x[j][k].im) * wr, 12);
          if (r == 0) begin
            y_sum[k].re = sat16(pr);
            y_sum[k].im = sat16(pi);
          end else begin
            y_sum[k].re = sat16(y_sum[k].re + pr);
            y_sum[k].im = sat16(y_sum[k].im + pi);
          end
        end
      end
      taps = transform(y_sum, 1'b1, 1'b0);
      for (int t = 0; t < 128; t++) begin
        e_re[t] = sat16(longint'(d_re[t]) - taps[128 + t].re);
        e_im[t] = sat16(longint'(d_im[t]) - taps[128 + t].im);
        v[t].re = 0;
        v[t].im = 0;
        v[128 + t].re = e_re[t];
        v[128 + t].im = e_im[t];
      end
      spectrum = transform(v, 1'b0, 1'b1);
      if (!adapt) begin
        return;
      end
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 256; k++) begin
          logic signed [127:0] g_re, g_im, dw_re, dw_im;
          int u;
          g_re = 128'(longint'(xn[j][k].re) * spectrum[k].re + longint'(xn[j][k].im) * spectrum[k].im);
          g_im = 128'(longint'(xn[j][k].re) * spectrum[k].im - longint'(xn[j][k].im) * spectrum[k].re);
          u = exponent[k] + mu + 4;
          dw_re = ((g_re <<< 32) + (128'sd1 <<< (u - 1))) >>> u;
          dw_im = ((g_im <<< 32) + (128'sd1 <<< (u - 1))) >>> u;
          w_re[j][k] = sat32(w_re[j][k] + sat32(wide_clip(dw_re)));
          w_im[j][k] = sat32(w_im[j][k] + sat32(wide_clip(dw_im)));
        end
      end
      constrain(jb);
    endfunction

    function automatic longint wide_clip(logic signed [127:0] v);
      if (v > 128'sd4294967296) begin
        return 64'sd4294967296;
      end
      if (v < -128'sd4294967296) begin
        return -64'sd4294967296;
      end
      return longint'(v);
    endfunction

    function automatic void constrain(int jb);
      vec_t v16;
      vec_t h;
      vec_t v;
      vec_t corr;
      for (int k = 0; k < 256; k++) begin
        v16[k].re = int'(w_re[jb][k] >>> 16);
        v16[k].im = int'(w_im[jb][k] >>> 16);
      end
      h = transform(v16, 1'b1, 1'b1);
      for (int t = 0; t < 128; t++) begin
        v[t].re = 0;
        v[t].im = 0;
        v[128 + t] = h[128 + t];
      end
      corr = transform(v, 1'b0, 1'b0);
      for (int k = 0; k < 256; k++) begin
        w_re[jb][k] = sat32(w_re[jb][k] - longint'(corr[k].re) * 65536);
        w_im[jb][k] = sat32(w_im[jb][k] - longint'(corr[k].im) * 65536);
      end
    endfunction
  endclass

endpackage

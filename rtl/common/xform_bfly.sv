// Radix-4 butterfly

module xform_bfly import xform_pkg::*; (
  input  logic            clk,
  input  logic            inverse,
  input  logic            scaled,
  input  logic [3:0][31:0] operand,
  output logic [3:0][31:0] result
);

  logic signed [15:0] a_re [4];
  logic signed [15:0] a_im [4];
  logic signed [17:0] round;
  logic signed [17:0] sum_even_re;
  logic signed [17:0] sum_even_im;
  logic signed [17:0] diff_even_re;
  logic signed [17:0] diff_even_im;
  logic signed [17:0] sum_odd_re;
  logic signed [17:0] sum_odd_im;
  logic signed [17:0] diff_odd_re;
  logic signed [17:0] diff_odd_im;
  logic signed [18:0] b_re [4];
  logic signed [18:0] b_im [4];
  logic signed [18:0] minus_re;
  logic signed [18:0] minus_im;
  logic signed [18:0] plus_re;
  logic signed [18:0] plus_im;

  // Split components
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      a_re[i] = operand[i][15:0];
      a_im[i] = operand[i][31:16];
    end
  end

  // First level sums
  // The rounding constant of the scaled mode rides on the even terms,
  // since every output takes exactly one of them.
  assign round = scaled ? 18'sd2 : 18'sd0;

  always_ff @(posedge clk) begin
    sum_even_re  <= 18'(a_re[0]) + 18'(a_re[2]) + round;
    sum_even_im  <= 18'(a_im[0]) + 18'(a_im[2]) + round;
    diff_even_re <= 18'(a_re[0]) - 18'(a_re[2]) + round;
    diff_even_im <= 18'(a_im[0]) - 18'(a_im[2]) + round;
    sum_odd_re   <= 18'(a_re[1]) + 18'(a_re[3]);
    sum_odd_im   <= 18'(a_im[1]) + 18'(a_im[3]);
    diff_odd_re  <= 18'(a_re[1]) - 18'(a_re[3]);
    diff_odd_im  <= 18'(a_im[1]) - 18'(a_im[3]);
  end

  // Second level sums
  // b1 takes (a0 - a2) - j(a1 - a3) in the forward direction and the
  // plus sign in the inverse one, and b3 the other.
  always_comb begin
    minus_re = 19'(diff_even_re) + 19'(diff_odd_im);
    minus_im = 19'(diff_even_im) - 19'(diff_odd_re);
    plus_re  = 19'(diff_even_re) - 19'(diff_odd_im);
    plus_im  = 19'(diff_even_im) + 19'(diff_odd_re);
    b_re[0]  = 19'(sum_even_re) + 19'(sum_odd_re);
    b_im[0]  = 19'(sum_even_im) + 19'(sum_odd_im);
    b_re[2]  = 19'(sum_even_re) - 19'(sum_odd_re);
    b_im[2]  = 19'(sum_even_im) - 19'(sum_odd_im);
    b_re[1]  = inverse ? plus_re : minus_re;
    b_im[1]  = inverse ? plus_im : minus_im;
    b_re[3]  = inverse ? minus_re : plus_re;
    b_im[3]  = inverse ? minus_im : plus_im;
  end

  // Scale and clip
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (scaled) begin
        result[i][15:0]  = xf_sat16(34'(b_re[i] >>> 2));
        result[i][31:16] = xf_sat16(34'(b_im[i] >>> 2));
      end else begin
        result[i][15:0]  = xf_sat16(34'(b_re[i]));
        result[i][31:16] = xf_sat16(34'(b_im[i]));
      end
    end
  end

endmodule

// Twiddle multiplier lane

module xform_cmul import xform_pkg::*; (
  input  logic        clk,
  input  logic        inverse,
  input  logic [7:0]  exponent,
  input  logic [31:0] operand,
  input  logic [16:0] operand_sum,
  output logic [31:0] result
);

  logic [7:0]         exponent_q;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic [14:0]        re_magnitude;
  logic [14:0]        im_magnitude;
  logic               re_negative;
  logic               im_negative;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [15:0] weight;
  logic signed [15:0] weight_sum;
  logic signed [15:0] weight_diff;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [32:0] product_sum;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [33:0] total_re;
  logic signed [33:0] total_im;

  // Register the exponent
  always_ff @(posedge clk) begin
    exponent_q <= exponent;
  end

  // Look up the quarter wave
  xform_twiddle u_table (
    .phase  (exponent_q[5:0]),
    .cosine (cosine),
    .sine   (sine)
  );

  // Fold the quadrant and direction
  // The forward twiddle is (C, -S) and the inverse one (C, S).
  always_comb begin
    re_magnitude = exponent_q[6] ? sine : cosine;
    im_magnitude = exponent_q[6] ? cosine : sine;
    re_negative  = exponent_q[6] ^ exponent_q[7];
    im_negative  = exponent_q[7] ^ ~inverse;
  end

  always_ff @(posedge clk) begin
    twiddle_re <= re_negative ? -signed'({1'b0, re_magnitude}) : signed'({1'b0, re_magnitude});
    twiddle_im <= im_negative ? -signed'({1'b0, im_magnitude}) : signed'({1'b0, im_magnitude});
  end

  // Form the twiddle terms of a three-product multiply
  // Both sums stay within 16384 * sqrt(2), so 16 bits hold them.
  always_ff @(posedge clk) begin
    weight      <= twiddle_re;
    weight_sum  <= twiddle_re + twiddle_im;
    weight_diff <= twiddle_im - twiddle_re;
  end

  // Multiply, with the rounding constant in the shared product
  // re = w.re (c.re + c.im) - c.im (w.re + w.im)
  // im = w.re (c.re + c.im) + c.re (w.im - w.re)
  assign operand_re = operand[15:0];
  assign operand_im = operand[31:16];

  always_ff @(posedge clk) begin
    product_sum <= weight * $signed(operand_sum) + 33'sd8192;
    product_re  <= operand_im * weight_sum;
    product_im  <= operand_re * weight_diff;
  end

  // Round and clip
  always_comb begin
    total_re = 34'(product_sum) - 34'(product_re);
    total_im = 34'(product_sum) + 34'(product_im);
    result   = {xf_sat16(total_im >>> 14), xf_sat16(total_re >>> 14)};
  end

endmodule

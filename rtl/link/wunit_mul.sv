// Weight unit multipliers

module wunit_mul (
  input  logic             clk,
  input  logic [1:0][15:0] a_re,
  input  logic [1:0][15:0] a_im,
  input  logic [1:0][15:0] b_re,
  input  logic [1:0][16:0] sum_a,
  input  logic [1:0][16:0] diff_b,
  input  logic [1:0][16:0] sum_b,
  output logic [5:0][32:0] product
);

  logic signed [15:0] a_re_s [2];
  logic signed [15:0] a_im_s [2];
  logic signed [15:0] b_re_s [2];
  logic signed [16:0] sum_a_s [2];
  logic signed [16:0] diff_b_s [2];
  logic signed [16:0] sum_b_s [2];

  always_comb begin
    for (int bin = 0; bin < 2; bin++) begin
      a_re_s[bin] = a_re[bin];
      a_im_s[bin] = a_im[bin];
      b_re_s[bin] = b_re[bin];
      sum_a_s[bin] = sum_a[bin];
      diff_b_s[bin] = diff_b[bin];
      sum_b_s[bin] = sum_b[bin];
    end
  end

  // Three products per complex product of each bin
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 2; bin++) begin
      product[3*bin]   <= b_re_s[bin] * sum_a_s[bin];
      product[3*bin+1] <= a_re_s[bin] * diff_b_s[bin];
      product[3*bin+2] <= a_im_s[bin] * sum_b_s[bin];
    end
  end

endmodule

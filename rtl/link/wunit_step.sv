// Weight step shift

module wunit_step (
  input  logic        clk,
  input  logic [32:0] gradient,
  input  logic [5:0]  shift,
  output logic [31:0] step,
  output logic        carry
);

  logic signed [63:0] scaled;
  logic signed [63:0] shifted;
  logic               round_bit;
  logic               fits;
  logic [31:0]        step_next;

  // Scale by 2^28 and shift right by n + mu
  always_comb begin
    scaled = {{3{gradient[32]}}, gradient, 28'd0};
    shifted = scaled >>> shift;
    round_bit = 1'b0;
    if (shift != 6'd0) begin
      round_bit = scaled[shift - 6'd1];
    end
  end

  // Saturate to 32 bits
  always_comb begin
    fits = (shifted[63:31] == {33{1'b0}}) || (shifted[63:31] == {33{1'b1}});
    if (fits) begin
      step_next = shifted[31:0];
    end else if (shifted[63]) begin
      step_next = 32'h8000_0000;
    end else begin
      step_next = 32'h7fff_ffff;
    end
  end

  // The rounding carry is dropped where it would pass the largest step, so
  // that the later add sees the step after its own saturation.
  always_ff @(posedge clk) begin
    step <= step_next;
    carry <= round_bit && (step_next != 32'h7fff_ffff);
  end

endmodule

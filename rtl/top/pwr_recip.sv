// Regularized power reciprocal

module pwr_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] power,
  input  logic [31:0] delta,
  output logic        out_valid,
  output logic [15:0] mant,
  output logic [5:0]  expo
);

  localparam int STAGES = 16;

  logic        take_valid;
  logic [31:0] take_power;
  logic        low_valid;
  logic [16:0] low_sum;
  logic [15:0] low_power_high;
  logic        sum_valid;
  logic [32:0] sum;
  logic        lead_valid;
  logic [32:0] lead_sum;
  logic [5:0]  lead_count;
  logic        norm_valid;
  logic [15:0] norm_div;
  logic [5:0]  norm_expo;
  logic        flip_valid;
  logic [15:0] flip_div;
  logic [5:0]  flip_expo;
  logic [8:0]  flip_low;
  logic [5:0]  lead;
  logic [15:0] justified;

  logic [STAGES-1:0]       div_valid;
  logic [STAGES-1:0][16:0] div_rem;
  logic [STAGES-1:0][15:0] div_den;
  logic [STAGES-1:0][15:0] div_quo;
  logic [STAGES-1:0][5:0]  div_expo;

  // Add with a prefix carry network, since a ripple carry through the
  // divider's stages does not fit the cycle once they are spread out
  function automatic logic [16:0] prefix_add(input logic [16:0] a, input logic [16:0] b, input logic carry_in);
    logic [16:0] generate_bits;
    logic [16:0] propagate;
    logic [16:0] carry;
    logic [16:0] group_propagate;
    generate_bits = a & b;
    propagate = a ^ b;
    carry = generate_bits;
    carry[0] = generate_bits[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int level = 0; level < 5; level++) begin
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          carry[bit_index] = carry[bit_index] | (group_propagate[bit_index] & carry[((bit_index >> level) << level) - 1]);
          group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[((bit_index >> level) << level) - 1];
        end
      end
    end
    return propagate ^ {carry[15:0], carry_in};
  endfunction

  // Register the power word, then add the regularization, low half first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      low_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      take_valid <= in_valid;
      low_valid <= take_valid;
      sum_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_power <= power;
    low_sum <= {1'b0, take_power[15:0]} + {1'b0, delta[15:0]};
    low_power_high <= take_power[31:16];
    sum <= {{1'b0, low_power_high} + {1'b0, delta[31:16]} + 17'(low_sum[16]), low_sum[15:0]};
  end

  // Count leading zeros of the 33-bit sum
  always_comb begin
    lead = 6'd32;
    for (int bit_index = 0; bit_index <= 32; bit_index++) begin
      if (sum[bit_index]) begin
        lead = 6'(32 - bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    lead_sum <= sum;
    lead_count <= lead;
  end

  // Left-justify, so that the top 16 bits are Dt and n = 32 - lead
  assign justified = 16'((lead_sum << lead_count) >> 17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= lead_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_div <= justified;
    norm_expo <= 6'd32 - lead_count;
  end

  // Negate the low byte of Dt ahead of the first step, which forms 2^15 - Dt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    flip_div <= norm_div;
    flip_expo <= norm_expo;
    flip_low <= {1'b0, ~norm_div[7:0]} + 9'd1;
  end

  // Divide 2^30 by Dt, one non-restoring step per stage. Each stage keeps
  // the signed partial remainder and adds the divisor after a negative one,
  // so no select follows the adder. The quotient bits equal those of
  // restoring division.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_valid <= '0;
    end else begin
      div_valid <= {div_valid[STAGES-2:0], flip_valid};
    end
  end

  always_ff @(posedge clk) begin
    logic [16:0] partial;
    logic [16:0] operand;
    logic [15:0] den;
    logic [15:0] quo;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage == 0) begin
        den = flip_div;
        quo = '0;
        partial = {9'h080 + ~{1'b0, den[15:8]} + 9'(flip_low[8]), flip_low[7:0]};
        div_expo[stage] <= flip_expo;
      end else begin
        den = div_den[stage-1];
        quo = div_quo[stage-1];
        operand = {1'b0, den} ^ {17{!div_rem[stage-1][16]}};
        partial = prefix_add({div_rem[stage-1][15:0], 1'b0}, operand, !div_rem[stage-1][16]);
        div_expo[stage] <= div_expo[stage-1];
      end
      quo = {quo[14:0], !partial[16]};
      div_rem[stage] <= partial;
      div_den[stage] <= den;
      div_quo[stage] <= quo;
    end
  end

  assign out_valid = div_valid[STAGES-1];
  assign mant = div_quo[STAGES-1];
  assign expo = div_expo[STAGES-1];

endmodule

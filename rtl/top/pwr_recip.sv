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

  logic        sum_valid;
  logic [32:0] sum;
  logic        norm_valid;
  logic [15:0] norm_div;
  logic [5:0]  norm_expo;
  logic [5:0]  lead;
  logic [15:0] justified;

  logic [STAGES-1:0]       div_valid;
  logic [STAGES-1:0][16:0] div_rem;
  logic [STAGES-1:0][15:0] div_den;
  logic [STAGES-1:0][15:0] div_quo;
  logic [STAGES-1:0][5:0]  div_expo;

  // Add the regularization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum <= {1'b0, power} + {1'b0, delta};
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

  // Left-justify, so that the top 16 bits are Dt and n = 32 - lead
  assign justified = 16'((sum << lead) >> 17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_div <= justified;
    norm_expo <= 6'd32 - lead;
  end

  // Divide 2^30 by Dt, one restoring step per stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_valid <= '0;
    end else begin
      div_valid <= {div_valid[STAGES-2:0], norm_valid};
    end
  end

  always_ff @(posedge clk) begin
    logic [16:0] rem;
    logic [15:0] den;
    logic [15:0] quo;
    logic [16:0] diff;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage == 0) begin
        rem = 17'h08000;
        den = norm_div;
        quo = '0;
        div_expo[stage] <= norm_expo;
      end else begin
        rem = div_rem[stage-1];
        den = div_den[stage-1];
        quo = div_quo[stage-1];
        div_expo[stage] <= div_expo[stage-1];
      end
      diff = rem - {1'b0, den};
      quo = {quo[14:0], !diff[16]};
      if (!diff[16]) begin
        rem = diff;
      end
      rem = {rem[15:0], 1'b0};
      div_rem[stage] <= rem;
      div_den[stage] <= den;
      div_quo[stage] <= quo;
    end
  end

  assign out_valid = div_valid[STAGES-1];
  assign mant = div_quo[STAGES-1];
  assign expo = div_expo[STAGES-1];

endmodule

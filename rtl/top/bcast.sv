// Spectrum broadcast

module bcast import xform_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               blk_start,
  input  logic [1:0]         blk_ref,
  input  logic               norm_start,
  input  logic [1:0]         norm_ref,
  input  logic [31:0]        delta,
  output logic               norm_busy,
  output logic               norm_done,
  output logic [9:0]         norm_left,
  output logic               active,

  input  logic               beat_valid,
  input  logic [1:0]         beat_ref,
  input  logic [6:0]         beat_addr,
  input  logic [63:0]        beat_data,

  output logic [XF_RESV-1:0] resv_a,
  output logic [3:0]         p_en,
  output logic [3:0][7:0]    p_addr,
  input  logic [3:0][31:0]   p_data,

  output logic               s_en,
  output logic [8:0]         s_addr,
  input  logic [63:0]        s_rdata,

  output logic               bc_start,
  output logic               bc_valid,
  output logic               bc_norm,
  output logic [1:0]         bc_ref,
  output logic [6:0]         bc_addr,
  output logic [63:0]        bc_data,
  output logic [5:0]         bc_exp0,
  output logic [5:0]         bc_exp1
);

  localparam logic [1:0] POWER_REGION = 2'd1;
  localparam int RECIP_LAT = 22;
  localparam int S_LEAD = RECIP_LAT + 1;
  localparam logic [15:0] UNITY = 16'h8000;

  // Add three words into a sum word and a carry word
  function automatic logic [1:0][30:0] carry_save(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [1:0][30:0] result;
    result[0] = a ^ b ^ c;
    result[1] = {(a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]), 1'b0};
    return result;
  endfunction

  logic [9:0]  front_left;
  logic        front_phase;
  logic        reserve;
  logic [XF_RESV-1:0] resv_q;

  logic [3:0]  norm_go;
  logic [1:0]  jb;
  logic [31:0] delta_q;

  logic        p_read;
  logic [6:0]  p_word;
  logic [7:0]  p_k0;
  logic [7:0]  p_k1;
  logic        p1_valid;
  logic [1:0]  p1_bank0;
  logic [1:0]  p1_bank1;
  logic        p2_valid;
  logic [1:0]  p2_bank0;
  logic [1:0]  p2_bank1;
  logic        p3_valid;
  logic [31:0] p_hold;

  logic        recip_in_valid;
  logic [31:0] recip_power;
  logic        recip_valid;
  logic [15:0] recip_mant;
  logic [5:0]  recip_expo;
  logic        pair_second;
  logic        pair_ready;
  logic [1:0][15:0] mant;
  logic [1:0][15:0] mant_neg;
  logic [1:0][5:0]  expo;

  logic [S_LEAD-1:0] sched;
  logic        s_go;
  logic [8:0]  s_count;
  logic        s1_valid;
  logic [1:0]  s1_ref;
  logic [6:0]  s1_addr;
  logic        s2_valid;
  logic [1:0]  s2_ref;
  logic [6:0]  s2_addr;

  logic        r1_valid;
  logic [1:0]  r1_ref;
  logic [6:0]  r1_addr;
  logic [63:0] r1_data;
  logic        r2_valid;
  logic [1:0]  r2_ref;
  logic [6:0]  r2_addr;
  logic [63:0] r2_data;

  logic        mul_valid;
  logic        mul_norm;
  logic [1:0]  mul_ref;
  logic [6:0]  mul_addr;
  logic [5:0]  mul_exp0;
  logic [5:0]  mul_exp1;
  logic [3:0][30:0] mul_sum;
  logic [3:0][30:0] mul_carry;
  logic [63:0] mul_raw;

  logic        start_pend;
  logic [1:0]  start_ref;
  logic        start_send;

  // Start the pass a cycle after norm_start and latch its settings, which
  // hold until the next block starts. Each group of registers below takes
  // its own copy of the start, since they lie apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_go <= '0;
    end else begin
      norm_go <= {4{norm_start}};
    end
  end

  always_ff @(posedge clk) begin
    if (norm_go[0]) begin
      delta_q <= delta;
    end
    if (norm_go[3]) begin
      jb <= norm_ref;
    end
  end

  // Announce a power read every other cycle, XF_RESV cycles ahead
  assign reserve = front_left != 10'd0 && !front_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_left <= '0;
      front_phase <= 1'b0;
      resv_q <= '0;
    end else begin
      if (norm_go[1]) begin
        front_left <= 10'd512;
        front_phase <= 1'b0;
      end else if (front_left != 10'd0) begin
        front_phase <= !front_phase;
        if (reserve) begin
          front_left <= front_left - 10'd1;
        end
      end
      resv_q <= {reserve, resv_q[XF_RESV-1:1]};
    end
  end

  assign resv_a = resv_q;

  // Read P(k0) and P(k1) in the announced cycle
  assign p_read = resv_q[0];
  assign p_k0 = {p_word[6], 1'b0, p_word[5:0]};
  assign p_k1 = {p_word[6], 1'b1, p_word[5:0]};

  always_comb begin
    p_en = '0;
    p_addr = '0;
    p_en[xf_bank(p_k0)] = p_read;
    p_en[xf_bank(p_k1)] = p_read;
    p_addr[xf_bank(p_k0)] = xf_addr(POWER_REGION, p_k0);
    p_addr[xf_bank(p_k1)] = xf_addr(POWER_REGION, p_k1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_word <= '0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      if (norm_go[1]) begin
        p_word <= '0;
      end else if (p_read) begin
        p_word <= p_word + 7'd1;
      end
      p1_valid <= p_read;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_bank0 <= xf_bank(p_k0);
    p1_bank1 <= xf_bank(p_k1);
    p2_bank0 <= p1_bank0;
    p2_bank1 <= p1_bank1;
    p_hold <= p_data[p2_bank1];
  end

  // Feed the reciprocal with P(k0), then P(k1)
  assign recip_in_valid = p2_valid | p3_valid;
  assign recip_power = p2_valid ? p_data[p2_bank0] : p_hold;

  pwr_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (recip_in_valid),
    .power    (recip_power),
    .delta    (delta_q),
    .out_valid(recip_valid),
    .mant     (recip_mant),
    .expo     (recip_expo)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_second <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      if (recip_valid) begin
        pair_second <= !pair_second;
      end
      pair_ready <= recip_valid && pair_second;
    end
  end

  // Hold both reciprocals of a beat, with -m for the product's offset row
  always_ff @(posedge clk) begin
    if (recip_valid) begin
      mant[pair_second] <= recip_mant;
      mant_neg[pair_second] <= 16'(-recip_mant);
      expo[pair_second] <= recip_expo;
    end
  end

  // Read the S word so that it arrives a cycle after the second reciprocal
  assign s_go = sched[S_LEAD-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched <= '0;
      s_count <= '0;
      norm_left <= '0;
      norm_done <= 1'b0;
      s_en <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      sched <= {sched[S_LEAD-2:0], p_read};
      if (norm_go[2]) begin
        s_count <= '0;
        norm_left <= 10'd512;
      end else if (s_go) begin
        s_count <= s_count + 9'd1;
        norm_left <= norm_left - 10'd1;
      end
      norm_done <= s_go && norm_left == 10'd1;
      s_en <= s_go;
      s1_valid <= s_en;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_addr <= {jb + s_count[8:7], s_count[6:0]};
    s1_ref <= s_addr[8:7];
    s1_addr <= s_addr[6:0];
    s2_ref <= s1_ref;
    s2_addr <= s1_addr;
  end

  assign norm_busy = norm_left != 10'd0;

  // Delay raw beats to the read latency of the S SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= beat_valid;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_ref <= beat_ref;
    r1_addr <= beat_addr;
    r1_data <= beat_data;
    r2_ref <= r1_ref;
    r2_addr <= r1_addr;
    r2_data <= r1_data;
  end

  // Scale the S word by m, leaving the product as a sum and a carry word.
  // With Xu = X + 2^15 (X with its sign bit inverted), X*m + 2^14 is the sum
  // of the rows Xu[j] * m * 2^j and of the offset row 2^14 - m * 2^15. Only
  // bits 30:15 are kept, so the words are 31 bits wide. Raw beats pass
  // beside the multipliers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= s2_valid | r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] offset;
    logic [16:0][30:0] rows;
    logic [11:0][30:0] level1;
    logic [7:0][30:0]  level2;
    logic [5:0][30:0]  level3;
    logic [3:0][30:0]  level4;
    logic [2:0][30:0]  level5;
    logic [1:0][30:0]  level6;
    mul_norm <= s2_valid;
    mul_ref <= s2_valid ? s2_ref : r2_ref;
    mul_addr <= s2_valid ? s2_addr : r2_addr;
    mul_exp0 <= s2_valid ? expo[0] : 6'd0;
    mul_exp1 <= s2_valid ? expo[1] : 6'd0;
    for (int part = 0; part < 4; part++) begin
      offset = s_rdata[16*part +: 16] ^ 16'h8000;
      for (int row = 0; row < 16; row++) begin
        rows[row] = offset[row] ? 31'(mant[part/2]) << row : 31'd0;
      end
      rows[16] = {mant_neg[part/2], 15'h4000};

      // Reduce the seventeen rows to two
      for (int group = 0; group < 5; group++) begin
        level1[2*group +: 2] = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
      end
      level1[11:10] = rows[16:15];
      for (int group = 0; group < 4; group++) begin
        level2[2*group +: 2] = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
      end
      for (int group = 0; group < 2; group++) begin
        level3[2*group +: 2] = carry_save(level2[3*group], level2[3*group+1], level2[3*group+2]);
      end
      level3[5:4] = level2[7:6];
      for (int group = 0; group < 2; group++) begin
        level4[2*group +: 2] = carry_save(level3[3*group], level3[3*group+1], level3[3*group+2]);
      end
      level5[1:0] = carry_save(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];
      level6 = carry_save(level5[0], level5[1], level5[2]);

      mul_sum[part] <= level6[0];
      mul_carry[part] <= level6[1];
    end
    mul_raw <= r2_data;
  end

  // Send bc_start in the first cycle without a beat
  assign start_send = start_pend && !mul_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pend <= 1'b0;
      bc_start <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      start_pend <= blk_start || (start_pend && !start_send);
      bc_start <= start_send;
      bc_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_start) begin
      start_ref <= blk_ref;
    end
  end

  // Round X*m to 16 bits. Note that m <= 2^15, so the result always fits
  // and sat16 never clips.
  always_ff @(posedge clk) begin
    logic [30:0] product;
    bc_norm <= mul_norm;
    bc_ref <= mul_valid ? mul_ref : start_ref;
    bc_addr <= mul_addr;
    bc_exp0 <= mul_exp0;
    bc_exp1 <= mul_exp1;
    for (int part = 0; part < 4; part++) begin
      product = mul_sum[part] + mul_carry[part];
      bc_data[16*part +: 16] <= mul_norm ? product[30:15] : mul_raw[16*part +: 16];
    end
  end

  assign active = |norm_go || front_left != 10'd0 || resv_q != '0 || p1_valid || p2_valid || p3_valid
                  || sched != '0 || s_en || s1_valid || s2_valid || norm_done
                  || r1_valid || r2_valid || mul_valid || bc_valid || bc_start || start_pend;

  // Assertions hold from the first reset of three cycles or more on. A
  // random start state breaks them before it, and the reset synchronizer
  // of one level can pulse its reset for up to two cycles from such a state.
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= rst_n ? 2'd0 : reset_cycles + 2'd1;
    end
  end

  assign reset_seen = reset_cycles == 2'd3;

  // Check the fixed schedule of the normalized pass
  mant_with_data: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    s2_valid == pair_ready);
  mant_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    s2_valid |-> mant[0] <= UNITY && mant[1] <= UNITY);
  raw_apart_from_norm: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(s2_valid && r2_valid));
  norm_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    norm_go[1] |-> !norm_busy && front_left == 10'd0);

endmodule

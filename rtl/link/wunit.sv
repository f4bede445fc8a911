// Weight unit

module wunit import xform_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             beat_valid,
  input  logic             beat_norm,
  input  logic [1:0]       beat_ref,
  input  logic [6:0]       beat_addr,
  input  logic [63:0]      beat_data,
  input  logic [5:0]       beat_exp0,
  input  logic [5:0]       beat_exp1,
  input  logic             beat_last_raw,
  input  logic             beat_last_jb,
  input  logic             beat_last_norm,

  input  logic [1:0]       raw_jb,
  input  logic [1:0]       norm_jb,
  input  logic             norm_adapt,
  input  logic [4:0]       norm_mu,

  input  logic             correction_start,
  output logic             correction_done,

  output logic             clear_done,
  output logic             sum_done,
  output logic             v16_done,
  output logic             norm_done,
  output logic             active,

  output logic             fixed_announce_a,
  output logic             fixed_announce_b,
  output logic [3:0]       fixed_rd_en,
  output logic [3:0][7:0]  fixed_rd_addr,
  output logic [3:0]       fixed_wr_en,
  output logic [3:0][7:0]  fixed_wr_addr,
  output logic [3:0][31:0] fixed_wr_data,
  output logic             correction_req,
  output logic [7:0]       correction_pos0,
  output logic [7:0]       correction_pos1,
  input  logic             correction_gnt,
  input  logic [3:0][31:0] st_rd_data,

  output logic             wmem_en,
  output logic             wmem_we,
  output logic [8:0]       wmem_addr,
  output logic [63:0]      wmem0_wdata,
  output logic [63:0]      wmem1_wdata,
  input  logic [63:0]      wmem0_rdata,
  input  logic [63:0]      wmem1_rdata
);

  // Cycles after a beat reaches the edge register. Both kinds of beat meet
  // their second operand two cycles after its read, in the same multiplier
  // stage. A normalized beat reads its weights one cycle early where the
  // slot holds the write of the beat three cycles before it.
  localparam int E_READ  = 16;
  localparam int W_RAW   = 16;
  localparam int Y_READ  = 18;
  localparam int Y_WRITE = 22;
  localparam int W_READ  = 20;
  localparam int W_WRITE = 23;
  localparam int V16_WRITE = 24;
  localparam int OPERAND = E_READ + 2;
  localparam int LAST    = V16_WRITE - 1;

  // Raw beats of a block read their weights W_WRITE - W_RAW + 1 cycles or
  // more after the last normalized beat of the block before, so that they
  // find its writes done. The broadcast leaves at least XF_LAT + 1 cycles.
  localparam int RAW_GAP = W_WRITE - W_RAW + 1;

  typedef struct packed {
    logic       norm;
    logic       update;
    logic       first;
    logic       v16;
    logic       early;
    logic       last_raw;
    logic       last_jb;
    logic       last_norm;
    logic [1:0] row;
    logic [6:0] word;
  } beat_t;

  logic [LAST:0]    valid;
  beat_t            beat_in;
  beat_t            beat [1:LAST];
  logic [63:0]      data [1:OPERAND];
  logic [11:0]      shift [1:W_WRITE-2];

  logic             clear_active;
  logic [8:0]       clear_addr;

  logic             slot_raw;
  logic             slot_read;
  logic             slot_early;
  logic             slot_write;
  logic             slot_free_next;
  logic             slot_free_write;
  logic             correction_rd;
  logic             correction_wr;
  logic [8:0]       correction_addr;
  logic [63:0]      correction_wdata0;
  logic [63:0]      correction_wdata1;
  logic [1:0]       correction_row;
  logic             correction_busy;

  logic [63:0]      second;
  logic [1:0][15:0] operand_a_re;
  logic [1:0][15:0] operand_a_im;
  logic [1:0][15:0] operand_b_re;
  logic [1:0][16:0] operand_sum_a;
  logic [1:0][16:0] operand_diff_b;
  logic [1:0][16:0] operand_sum_b;
  logic [5:0][32:0] product;
  logic [3:0][32:0] gradient;
  logic [3:0][31:0] step;
  logic [3:0]       carry;
  logic [3:0][32:0] sum;
  logic [3:0][20:0] partial;
  logic [127:0]     w_hold;
  logic [127:0]     w_old;
  logic [3:0][31:0] w_new;
  logic [1:0][31:0] y_old;
  logic [1:0][31:0] y_held;
  logic [1:0][31:0] v16_held;
  logic [3:0][15:0] y_new;
  logic             stale_read;
  logic             raw_too_soon;

  // Word a holds bins k0 = {a[6], 0, a[5:0]} and k1 = k0 + 64
  function automatic logic [7:0] bin(input logic [6:0] word, input logic upper);
    return {word[6], upper, word[5:0]};
  endfunction

  function automatic logic [31:0] sat32_add(input logic [31:0] a, input logic [31:0] b, input logic cin);
    logic [32:0] total;
    total = {a[31], a} + {b[31], b} + 33'(cin);
    if (total[32] != total[31]) begin
      return total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return total[31:0];
  endfunction

  function automatic logic [15:0] sat16(input logic [21:0] v);
    if (v[21:15] != {7{v[15]}}) begin
      return v[21] ? 16'h8000 : 16'h7fff;
    end
    return v[15:0];
  endfunction

  // Classify the beat in the edge register
  assign valid[0] = beat_valid;

  always_comb begin
    beat_in.norm = beat_norm;
    beat_in.update = beat_norm && norm_adapt;
    beat_in.first = !beat_norm && (beat_ref == raw_jb);
    beat_in.v16 = beat_norm && norm_adapt && (beat_ref == norm_jb);
    beat_in.early = valid[W_WRITE-W_READ] && beat[W_WRITE-W_READ].update;
    beat_in.last_raw = beat_last_raw;
    beat_in.last_jb = beat_last_jb;
    beat_in.last_norm = beat_last_norm;
    beat_in.row = beat_ref;
    beat_in.word = beat_addr;
  end

  // Carry every beat down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[LAST:1] <= '0;
    end else begin
      valid[LAST:1] <= valid[LAST-1:0];
    end
  end

  always_ff @(posedge clk) begin
    beat[1] <= beat_in;
    data[1] <= beat_data;
    shift[1] <= {beat_exp1 + {1'b0, norm_mu}, beat_exp0 + {1'b0, norm_mu}};
    for (int s = 2; s <= LAST; s++) begin
      beat[s] <= beat[s-1];
    end
    for (int s = 2; s <= OPERAND; s++) begin
      data[s] <= data[s-1];
    end
    for (int s = 2; s <= W_WRITE - 2; s++) begin
      shift[s] <= shift[s-1];
    end
  end

  // Announce store cycles XF_RESV ahead. E is read XF_RESV cycles after
  // the beat arrives, so its announcement comes from the edge register.
  assign fixed_announce_a = (beat_valid && beat_in.update)
                 || (valid[Y_READ-XF_RESV] && !beat[Y_READ-XF_RESV].norm && !beat[Y_READ-XF_RESV].first);
  assign fixed_announce_b = (valid[V16_WRITE-XF_RESV] && beat[V16_WRITE-XF_RESV].v16)
                 || (valid[Y_WRITE-XF_RESV] && !beat[Y_WRITE-XF_RESV].norm);

  // Clear both weight SRAMs after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Weight SRAM slots of the beats, for the next cycle
  assign slot_raw = valid[W_RAW-1] && !beat[W_RAW-1].norm;
  assign slot_read = valid[W_READ-1] && beat[W_READ-1].update && !beat[W_READ-1].early;
  assign slot_early = valid[W_READ-2] && beat[W_READ-2].update && beat[W_READ-2].early;
  assign slot_write = valid[W_WRITE-1] && beat[W_WRITE-1].update;

  // The correction takes a slot only where its write four cycles later is free too
  always_comb begin
    slot_free_next = !clear_active && !slot_raw && !slot_read && !slot_early && !slot_write;
    slot_free_write = 1'b1;
    if (valid[W_RAW-4] && !beat[W_RAW-4].norm) begin
      slot_free_write = 1'b0;
    end
    if (valid[W_READ-4] && beat[W_READ-4].update && !beat[W_READ-4].early) begin
      slot_free_write = 1'b0;
    end
    if (valid[W_READ-5] && beat[W_READ-5].update && beat[W_READ-5].early) begin
      slot_free_write = 1'b0;
    end
    if (valid[W_WRITE-4] && beat[W_WRITE-4].update) begin
      slot_free_write = 1'b0;
    end
  end

  wunit_correction u_correction (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (correction_start),
    .start_ref      (norm_jb),
    .busy           (correction_busy),
    .done           (correction_done),
    .row            (correction_row),
    .c_req          (correction_req),
    .c_pos0         (correction_pos0),
    .c_pos1         (correction_pos1),
    .c_gnt          (correction_gnt),
    .st_rd_data     (st_rd_data),
    .slot_free_next (slot_free_next),
    .slot_free_write(slot_free_write),
    .w_rd           (correction_rd),
    .w_wr           (correction_wr),
    .w_addr         (correction_addr),
    .w_wdata0       (correction_wdata0),
    .w_wdata1       (correction_wdata1),
    .wmem0_rdata    (wmem0_rdata),
    .wmem1_rdata    (wmem1_rdata)
  );

  // Weight SRAM port, registered for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wmem_en <= 1'b0;
      wmem_we <= 1'b0;
    end else begin
      wmem_en <= clear_active || slot_raw || slot_read || slot_early || slot_write || correction_rd || correction_wr;
      wmem_we <= clear_active || slot_write || correction_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      wmem_addr <= clear_addr;
      wmem0_wdata <= '0;
      wmem1_wdata <= '0;
    end else if (slot_write) begin
      wmem_addr <= {beat[W_WRITE-1].row, beat[W_WRITE-1].word};
      wmem0_wdata <= {w_new[1], w_new[0]};
      wmem1_wdata <= {w_new[3], w_new[2]};
    end else if (slot_raw) begin
      wmem_addr <= {beat[W_RAW-1].row, beat[W_RAW-1].word};
    end else if (slot_read) begin
      wmem_addr <= {beat[W_READ-1].row, beat[W_READ-1].word};
    end else if (slot_early) begin
      wmem_addr <= {beat[W_READ-2].row, beat[W_READ-2].word};
    end else begin
      wmem_addr <= correction_addr;
      wmem0_wdata <= correction_wdata0;
      wmem1_wdata <= correction_wdata1;
    end
  end

  // Multiplier operands: X with w16 for a raw beat, Xn with E for a normalized one
  always_comb begin
    if (!beat[OPERAND].norm) begin
      second = {wmem1_rdata[63:48], wmem1_rdata[31:16], wmem0_rdata[63:48], wmem0_rdata[31:16]};
    end else begin
      second = {st_rd_data[xf_bank(bin(beat[OPERAND].word, 1'b1))],
                st_rd_data[xf_bank(bin(beat[OPERAND].word, 1'b0))]};
    end
  end

  // Form the complex products from three real ones: with k1 = br (ar + ai),
  // k2 = ar (bi - br) and k3 = ai (br + bi), a * b is (k1 - k3, k1 + k2).
  // A normalized beat takes conj(a), so it subtracts ai and adds k3.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      operand_a_re[b] <= data[OPERAND][32*b +: 16];
      operand_a_im[b] <= data[OPERAND][32*b+16 +: 16];
      operand_b_re[b] <= second[32*b +: 16];
      if (beat[OPERAND].norm) begin
        operand_sum_a[b] <= {data[OPERAND][32*b+15], data[OPERAND][32*b +: 16]}
                          - {data[OPERAND][32*b+31], data[OPERAND][32*b+16 +: 16]};
      end else begin
        operand_sum_a[b] <= {data[OPERAND][32*b+15], data[OPERAND][32*b +: 16]}
                          + {data[OPERAND][32*b+31], data[OPERAND][32*b+16 +: 16]};
      end
      operand_diff_b[b] <= {second[32*b+31], second[32*b+16 +: 16]} - {second[32*b+15], second[32*b +: 16]};
      operand_sum_b[b] <= {second[32*b+15], second[32*b +: 16]} + {second[32*b+31], second[32*b+16 +: 16]};
    end
  end

  wunit_mul u_mul (
    .clk    (clk),
    .a_re   (operand_a_re),
    .a_im   (operand_a_im),
    .b_re   (operand_b_re),
    .sum_a  (operand_sum_a),
    .diff_b (operand_diff_b),
    .sum_b  (operand_sum_b),
    .product(product)
  );

  // Gradient conj(Xn) * E, 33-bit parts
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      gradient[2*b] <= product[3*b] + product[3*b+2];
      gradient[2*b+1] <= product[3*b] + product[3*b+1];
    end
  end

  // Step, shifted by n + mu
  for (genvar part = 0; part < 4; part++) begin : g_step
    wunit_step u_step (
      .clk     (clk),
      .gradient(gradient[part]),
      .shift   (shift[W_WRITE-2][6*(part/2) +: 6]),
      .step    (step[part]),
      .carry   (carry[part])
    );
  end

  // Weight update, with the weights read one cycle early held over
  always_ff @(posedge clk) begin
    w_hold <= {wmem1_rdata, wmem0_rdata};
  end

  always_comb begin
    if (beat[W_WRITE-1].early) begin
      w_old = w_hold;
    end else begin
      w_old = {wmem1_rdata, wmem0_rdata};
    end
    for (int c = 0; c < 4; c++) begin
      w_new[c] = sat32_add(w_old[32*c +: 32], step[c], carry[c]);
    end
  end

  // Filter product X * w16, rounded by 2^12
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sum[2*b] = product[3*b] - product[3*b+2] + 33'd2048;
      sum[2*b+1] = product[3*b] + product[3*b+1] + 33'd2048;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      partial[c] <= sum[c][32:12];
    end
  end

  // Hold the upper halves a cycle on their way to the store
  // The store lies across the partition from the weight SRAMs, so the
  // update and the long wire get a cycle each.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      v16_held[b] <= {w_new[2*b+1][31:16], w_new[2*b][31:16]};
    end
  end

  // Hold the old sums a cycle after the store read, for the same reason
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      y_held[b] <= st_rd_data[xf_bank(bin(beat[Y_WRITE-2].word, b[0]))];
    end
  end

  // Sum Y: the first reference writes, the others accumulate
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      y_old[b] = y_held[b];
    end
    for (int c = 0; c < 4; c++) begin
      if (beat[Y_WRITE-1].first) begin
        y_new[c] = sat16({partial[c][20], partial[c]});
      end else begin
        y_new[c] = sat16({partial[c][20], partial[c]} + {{6{y_old[c/2][16*(c%2)+15]}}, y_old[c/2][16*(c%2) +: 16]});
      end
    end
  end

  // Store port of the fixed client, registered for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed_rd_en <= '0;
      fixed_wr_en <= '0;
    end else begin
      fixed_rd_en <= '0;
      fixed_wr_en <= '0;
      for (int b = 0; b < 2; b++) begin
        if (valid[E_READ-1] && beat[E_READ-1].update) begin
          fixed_rd_en[xf_bank(bin(beat[E_READ-1].word, b[0]))] <= 1'b1;
        end
        if (valid[Y_READ-1] && !beat[Y_READ-1].norm && !beat[Y_READ-1].first) begin
          fixed_rd_en[xf_bank(bin(beat[Y_READ-1].word, b[0]))] <= 1'b1;
        end
        if (valid[V16_WRITE-1] && beat[V16_WRITE-1].v16) begin
          fixed_wr_en[xf_bank(bin(beat[V16_WRITE-1].word, b[0]))] <= 1'b1;
        end
        if (valid[Y_WRITE-1] && !beat[Y_WRITE-1].norm) begin
          fixed_wr_en[xf_bank(bin(beat[Y_WRITE-1].word, b[0]))] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (valid[E_READ-1] && beat[E_READ-1].norm) begin
        fixed_rd_addr[xf_bank(bin(beat[E_READ-1].word, b[0]))] <= xf_addr(2'd2, bin(beat[E_READ-1].word, b[0]));
      end else begin
        fixed_rd_addr[xf_bank(bin(beat[Y_READ-1].word, b[0]))] <= xf_addr(2'd2, bin(beat[Y_READ-1].word, b[0]));
      end
      if (valid[V16_WRITE-1] && beat[V16_WRITE-1].norm) begin
        fixed_wr_addr[xf_bank(bin(beat[V16_WRITE-1].word, b[0]))] <= xf_addr(2'd0, bin(beat[V16_WRITE-1].word, b[0]));
        fixed_wr_data[xf_bank(bin(beat[V16_WRITE-1].word, b[0]))] <= v16_held[b];
      end else begin
        fixed_wr_addr[xf_bank(bin(beat[Y_WRITE-1].word, b[0]))] <= xf_addr(2'd2, bin(beat[Y_WRITE-1].word, b[0]));
        fixed_wr_data[xf_bank(bin(beat[Y_WRITE-1].word, b[0]))] <= {y_new[2*b+1], y_new[2*b]};
      end
    end
  end

  // Pass events on when the last write of each pass is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      v16_done <= 1'b0;
      norm_done <= 1'b0;
    end else begin
      sum_done <= valid[Y_WRITE-1] && !beat[Y_WRITE-1].norm && beat[Y_WRITE-1].last_raw;
      v16_done <= valid[V16_WRITE-1] && beat[V16_WRITE-1].v16 && beat[V16_WRITE-1].last_jb;
      norm_done <= valid[W_WRITE-1] && beat[W_WRITE-1].norm && beat[W_WRITE-1].last_norm;
    end
  end

  assign active = (|valid[LAST:1]) || clear_active || correction_busy || correction_done || wmem_en
               || (|fixed_rd_en) || (|fixed_wr_en) || sum_done || v16_done || norm_done;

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

  // Weights of a row must be final before the next block filters with them
  always_comb begin
    stale_read = correction_busy && (correction_row == beat[W_RAW-1].row);
    for (int s = 1; s < W_WRITE - 1; s++) begin
      if (valid[s] && beat[s].update && (beat[s].row == beat[W_RAW-1].row)) begin
        stale_read = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    slot_raw |-> !stale_read);

  // Raw beats keep their distance from the normalized pass before them
  always_comb begin
    raw_too_soon = 1'b0;
    for (int s = 1; s < RAW_GAP; s++) begin
      if (valid[s] && beat[s].norm) begin
        raw_too_soon = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (beat_valid && !beat_norm) |-> !raw_too_soon);

  // A beat reads its word {j, a} in both weight SRAMs, one bin from each
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    slot_raw |=> (wmem_en && !wmem_we && (wmem_addr == {beat[W_RAW].row, beat[W_RAW].word})));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    slot_read |=> (wmem_en && !wmem_we && (wmem_addr == {beat[W_READ].row, beat[W_READ].word})));

  // One user per weight SRAM cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (3'(clear_active) + 3'(slot_raw) + 3'(slot_read) + 3'(slot_early) + 3'(slot_write)
     + 3'(correction_rd) + 3'(correction_wr)) <= 3'd1);

  // One beat per store port cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(valid[E_READ-1] && beat[E_READ-1].update && valid[Y_READ-1] && !beat[Y_READ-1].norm));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(valid[V16_WRITE-1] && beat[V16_WRITE-1].v16 && valid[Y_WRITE-1] && !beat[Y_WRITE-1].norm));

  // Beats wait for the clear, and normalized beats come at most every other cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    beat_valid |-> clear_done);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(beat_valid && beat_norm && valid[1] && beat[1].norm));

endmodule

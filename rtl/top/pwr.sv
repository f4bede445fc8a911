// Bin power update

module pwr import xform_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [3:0]        alpha,
  output logic              active,
  output logic              done,

  output logic              s_en,
  output logic [8:0]        s_addr,
  input  logic [63:0]       s_rdata,

  output logic [3:0]        rd_req,
  output logic [3:0][7:0]   rd_addr,
  input  logic [3:0]        rd_gnt,
  input  logic [3:0][31:0]  rd_data,
  output logic [3:0]        wr_req,
  output logic [3:0][7:0]   wr_addr,
  output logic [3:0][31:0]  wr_data,
  input  logic [3:0]        wr_gnt
);

  localparam logic [1:0] POWER_REGION = 2'd1;
  localparam int DEPTH = 4;
  localparam int QUEUE = 4;

  logic       running;
  logic [3:0] shift;

  logic       issue;
  logic [7:0] issue_word;
  logic [1:0] issue_ref;
  logic [2:0] owed;

  logic       mid_valid;
  logic       mid_first;
  logic       mid_last;
  logic       read_first;
  logic       read_last;
  logic       data_valid;
  logic       data_first;
  logic       data_last;
  logic       in_valid;
  logic       in_first;
  logic       in_last;
  logic [63:0] in_data;
  logic       part_valid;
  logic       part_first;
  logic       part_last;
  logic [3:0][14:0] high_square;
  logic [3:0][11:0] cross_low;
  logic [3:0][11:0] cross_high;
  logic [3:0][15:0] low_square;
  logic       sq_valid;
  logic       sq_first;
  logic       sq_last;
  logic [3:0][30:0] square;
  logic       pair_valid;
  logic       pair_first;
  logic       pair_last;
  logic [1:0][31:0] pair;
  logic       acc_valid;
  logic       acc_last;
  logic [1:0][33:0] acc;

  logic [DEPTH-1:0][63:0] sums;
  logic [1:0] put_ptr;
  logic [1:0] take_ptr;
  logic       push;
  logic       take;

  logic [7:0] pushed;
  logic [8:0] req_item;
  logic       req_valid;
  logic [7:0] req_k;
  logic [1:0] req_bank;
  logic [8:0] next_item;
  logic [7:0] next_k;
  logic [7:0] next_word;
  logic [1:0] next_bank;
  logic       next_ok;
  logic       load;
  logic       asked;
  logic [2:0] pending;
  logic       b1_valid;
  logic [7:0] b1_k;
  logic [1:0] b1_bank;
  logic       b2_valid;
  logic [7:0] b2_k;
  logic [1:0] b2_bank;
  logic       c_valid;
  logic [7:0] c_k;
  logic [1:0] c_bank;
  logic [31:0] c_power;
  logic [31:0] c_sum;
  logic       d_valid;
  logic [7:0] d_k;
  logic [1:0] d_bank;
  logic [31:0] d_power;
  logic [15:0] d_sum_high;
  logic [16:0] d_low;
  logic       e_valid;
  logic [7:0] e_k;
  logic [1:0] e_bank;
  logic [31:0] e_power;
  logic [32:0] e_diff;
  logic       f_valid;
  logic [7:0] f_k;
  logic [1:0] f_bank;
  logic [31:0] f_power;
  logic [32:0] f_step;
  logic       g_valid;
  logic [7:0] g_k;
  logic [1:0] g_bank;
  logic [15:0] g_power_high;
  logic [15:0] g_step_high;
  logic [16:0] g_low;
  logic [QUEUE-1:0][7:0]  queue_k;
  logic [QUEUE-1:0][1:0]  queue_bank;
  logic [QUEUE-1:0][31:0] queue_power;
  logic [1:0] queue_put;
  logic [1:0] queue_take;
  logic [2:0] queue_count;
  logic       queue_any;
  logic [1:0]       slot_valid;
  logic [1:0][31:0] slot_power;
  logic [1:0][7:0]  slot_addr;
  logic [1:0][1:0]  slot_bank;
  logic             slot_next;
  logic             fill_slot;
  logic             w_load;
  logic             w_valid;
  logic [1:0]       w_bank;
  logic             w_done;

  // Pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (running && req_item[8] && pending == 3'd0) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift <= alpha;
    end
  end

  assign active = running | done;

  // Read the four references' S words of each word address
  assign issue = running && (issue_ref != 2'd0 || (!issue_word[7] && owed < 3'(DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word <= '0;
      issue_ref <= '0;
      owed <= '0;
      s_en <= 1'b0;
      mid_valid <= 1'b0;
      data_valid <= 1'b0;
      in_valid <= 1'b0;
      part_valid <= 1'b0;
      sq_valid <= 1'b0;
      pair_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      if (start) begin
        issue_word <= '0;
        issue_ref <= '0;
      end else if (issue) begin
        issue_ref <= issue_ref + 2'd1;
        if (issue_ref == 2'd3) begin
          issue_word <= issue_word + 8'd1;
        end
      end
      owed <= owed + 3'(issue && issue_ref == 2'd0) - 3'(take);
      s_en <= issue;
      mid_valid <= s_en;
      data_valid <= mid_valid;
      in_valid <= data_valid;
      part_valid <= in_valid;
      sq_valid <= part_valid;
      pair_valid <= sq_valid;
      acc_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_addr <= {issue_ref, issue_word[6:0]};
    read_first <= issue_ref == 2'd0;
    read_last <= issue_ref == 2'd3;
    mid_first <= read_first;
    mid_last <= read_last;
    data_first <= mid_first;
    data_last <= mid_last;
    in_first <= data_first;
    in_last <= data_last;
    part_first <= in_first;
    part_last <= in_last;
    sq_first <= part_first;
    sq_last <= part_last;
    pair_first <= sq_first;
    pair_last <= sq_last;
    acc_last <= pair_last;
  end

  // Register the selected S word
  always_ff @(posedge clk) begin
    in_data <= s_rdata;
  end

  // Square each component from partial products. With x = 256h + 16m + b,
  // h signed and m, b unsigned nibbles, x^2 = 2^16 h^2 + 2^13 hm + 2^9 hb
  // plus the square of the low byte.
  always_ff @(posedge clk) begin
    logic signed [16:0] high;
    logic signed [16:0] middle;
    logic signed [16:0] bottom;
    logic signed [16:0] low;
    for (int part = 0; part < 4; part++) begin
      high = 17'($signed(in_data[16*part+8 +: 8]));
      middle = {13'h0000, in_data[16*part+4 +: 4]};
      bottom = {13'h0000, in_data[16*part +: 4]};
      low = {9'h000, in_data[16*part +: 8]};
      high_square[part] <= 15'(high * high);
      cross_high[part] <= 12'(high * middle);
      cross_low[part] <= 12'(high * bottom);
      low_square[part] <= 16'(low * low);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      square[part] <= 31'({high_square[part], 16'h0000} + {{7{cross_high[part][11]}}, cross_high[part], 13'h0000}
                          + {{11{cross_low[part][11]}}, cross_low[part], 9'h000} + {16'h0000, low_square[part]});
    end
  end

  // Add the two components of each bin
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 2; bin++) begin
      pair[bin] <= 32'(square[2*bin]) + 32'(square[2*bin+1]);
    end
  end

  // Accumulate |X|^2 over the references
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int bin = 0; bin < 2; bin++) begin
        acc[bin] <= (pair_first ? 34'd0 : acc[bin]) + 34'(pair[bin]);
      end
    end
  end

  assign push = acc_valid && acc_last;

  // Hold S(k) pairs until their power words are read
  always_ff @(posedge clk) begin
    if (push) begin
      sums[put_ptr] <= {acc[1][33:2], acc[0][33:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      put_ptr <= '0;
      take_ptr <= '0;
      pushed <= '0;
    end else begin
      if (start) begin
        put_ptr <= '0;
        take_ptr <= '0;
        pushed <= '0;
      end else begin
        put_ptr <= put_ptr + 2'(push);
        take_ptr <= take_ptr + 2'(take);
        pushed <= pushed + 8'(push);
      end
    end
  end

  // Read P(k) of each bin as a stream client, k0 then k1 of every word, from
  // a request register, once the word's S(k) pair is pushed. The stages after
  // the read never stall, so a request is made only while the queue and the
  // write slots have room for every bin in flight, counting the request held
  // as granted.
  assign next_item = req_item + 9'(req_valid);
  assign next_k = {next_item[7], next_item[0], next_item[6:1]};
  assign next_bank = xf_bank(next_k);
  assign next_word = {1'b0, next_item[7:1]};
  assign next_ok = running && !next_item[8] && (next_word < pushed || (push && next_word == pushed))
                   && pending + 3'(req_valid) <= 3'(QUEUE + 1);
  assign asked = req_valid && rd_gnt[req_bank];
  assign load = !req_valid || asked;

  always_comb begin
    rd_req = '0;
    rd_req[req_bank] = req_valid;
    rd_addr = {4{xf_addr(POWER_REGION, req_k)}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_item <= '0;
      req_valid <= 1'b0;
      pending <= '0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      if (start) begin
        req_item <= '0;
        req_valid <= 1'b0;
      end else if (load) begin
        req_item <= next_item;
        req_valid <= next_ok;
      end
      pending <= pending + 3'(asked) - 3'(w_done);
      b1_valid <= asked;
      b2_valid <= b1_valid;
      c_valid <= b2_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
      f_valid <= e_valid;
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_k <= next_k;
      req_bank <= next_bank;
    end
    b1_k <= req_k;
    b1_bank <= req_bank;
    b2_k <= b1_k;
    b2_bank <= b1_bank;
  end

  // Take the power word and its S(k) as it arrives, and free the S(k) pair
  // with the second bin
  assign take = b2_valid && b2_k[6];

  always_ff @(posedge clk) begin
    c_power <= rd_data[b2_bank];
    c_sum <= sums[take_ptr][32*b2_k[6] +: 32];
    c_k <= b2_k;
    c_bank <= b2_bank;
  end

  // Form S(k) - P(k), low half first
  always_ff @(posedge clk) begin
    d_low <= {1'b0, c_sum[15:0]} - {1'b0, c_power[15:0]};
    d_sum_high <= c_sum[31:16];
    d_power <= c_power;
    d_k <= c_k;
    d_bank <= c_bank;
  end

  always_ff @(posedge clk) begin
    e_diff <= {{1'b0, d_sum_high} - {1'b0, d_power[31:16]} - 17'(d_low[16]), d_low[15:0]};
    e_power <= d_power;
    e_k <= d_k;
    e_bank <= d_bank;
  end

  // Take S(k) where it exceeds P(k), else step P(k) toward it
  always_ff @(posedge clk) begin
    f_step <= e_diff[32] ? 33'($signed(e_diff) >>> shift) : e_diff;
    f_power <= e_power;
    f_k <= e_k;
    f_bank <= e_bank;
  end

  // Add the step to P(k), low half first
  always_ff @(posedge clk) begin
    g_low <= {1'b0, f_power[15:0]} + {1'b0, f_step[15:0]};
    g_power_high <= f_power[31:16];
    g_step_high <= f_step[31:16];
    g_k <= f_k;
    g_bank <= f_bank;
  end

  // Queue the new P(k) with its high half
  always_ff @(posedge clk) begin
    if (g_valid) begin
      queue_power[queue_put] <= {g_power_high + g_step_high + 16'(g_low[16]), g_low[15:0]};
      queue_k[queue_put] <= g_k;
      queue_bank[queue_put] <= g_bank;
    end
  end

  // Move queued words into two write slots in turn. A slot loads only while
  // it is empty, so no enable waits for the write grant.
  assign queue_any = queue_count != 3'd0;
  assign fill_slot = slot_valid[slot_next] ? !slot_next : slot_next;
  assign w_load = queue_any && !slot_valid[fill_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_put <= '0;
      queue_take <= '0;
      queue_count <= '0;
      slot_valid <= '0;
      slot_next <= 1'b0;
    end else begin
      queue_put <= queue_put + 2'(g_valid);
      queue_take <= queue_take + 2'(w_load);
      queue_count <= queue_count + 3'(g_valid) - 3'(w_load);
      if (w_load) begin
        slot_valid[fill_slot] <= 1'b1;
      end
      if (w_done) begin
        slot_valid[slot_next] <= 1'b0;
        slot_next <= !slot_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (w_load && fill_slot == slot[0]) begin
        slot_power[slot] <= queue_power[queue_take];
        slot_addr[slot] <= xf_addr(POWER_REGION, queue_k[queue_take]);
        slot_bank[slot] <= queue_bank[queue_take];
      end
    end
  end

  // Write P(k) back from the older slot
  assign w_valid = slot_valid[slot_next];
  assign w_bank = slot_bank[slot_next];

  always_comb begin
    wr_req = '0;
    wr_req[w_bank] = w_valid;
    wr_addr = {4{slot_addr[slot_next]}};
    wr_data = {4{slot_power[slot_next]}};
  end

  assign w_done = w_valid && wr_gnt[w_bank];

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

  // Check the buffer and the fixed-latency stages
  sums_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    owed <= 3'(DEPTH));
  queue_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    queue_count <= 3'(QUEUE) && pending <= 3'(QUEUE + 2));
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    start |-> !running);

endmodule

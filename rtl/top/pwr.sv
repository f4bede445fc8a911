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
  logic       sq_valid;
  logic       sq_first;
  logic       sq_last;
  logic [3:0][30:0] square;
  logic [1:0][33:0] acc;
  logic [1:0][33:0] acc_next;

  logic [DEPTH-1:0][63:0] sums;
  logic [1:0] put_ptr;
  logic [1:0] take_ptr;
  logic [2:0] count;
  logic       push;
  logic       take;

  logic [7:0] ask_word;
  logic       ask;
  logic       asked;
  logic [1:0] ask_bank0;
  logic [1:0] ask_bank1;
  logic [7:0] ask_k0;
  logic [7:0] ask_k1;
  logic       b1_valid;
  logic [6:0] b1_word;
  logic       b2_valid;
  logic [6:0] b2_word;
  logic       b3_valid;
  logic [6:0] b3_word;
  logic [1:0][31:0] b3_power;
  logic [1:0][32:0] b3_diff;
  logic       b3_move;
  logic       w_valid;
  logic [6:0] w_word;
  logic [1:0][31:0] w_power;
  logic       w_done;
  logic [2:0] back_count;
  logic [7:0] w_k0;
  logic [7:0] w_k1;
  logic [3:0] w_banks;

  // Pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (w_done && w_word == 7'd127) begin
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
      sq_valid <= 1'b0;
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
      sq_valid <= in_valid;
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
    sq_first <= in_first;
    sq_last <= in_last;
  end

  // Register the selected S word, then square each component
  always_ff @(posedge clk) begin
    in_data <= s_rdata;
    for (int part = 0; part < 4; part++) begin
      square[part] <= 31'($signed(in_data[16*part +: 16]) * $signed(in_data[16*part +: 16]));
    end
  end

  // Accumulate |X|^2 over the references
  always_comb begin
    for (int bin = 0; bin < 2; bin++) begin
      acc_next[bin] = (sq_first ? 34'd0 : acc[bin]) + 34'(square[2*bin]) + 34'(square[2*bin+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (sq_valid) begin
      acc <= acc_next;
    end
  end

  assign push = sq_valid && sq_last;

  // Hold S(k) pairs until their power words are read
  always_ff @(posedge clk) begin
    if (push) begin
      sums[put_ptr] <= {acc_next[1][33:2], acc_next[0][33:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      put_ptr <= '0;
      take_ptr <= '0;
      count <= '0;
    end else begin
      if (start) begin
        put_ptr <= '0;
        take_ptr <= '0;
      end else begin
        put_ptr <= put_ptr + 2'(push);
        take_ptr <= take_ptr + 2'(take);
      end
      count <= count + 3'(push) - 3'(take);
    end
  end

  // Read P(k0) and P(k1) as a stream client
  assign ask_k0 = {ask_word[6], 1'b0, ask_word[5:0]};
  assign ask_k1 = {ask_word[6], 1'b1, ask_word[5:0]};
  assign ask_bank0 = xf_bank(ask_k0);
  assign ask_bank1 = xf_bank(ask_k1);
  assign back_count = 3'(b1_valid) + 3'(b2_valid) + 3'(b3_valid) + 3'(w_valid);
  assign ask = running && !ask_word[7] && count > 3'(b1_valid) + 3'(b2_valid) && back_count < 3'd2;

  always_comb begin
    rd_req = '0;
    rd_addr = '0;
    if (ask) begin
      rd_req[ask_bank0] = 1'b1;
      rd_req[ask_bank1] = 1'b1;
    end
    rd_addr[ask_bank0] = xf_addr(POWER_REGION, ask_k0);
    rd_addr[ask_bank1] = xf_addr(POWER_REGION, ask_k1);
  end

  assign asked = ask && (rd_gnt & rd_req) == rd_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask_word <= '0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      if (start) begin
        ask_word <= '0;
      end else if (asked) begin
        ask_word <= ask_word + 8'd1;
      end
      b1_valid <= asked;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid || (b3_valid && !b3_move);
      w_valid <= b3_move || (w_valid && !w_done);
    end
  end

  always_ff @(posedge clk) begin
    b1_word <= ask_word[6:0];
    b2_word <= b1_word;
  end

  // Form S(k) - P(k) when the power words arrive
  assign take = b2_valid;

  always_ff @(posedge clk) begin
    logic [7:0] k0;
    logic [7:0] k1;
    logic [63:0] sum_pair;
    if (b2_valid) begin
      k0 = {b2_word[6], 1'b0, b2_word[5:0]};
      k1 = {b2_word[6], 1'b1, b2_word[5:0]};
      sum_pair = sums[take_ptr];
      b3_power[0] <= rd_data[xf_bank(k0)];
      b3_power[1] <= rd_data[xf_bank(k1)];
      b3_diff[0] <= {1'b0, sum_pair[31:0]} - {1'b0, rd_data[xf_bank(k0)]};
      b3_diff[1] <= {1'b0, sum_pair[63:32]} - {1'b0, rd_data[xf_bank(k1)]};
      b3_word <= b2_word;
    end
  end

  assign b3_move = b3_valid && (!w_valid || w_done);

  // Take S(k) where it exceeds P(k), else smooth P(k) toward it
  always_ff @(posedge clk) begin
    logic [32:0] step;
    if (b3_move) begin
      for (int bin = 0; bin < 2; bin++) begin
        step = b3_diff[bin][32] ? 33'($signed(b3_diff[bin]) >>> shift) : b3_diff[bin];
        w_power[bin] <= 32'({1'b0, b3_power[bin]} + step);
      end
      w_word <= b3_word;
    end
  end

  // Write the new P(k0) and P(k1) back
  assign w_k0 = {w_word[6], 1'b0, w_word[5:0]};
  assign w_k1 = {w_word[6], 1'b1, w_word[5:0]};

  always_comb begin
    w_banks = '0;
    w_banks[xf_bank(w_k0)] = 1'b1;
    w_banks[xf_bank(w_k1)] = 1'b1;
    wr_req = w_valid ? w_banks : 4'b0;
    wr_addr = '0;
    wr_data = '0;
    wr_addr[xf_bank(w_k0)] = xf_addr(POWER_REGION, w_k0);
    wr_addr[xf_bank(w_k1)] = xf_addr(POWER_REGION, w_k1);
    wr_data[xf_bank(w_k0)] = w_power[0];
    wr_data[xf_bank(w_k1)] = w_power[1];
  end

  assign w_done = w_valid && (wr_gnt & wr_req) == wr_req;

  // Check the buffer and the fixed-latency stages
  sums_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    count <= 3'(DEPTH) && !(push && count == 3'(DEPTH)));
  data_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(b2_valid && b3_valid && !b3_move));
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !running);

endmodule

// Radix-4 transform engine

module xform import xform_pkg::*; #(
  parameter int LANES = 3,
  parameter bit TOP   = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               job_start,
  input  logic               job_inverse,
  input  logic               job_scaled,
  input  xf_src_t            job_src,
  input  logic [1:0]         job_src_region,
  input  logic               job_src_half,
  input  xf_dst_t            job_dst,
  input  logic [1:0]         job_dst_region,
  input  logic               job_dst_half,
  input  logic [1:0]         job_ref,
  output logic               busy,
  output logic               done,
  input  logic               hold_last,
  input  logic [XF_RESV-1:0] resv_a,
  input  logic [XF_RESV-1:0] resv_b,
  output logic [3:0]         st_rd_en,
  output logic [3:0][7:0]    st_rd_addr,
  input  logic [3:0][31:0]   st_rd_data,
  output logic [3:0]         st_wr_en,
  output logic [3:0][7:0]    st_wr_addr,
  output logic [3:0][31:0]   st_wr_data,
  output logic               sm_en,
  output logic               sm_we,
  output logic [8:0]         sm_addr,
  output logic [63:0]        sm_wdata,
  output logic [63:0]        sm_wmask,
  input  logic [63:0]        sm_rdata,
  output logic               beat_valid,
  output logic [1:0]         beat_ref,
  output logic [6:0]         beat_addr,
  output logic [63:0]        beat_data
);

  // Most multiplier cycles that one butterfly takes
  localparam int SLOTS = (3 + LANES - 1) / LANES;

  // History writes of XS_TOP go out straight from the S read data, five
  // cycles ahead of the stage writes. A butterfly issued five cycles after
  // another would write both in one cycle, so its port B footprint holds it
  // back a cycle.
  localparam int HISTORY_LAT = 3;

  // Stage s+1 reads a word at least 16 issues after the stage s butterfly
  // that wrote it (16 from stage 0 to 1, 52 and 61 for the later stages).
  // An issue takes at least a cycle and XF_LAT is below 16, so each stage
  // follows the previous one without a drain.

  // Job
  logic               inverse_q;
  logic               scaled_q;
  xf_src_t            src_q;
  logic [1:0]         src_region_q;
  logic               src_half_q;
  xf_dst_t            dst_q;
  logic [1:0]         dst_region_q;
  logic               dst_half_q;
  logic [1:0]         ref_q;

  // Issue
  logic               busy_q;
  logic               done_q;
  logic               issued_q;
  logic [1:0]         stage_q;
  logic [5:0]         bfly_q;
  logic [XF_RESV-1:0] own_a;
  logic [XF_RESV-1:0] own_b;
  logic [XF_RESV-1:0] own_s;
  logic [XF_RESV-1:0] own_m;
  logic [XF_RESV-1:0] need_a;
  logic [XF_RESV-1:0] need_b;
  logic [XF_RESV-1:0] need_s;
  logic [XF_RESV-1:0] need_m;
  logic [3:1]         issue_words;
  logic               blocked;
  logic               issue;

  // Butterflies in flight, by cycles since issue
  logic [XF_LAT-1:0]      pipe_valid;
  logic [XF_LAT-1:0][1:0] pipe_stage;
  logic [XF_LAT-1:0][5:0] pipe_bfly;
  logic [XF_LAT-1:0][3:1] pipe_words;

  // Reads
  logic [3:0]         read_en;
  logic [3:0][7:0]    read_addr;
  logic [3:0][1:0]    read_bank_word;
  logic [3:0]         dread_en;
  logic [3:0][7:0]    dread_addr;
  logic [3:0][1:0]    dread_bank_word;
  logic [3:0][1:0]    read_word_bank;
  logic [3:0][1:0]    dread_word_bank;
  logic               dread_now;
  logic [3:0]         st_rd_en_q;
  logic [3:0][7:0]    st_rd_addr_q;
  logic [3:0][1:0]    read_bank [3];

  // Datapath
  logic [3:0][31:0]   operand;
  logic [3:0][31:0]   bfly_result;
  logic [3:0][31:0]   pipe_in;
  logic [3:1][7:0]    turn_exponent;
  logic [3:0][31:0]   pipe_turned;
  logic [3:0][31:0]   pipe_data [4:XF_LAT-1];
  logic [3:1][16:0]   pipe_sum [4:3+SLOTS];
  logic [7:0]         lane_exponent [LANES];
  logic [31:0]        lane_operand [LANES];
  logic [16:0]        lane_sum [LANES];
  logic [31:0]        lane_result [LANES];

  // Writes
  logic [3:0]         write_en;
  logic [3:0][7:0]    write_addr;
  logic [3:0][1:0]    write_bank_word;
  logic [3:0][31:0]   word_value;
  logic [3:0][31:0]   write_data;
  logic               final_store;
  logic [3:0]         history_en;
  logic [3:0][7:0]    history_addr;
  logic [3:0][1:0]    history_bank_word;
  logic [3:0][31:0]   history_data;
  logic               history_store;
  logic [3:0]         st_wr_en_q;
  logic [3:0][7:0]    st_wr_addr_q;
  logic [3:0][31:0]   st_wr_data_q;

  // Twiddle exponent (word * n * 4^stage) mod 256
  function automatic logic [7:0] twiddle_exponent(input logic [1:0] stage, input logic [5:0] bfly, input int word);
    logic [7:0] base;
    case (stage)
      2'd0:    base = {2'b00, bfly};
      2'd1:    base = {2'b00, bfly[3:0], 2'b00};
      2'd2:    base = {2'b00, bfly[1:0], 4'b0000};
      default: base = 8'd0;
    endcase
    case (word)
      1:       return base;
      2:       return base << 1;
      default: return base + (base << 1);
    endcase
  endfunction

  // Outputs whose twiddle is not a whole number of quarter turns
  function automatic logic [3:1] product_words(input logic [1:0] stage, input logic [5:0] bfly);
    logic [3:1] words;
    for (int k = 1; k < 4; k++) begin
      words[k] = twiddle_exponent(stage, bfly, k) % 64 != 0;
    end
    return words;
  endfunction

  function automatic int product_count(input logic [3:1] words);
    return int'(words[1]) + int'(words[2]) + int'(words[3]);
  endfunction

  // Output word of a butterfly's product m
  function automatic int product_word(input logic [3:1] words, input int m);
    int seen;
    seen = 0;
    for (int k = 1; k < 4; k++) begin
      if (words[k]) begin
        if (seen == m) begin
          return k;
        end
        seen++;
      end
    end
    return 3;
  endfunction

  // Product with the twiddle of e = 64 * turns, exact
  // w(64) is (0, -16384) forward, so one turn swaps the parts and negates
  // the new imaginary part (the real part when inverse). Negation
  // saturates, because -(-32768) does not fit.
  function automatic logic [31:0] quarter_turn(input logic [31:0] value, input logic [1:0] turns, input logic inverse);
    logic signed [15:0] re;
    logic signed [15:0] im;
    logic               negate_re;
    logic               negate_im;
    re        = turns[0] ? value[31:16] : value[15:0];
    im        = turns[0] ? value[15:0] : value[31:16];
    negate_re = turns[1] ^ (turns[0] & inverse);
    negate_im = turns[1] ^ (turns[0] & ~inverse);
    if (negate_re) begin
      re = xf_sat16(-34'(re));
    end
    if (negate_im) begin
      im = xf_sat16(-34'(im));
    end
    return {im, re};
  endfunction

  // Error sample sat16(d - y), by component
  function automatic logic [31:0] error_sample(input logic [31:0] received, input logic [31:0] estimate);
    logic signed [16:0] re;
    logic signed [16:0] im;
    re = 17'($signed(received[15:0])) - 17'($signed(estimate[15:0]));
    im = 17'($signed(received[31:16])) - 17'($signed(estimate[31:16]));
    return {xf_sat16(34'(im)), xf_sat16(34'(re))};
  endfunction

  // Footprint of the next butterfly
  // Each multiplier cycle serves LANES of the butterfly's products.
  assign issue_words = product_words(stage_q, bfly_q);

  always_comb begin
    need_a = '0;
    need_b = '0;
    need_s = '0;
    need_m = '0;
    need_a[0] = 1'b1;
    need_a[1] = stage_q == 2'd3 && dst_q == XD_ERROR;
    need_b[XF_LAT] = !(stage_q == 2'd3 && dst_q == XD_SMEM);
    need_b[HISTORY_LAT] = TOP && stage_q == 2'd0 && src_q == XS_TOP;
    need_s[0] = TOP && stage_q == 2'd0 && src_q == XS_TOP;
    need_s[XF_LAT-1] = TOP && stage_q == 2'd3 && dst_q == XD_SMEM;
    need_s[XF_LAT] = TOP && stage_q == 2'd3 && dst_q == XD_SMEM;
    for (int j = 0; j < SLOTS; j++) begin
      need_m[j] = j * LANES < product_count(issue_words);
    end
  end

  // Issue where every port cycle is free
  assign blocked = |(need_a & ((resv_a | own_a) >> 1))
                 | |(need_b & ((resv_b | own_b) >> 1))
                 | |(need_s & (own_s >> 1))
                 | |(need_m & (own_m >> 1))
                 | (hold_last && stage_q == 2'd3);

  assign issue = busy_q && !issued_q && !blocked;

  // Job and issue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_q    <= 1'b0;
      scaled_q     <= 1'b0;
      src_q        <= XS_REGION;
      src_region_q <= 2'd0;
      src_half_q   <= 1'b0;
      dst_q        <= XD_INPLACE;
      dst_region_q <= 2'd0;
      dst_half_q   <= 1'b0;
      ref_q        <= 2'd0;
      busy_q       <= 1'b0;
      done_q       <= 1'b0;
      issued_q     <= 1'b0;
      stage_q      <= 2'd0;
      bfly_q       <= 6'd0;
      own_a        <= '0;
      own_b        <= '0;
      own_s        <= '0;
      own_m        <= '0;
    end else begin
      done_q <= 1'b0;
      if (job_start) begin
        inverse_q    <= job_inverse;
        scaled_q     <= job_scaled;
        src_q        <= job_src;
        src_region_q <= job_src_region;
        src_half_q   <= job_src_half;
        dst_q        <= job_dst;
        dst_region_q <= job_dst_region;
        dst_half_q   <= job_dst_half;
        ref_q        <= job_ref;
        busy_q       <= 1'b1;
        issued_q     <= 1'b0;
        stage_q      <= 2'd0;
        bfly_q       <= 6'd0;
      end else if (busy_q && issued_q && (own_b >> 1) == '0 && (own_s >> 1) == '0) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
      if (issue) begin
        {stage_q, bfly_q} <= {stage_q, bfly_q} + 8'd1;
        if ({stage_q, bfly_q} == 8'hff) begin
          issued_q <= 1'b1;
        end
      end
      own_a <= (own_a >> 1) | (issue ? need_a : '0);
      own_b <= (own_b >> 1) | (issue ? need_b : '0);
      own_s <= (own_s >> 1) | (issue ? need_s : '0);
      own_m <= (own_m >> 1) | (issue ? need_m : '0);
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // Track butterflies in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_stage <= '0;
      pipe_bfly  <= '0;
    end else begin
      pipe_valid[0] <= issue;
      pipe_stage[0] <= stage_q;
      pipe_bfly[0]  <= bfly_q;
      for (int o = 1; o < XF_LAT; o++) begin
        pipe_valid[o] <= pipe_valid[o-1];
        pipe_stage[o] <= pipe_stage[o-1];
        pipe_bfly[o]  <= pipe_bfly[o-1];
      end
    end
  end

  // Products of the butterflies in flight
  always_comb begin
    for (int o = 0; o < XF_LAT; o++) begin
      pipe_words[o] = pipe_valid[o] ? product_words(pipe_stage[o], pipe_bfly[o]) : '0;
    end
  end

  // Butterfly reads
  xform_agen u_read (
    .access     (XA_READ),
    .stage      (stage_q),
    .bfly       (bfly_q),
    .src        (src_q),
    .src_region (src_region_q),
    .src_half   (src_half_q),
    .dst        (dst_q),
    .dst_region (dst_region_q),
    .dst_half   (dst_half_q),
    .job_ref    (ref_q),
    .bank_en    (read_en),
    .bank_addr  (read_addr),
    .bank_word  (read_bank_word)
  );

  // Received samples of XD_ERROR, one cycle after the butterfly reads
  xform_agen u_dread (
    .access     (XA_DREAD),
    .stage      (pipe_stage[0]),
    .bfly       (pipe_bfly[0]),
    .src        (src_q),
    .src_region (src_region_q),
    .src_half   (src_half_q),
    .dst        (dst_q),
    .dst_region (dst_region_q),
    .dst_half   (dst_half_q),
    .job_ref    (ref_q),
    .bank_en    (dread_en),
    .bank_addr  (dread_addr),
    .bank_word  (dread_bank_word)
  );

  // Find the bank of every word read
  always_comb begin
    read_word_bank  = '0;
    dread_word_bank = '0;
    for (int b = 0; b < 4; b++) begin
      if (read_en[b]) begin
        read_word_bank[read_bank_word[b]] = b[1:0];
      end
      if (dread_en[b]) begin
        dread_word_bank[dread_bank_word[b]] = b[1:0];
      end
    end
  end

  assign dread_now = pipe_valid[0] && pipe_stage[0] == 2'd3 && dst_q == XD_ERROR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_en_q   <= '0;
      st_rd_addr_q <= '0;
      read_bank[0] <= '0;
      read_bank[1] <= '0;
      read_bank[2] <= '0;
    end else begin
      read_bank[1] <= read_bank[0];
      read_bank[2] <= read_bank[1];
      if (issue) begin
        st_rd_en_q   <= read_en;
        st_rd_addr_q <= read_addr;
        read_bank[0] <= read_word_bank;
      end else if (dread_now) begin
        st_rd_en_q   <= dread_en;
        st_rd_addr_q <= dread_addr;
        read_bank[0] <= dread_word_bank;
      end else begin
        st_rd_en_q <= '0;
      end
    end
  end

  assign st_rd_en   = st_rd_en_q;
  assign st_rd_addr = st_rd_addr_q;

  // Gather the butterfly inputs
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      operand[i] = st_rd_data[read_bank[2][i]];
    end
    if (pipe_stage[2] == 2'd0 && src_q == XS_HALF) begin
      operand[0] = '0;
      operand[1] = '0;
    end
    if (TOP && pipe_stage[2] == 2'd0 && src_q == XS_TOP) begin
      operand[2] = sm_rdata[31:0];
      operand[3] = sm_rdata[63:32];
    end
  end

  xform_bfly u_bfly (
    .clk     (clk),
    .inverse (inverse_q),
    .scaled  (scaled_q),
    .operand (operand),
    .result  (bfly_result)
  );

  // Put the received samples of XD_ERROR in place of outputs 0 and 1
  always_comb begin
    pipe_in = bfly_result;
    if (pipe_stage[3] == 2'd3 && dst_q == XD_ERROR) begin
      pipe_in[0] = st_rd_data[read_bank[2][2]];
      pipe_in[1] = st_rd_data[read_bank[2][3]];
    end
  end

  // Twiddle multiplier lanes
  // Lane l takes product j * LANES + l of a butterfly in multiplier cycle
  // j, which starts four cycles after issue, and looks up its twiddle
  // three cycles earlier. The footprint on the multipliers keeps every
  // other butterfly out of those cycles.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_exponent[l] = twiddle_exponent(pipe_stage[1], pipe_bfly[1], product_word(pipe_words[1], l));
      lane_operand[l]  = pipe_data[4][product_word(pipe_words[4], l)];
      lane_sum[l]      = pipe_sum[4][product_word(pipe_words[4], l)];
      for (int j = 1; j < SLOTS; j++) begin
        if (j * LANES + l < product_count(pipe_words[1+j])) begin
          lane_exponent[l] = twiddle_exponent(pipe_stage[1+j], pipe_bfly[1+j], product_word(pipe_words[1+j], j * LANES + l));
        end
        if (j * LANES + l < product_count(pipe_words[4+j])) begin
          lane_operand[l] = pipe_data[4+j][product_word(pipe_words[4+j], j * LANES + l)];
          lane_sum[l]     = pipe_sum[4+j][product_word(pipe_words[4+j], j * LANES + l)];
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    xform_cmul u_cmul (
      .clk      (clk),
      .inverse  (inverse_q),
      .exponent (lane_exponent[l]),
      .operand  (lane_operand[l]),
      .operand_sum (lane_sum[l]),
      .result   (lane_result[l])
    );
  end

  // Turn the outputs whose twiddle is a whole number of quarter turns
  // Stage 3 and word 0 have exponent 0, which leaves them as they are.
  always_comb begin
    pipe_turned = pipe_data[4];
    for (int k = 1; k < 4; k++) begin
      turn_exponent[k] = twiddle_exponent(pipe_stage[4], pipe_bfly[4], k);
      if (turn_exponent[k][5:0] == 6'd0) begin
        pipe_turned[k] = quarter_turn(pipe_data[4][k], turn_exponent[k][7:6], inverse_q);
      end
    end
  end

  // Carry the outputs to the write cycle, taking each product as it is done
  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      pipe_sum[4][k] <= 17'($signed(pipe_in[k][15:0])) + 17'($signed(pipe_in[k][31:16]));
    end
    for (int o = 5; o < 4 + SLOTS; o++) begin
      pipe_sum[o] <= pipe_sum[o-1];
    end
    pipe_data[4] <= pipe_in;
    pipe_data[5] <= pipe_turned;
    for (int o = 6; o < XF_LAT; o++) begin
      pipe_data[o] <= pipe_data[o-1];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < SLOTS && 6 + j < XF_LAT; j++) begin
        if (j * LANES + l < product_count(pipe_words[5+j])) begin
          pipe_data[6+j][product_word(pipe_words[5+j], j * LANES + l)] <= lane_result[l];
        end
      end
    end
  end

  // Stage writes
  xform_agen u_write (
    .access     (XA_WRITE),
    .stage      (pipe_stage[XF_LAT-1]),
    .bfly       (pipe_bfly[XF_LAT-1]),
    .src        (src_q),
    .src_region (src_region_q),
    .src_half   (src_half_q),
    .dst        (dst_q),
    .dst_region (dst_region_q),
    .dst_half   (dst_half_q),
    .job_ref    (ref_q),
    .bank_en    (write_en),
    .bank_addr  (write_addr),
    .bank_word  (write_bank_word)
  );

  // The product of the third multiplier cycle of a single lane goes
  // straight to the write data.
  always_comb begin
    word_value = pipe_data[XF_LAT-1];
    for (int l = 0; l < LANES; l++) begin
      if (SLOTS == 3 && 2 * LANES + l < product_count(pipe_words[XF_LAT-1])) begin
        word_value[product_word(pipe_words[XF_LAT-1], 2 * LANES + l)] = lane_result[l];
      end
    end
    if (pipe_stage[XF_LAT-1] == 2'd3 && dst_q == XD_ERROR) begin
      word_value[2] = error_sample(pipe_data[XF_LAT-1][0], pipe_data[XF_LAT-1][2]);
      word_value[3] = error_sample(pipe_data[XF_LAT-1][1], pipe_data[XF_LAT-1][3]);
    end
    for (int b = 0; b < 4; b++) begin
      write_data[b] = word_value[write_bank_word[b]];
    end
  end

  assign final_store = pipe_valid[XF_LAT-1] && !(pipe_stage[XF_LAT-1] == 2'd3 && dst_q == XD_SMEM);

  // History writes of XS_TOP
  xform_agen u_history (
    .access     (XA_HISTORY),
    .stage      (pipe_stage[HISTORY_LAT-1]),
    .bfly       (pipe_bfly[HISTORY_LAT-1]),
    .src        (src_q),
    .src_region (src_region_q),
    .src_half   (src_half_q),
    .dst        (dst_q),
    .dst_region (dst_region_q),
    .dst_half   (dst_half_q),
    .job_ref    (ref_q),
    .bank_en    (history_en),
    .bank_addr  (history_addr),
    .bank_word  (history_bank_word)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      history_data[b] = history_bank_word[b][0] ? sm_rdata[63:32] : sm_rdata[31:0];
    end
  end

  assign history_store = TOP && pipe_valid[HISTORY_LAT-1] && pipe_stage[HISTORY_LAT-1] == 2'd0 && src_q == XS_TOP;

  // Store write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wr_en_q   <= '0;
      st_wr_addr_q <= '0;
    end else if (history_store) begin
      st_wr_en_q   <= history_en;
      st_wr_addr_q <= history_addr;
    end else if (final_store) begin
      st_wr_en_q   <= write_en;
      st_wr_addr_q <= write_addr;
    end else begin
      st_wr_en_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (history_store) begin
      st_wr_data_q <= history_data;
    end else if (final_store) begin
      st_wr_data_q <= write_data;
    end
  end

  assign st_wr_en   = st_wr_en_q;
  assign st_wr_addr = st_wr_addr_q;
  assign st_wr_data = st_wr_data_q;

  // S SRAM port and raw beats
  // Stage 3 outputs are final two cycles after the butterfly, so the first
  // S word goes out one cycle ahead of XF_LAT and the second at XF_LAT,
  // each straight from the pipe.
  if (TOP) begin : g_smem
    logic        sm_en_q;
    logic        sm_we_q;
    logic [8:0]  sm_addr_q;
    logic [63:0] sm_wdata_q;
    logic        beat_valid_q;
    logic        first_word;
    logic        second_word;
    logic [5:0]  first_bin;
    logic [5:0]  second_bin;

    assign first_word  = pipe_valid[XF_LAT-2] && pipe_stage[XF_LAT-2] == 2'd3 && dst_q == XD_SMEM;
    assign second_word = pipe_valid[XF_LAT-1] && pipe_stage[XF_LAT-1] == 2'd3 && dst_q == XD_SMEM;
    assign first_bin   = {pipe_bfly[XF_LAT-2][1:0], pipe_bfly[XF_LAT-2][3:2], pipe_bfly[XF_LAT-2][5:4]};
    assign second_bin  = {pipe_bfly[XF_LAT-1][1:0], pipe_bfly[XF_LAT-1][3:2], pipe_bfly[XF_LAT-1][5:4]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sm_en_q      <= 1'b0;
        sm_we_q      <= 1'b0;
        sm_addr_q    <= '0;
        beat_valid_q <= 1'b0;
      end else if (issue && need_s[0]) begin
        sm_en_q      <= 1'b1;
        sm_we_q      <= 1'b0;
        sm_addr_q    <= {ref_q, 1'b0, bfly_q};
        beat_valid_q <= 1'b0;
      end else if (first_word) begin
        sm_en_q      <= 1'b1;
        sm_we_q      <= 1'b1;
        sm_addr_q    <= {ref_q, 1'b0, first_bin};
        beat_valid_q <= 1'b1;
      end else if (second_word) begin
        sm_en_q      <= 1'b1;
        sm_we_q      <= 1'b1;
        sm_addr_q    <= {ref_q, 1'b1, second_bin};
        beat_valid_q <= 1'b1;
      end else begin
        sm_en_q      <= 1'b0;
        sm_we_q      <= 1'b0;
        beat_valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (first_word) begin
        sm_wdata_q <= {pipe_data[XF_LAT-2][1], pipe_data[XF_LAT-2][0]};
      end else if (second_word) begin
        sm_wdata_q <= {pipe_data[XF_LAT-1][3], pipe_data[XF_LAT-1][2]};
      end
    end

    assign sm_en      = sm_en_q;
    assign sm_we      = sm_we_q;
    assign sm_addr    = sm_addr_q;
    assign sm_wdata   = sm_wdata_q;
    assign sm_wmask   = '1;
    assign beat_valid = beat_valid_q;
    assign beat_ref   = sm_addr_q[8:7];
    assign beat_addr  = sm_addr_q[6:0];
    assign beat_data  = sm_wdata_q;
  end else begin : g_no_smem
    assign sm_en      = 1'b0;
    assign sm_we      = 1'b0;
    assign sm_addr    = '0;
    assign sm_wdata   = '0;
    assign sm_wmask   = '0;
    assign beat_valid = 1'b0;
    assign beat_ref   = '0;
    assign beat_addr  = '0;
    assign beat_data  = '0;
  end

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

  // Reserved port cycles and job handshake
  a_resv_a: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(resv_a[0] && |st_rd_en));
  a_resv_b: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(resv_b[0] && |st_wr_en));
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(job_start && busy_q));
  a_top_modes: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    job_start |-> TOP || (job_src != XS_TOP && job_dst != XD_SMEM));

  // Stage 3 reads region 0 in another order than XD_NATURAL and XD_UPPER
  // write it, so neither may write there.
  a_dst_region: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    job_start && (job_dst == XD_NATURAL || job_dst == XD_UPPER) |-> job_dst_region != 2'd0);

endmodule

// Link block sequencer

module link_seq import xform_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bc_start,
  input  logic       bc_valid,
  input  logic       bc_norm,
  input  logic [1:0] bc_ref,
  input  logic       cfg_adapt,
  input  logic [4:0] cfg_mu,
  input  logic       hold,

  output logic       beat_last_raw,
  output logic       beat_last_jb,
  output logic       beat_last_norm,
  output logic [1:0] raw_jb,
  output logic [1:0] norm_jb,
  output logic       norm_adapt,
  output logic [4:0] norm_mu,

  input  logic       clear_done,
  input  logic       sum_done,
  input  logic       v16_done,
  input  logic       norm_done,
  output logic       correction_start,
  input  logic       correction_done,
  input  logic       wunit_active,

  output logic       job_start,
  output logic       job_inverse,
  output logic       job_scaled,
  output xf_src_t    job_src,
  output logic [1:0] job_src_region,
  output logic       job_src_half,
  output xf_dst_t    job_dst,
  output logic [1:0] job_dst_region,
  output logic       job_dst_half,
  input  logic       xf_busy,
  input  logic       xf_done,

  input  logic       rx_half_full,
  input  logic       rx_pending,
  output logic [1:0] rx_half_free,

  output logic       out_block_ready,
  input  logic       out_block_read,
  input  logic       out_idle,

  output logic       sts_ready,
  output logic       sts_rx_full,
  output logic       sts_out_room,
  output logic       sts_e_ready,
  output logic       sts_idle
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_J1,
    S_J2,
    S_WAIT_V16,
    S_J3,
    S_J4,
    S_CORRECTION
  } state_t;

  typedef enum logic [1:0] {
    H_FREE,
    H_FULL,
    H_USED
  } half_t;

  state_t     state;
  logic       launched;
  logic       sum_pending;
  logic       v16_pending;
  logic       norm_finished;
  logic       jobs_finished;
  logic [1:0] blocks_open;
  logic [8:0] raw_count;
  logic [8:0] norm_count;
  logic       next_half;
  logic       raw_adapt;
  logic [4:0] raw_mu;
  logic       raw_half;
  logic       norm_half;
  half_t      rx_state [2];
  logic       rx_fill;
  logic [1:0] out_busy;
  logic [1:0] out_sent;
  logic [1:0] out_e;
  logic       out_read;
  logic       block_finish;
  logic       rx_release;

  // Count beats of each pass
  assign beat_last_raw = bc_valid && !bc_norm && (raw_count == 9'd511);
  assign beat_last_jb = bc_valid && bc_norm && (norm_count == 9'd127);
  assign beat_last_norm = bc_valid && bc_norm && (norm_count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_count <= '0;
      norm_count <= '0;
    end else if (bc_valid) begin
      if (bc_norm) begin
        norm_count <= norm_count + 9'd1;
      end else begin
        raw_count <= raw_count + 9'd1;
      end
    end
  end

  // Take the block's settings at its start, and hand them to the
  // normalized pass when its error transform begins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      raw_jb <= '0;
      raw_adapt <= 1'b0;
      raw_mu <= '0;
      raw_half <= 1'b0;
      norm_jb <= '0;
      norm_adapt <= 1'b0;
      norm_mu <= '0;
      norm_half <= 1'b0;
    end else begin
      if (bc_start) begin
        next_half <= !next_half;
        raw_jb <= bc_ref;
        raw_adapt <= cfg_adapt;
        raw_mu <= cfg_mu;
        raw_half <= next_half;
      end
      if ((state == S_IDLE) && sum_pending) begin
        norm_jb <= raw_jb;
        norm_adapt <= raw_adapt;
        norm_mu <= raw_mu;
        norm_half <= raw_half;
      end
    end
  end

  // Job settings
  always_comb begin
    job_inverse = 1'b0;
    job_scaled = 1'b0;
    job_src = XS_REGION;
    job_src_region = 2'd0;
    job_src_half = norm_half;
    job_dst = XD_INPLACE;
    job_dst_region = 2'd0;
    job_dst_half = norm_half;
    case (state)
      S_J1: begin
        job_inverse = 1'b1;
        job_src_region = 2'd2;
        job_dst = XD_ERROR;
        job_dst_region = 2'd3;
      end
      S_J2: begin
        job_scaled = 1'b1;
        job_src = XS_HALF;
        job_src_region = 2'd3;
        job_dst = XD_NATURAL;
        job_dst_region = 2'd2;
      end
      S_J3: begin
        job_inverse = 1'b1;
        job_scaled = 1'b1;
        job_dst = XD_UPPER;
        job_dst_region = 2'd1;
      end
      S_J4: begin
        job_src = XS_HALF;
        job_src_region = 2'd1;
      end
      default: begin
      end
    endcase
  end

  // Run J1 to J4 and the correction in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      launched <= 1'b0;
      job_start <= 1'b0;
      correction_start <= 1'b0;
      out_block_ready <= 1'b0;
      sum_pending <= 1'b0;
      v16_pending <= 1'b0;
      jobs_finished <= 1'b0;
      norm_finished <= 1'b0;
      sts_e_ready <= 1'b0;
    end else begin
      job_start <= 1'b0;
      correction_start <= 1'b0;
      out_block_ready <= 1'b0;
      if (sum_done) begin
        sum_pending <= 1'b1;
      end
      if (v16_done) begin
        v16_pending <= 1'b1;
      end
      if (norm_done) begin
        norm_finished <= 1'b1;
      end
      if (bc_valid && bc_norm) begin
        sts_e_ready <= 1'b0;
      end
      if (block_finish) begin
        norm_finished <= 1'b0;
        jobs_finished <= 1'b0;
      end
      if ((state == S_J1) || (state == S_J2) || (state == S_J3) || (state == S_J4)) begin
        if (!launched && !xf_busy) begin
          job_start <= 1'b1;
          launched <= 1'b1;
        end
      end
      case (state)
        S_IDLE: begin
          if (sum_pending) begin
            sum_pending <= sum_done;
            state <= S_J1;
            launched <= 1'b0;
          end
        end
        S_J1: begin
          if (launched && xf_done) begin
            out_block_ready <= 1'b1;
            state <= S_J2;
            launched <= 1'b0;
          end
        end
        S_J2: begin
          if (launched && xf_done) begin
            sts_e_ready <= 1'b1;
            launched <= 1'b0;
            if (norm_adapt) begin
              state <= S_WAIT_V16;
            end else begin
              jobs_finished <= 1'b1;
              state <= S_IDLE;
            end
          end
        end
        S_WAIT_V16: begin
          if (v16_pending) begin
            v16_pending <= v16_done;
            state <= S_J3;
          end
        end
        S_J3: begin
          if (launched && xf_done) begin
            state <= S_J4;
            launched <= 1'b0;
          end
        end
        S_J4: begin
          if (launched && xf_done) begin
            correction_start <= 1'b1;
            launched <= 1'b0;
            state <= S_CORRECTION;
          end
        end
        S_CORRECTION: begin
          if (correction_done) begin
            jobs_finished <= 1'b1;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // A receive half is free again once the last job that reads it has ended
  assign rx_release = launched && xf_done && (((state == S_J1) && !norm_adapt) || (state == S_J4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state[0] <= H_FREE;
      rx_state[1] <= H_FREE;
      rx_fill <= 1'b0;
    end else begin
      if (rx_half_full) begin
        rx_state[rx_fill] <= H_FULL;
        rx_fill <= !rx_fill;
      end
      if (bc_start) begin
        rx_state[next_half] <= H_USED;
      end
      if (rx_release) begin
        rx_state[norm_half] <= H_FREE;
      end
    end
  end

  assign rx_half_free[0] = rx_state[0] == H_FREE;
  assign rx_half_free[1] = rx_state[1] == H_FREE;

  // An output half is free once the stream and J2 have both read it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_busy <= '0;
      out_sent <= '0;
      out_e <= '0;
      out_read <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (out_busy[h] && out_sent[h] && out_e[h]) begin
          out_busy[h] <= 1'b0;
        end
      end
      if (bc_start) begin
        out_busy[next_half] <= 1'b1;
        out_sent[next_half] <= 1'b0;
        out_e[next_half] <= 1'b0;
      end
      if (out_block_read) begin
        out_sent[out_read] <= 1'b1;
        out_read <= !out_read;
      end
      if ((state == S_J2) && launched && xf_done) begin
        out_e[norm_half] <= 1'b1;
      end
    end
  end

  // Blocks from their start to the end of their last weight write
  assign block_finish = norm_finished && jobs_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_open <= '0;
    end else begin
      blocks_open <= blocks_open + 2'(bc_start) - 2'(block_finish);
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_rx_full <= 1'b0;
      sts_out_room <= 1'b0;
      sts_idle <= 1'b0;
    end else begin
      sts_ready <= clear_done && !hold;
      sts_rx_full <= (rx_state[next_half] == H_FULL) && !bc_start;
      sts_out_room <= !out_busy[next_half] && !bc_start;
      sts_idle <= (blocks_open == 2'd0) && (state == S_IDLE) && !sum_pending && !xf_busy
               && !wunit_active && out_idle && !rx_pending;
    end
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

  // A block starts only on a full receive half and a free output half
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bc_start |-> ((rx_state[next_half] == H_FULL) && !out_busy[next_half] && (blocks_open != 2'd2)));

  // Each block's J1 starts before the sum of the next block is complete
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    sum_done |-> !sum_pending);

endmodule

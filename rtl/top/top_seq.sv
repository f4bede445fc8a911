// Top block sequencer

module top_seq import top_pkg::*; #(
  parameter int START_LEAD = 448
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_run,
  input  logic              cfg_adapt,
  input  logic [4:0]        cfg_mu,
  input  logic [3:0]        cfg_alpha,
  input  logic [31:0]       cfg_delta,

  input  logic [1:0]        ref_full,
  input  logic              ref_busy,
  input  logic              links_ready,
  input  logic              links_rx_full,
  input  logic              links_out_room,
  input  logic              links_e_ready,
  input  logic              links_idle,
  input  logic              hold,

  output logic              job_start,
  output logic [1:0]        job_ref,
  input  logic              xf_busy,
  input  logic              xf_done,
  output logic              xf_clk_en,

  output logic              pwr_start,
  output logic [3:0]        pwr_alpha,
  input  logic              pwr_done,

  output logic              blk_start,
  output logic [1:0]        blk_ref,
  output logic              norm_start,
  output logic [31:0]       norm_delta,
  input  logic              norm_busy,
  input  logic              norm_done,
  input  logic [9:0]        norm_left,
  input  logic              bc_active,

  output smem_phase_t [1:0] smem_phase,
  output logic              blk_par,
  output logic              norm_par,

  output logic [3:0]        clr_req,
  output logic [3:0][7:0]   clr_addr,
  input  logic [3:0]        clr_gnt,

  output logic              blk_adapt,
  output logic [4:0]        blk_mu,

  output logic              ready,
  output logic              idle,
  output logic [31:0]       blocks,
  output logic [31:0]       stalls
);

  typedef enum logic [1:0] {
    BLK_IDLE = 2'd0,
    BLK_XFORM = 2'd1,
    BLK_POWER = 2'd2,
    BLK_EWAIT = 2'd3
  } blk_state_t;

  blk_state_t state;
  logic       clearing;
  logic [7:0] clr_count;
  logic       run_ready;
  logic       inputs_ready;
  logic       lead_near;
  logic [1:0] norm_recent;
  logic       stalled;
  logic       blk_sample;
  logic       norm_half;
  logic       lead_ok;
  logic       due;
  logic       go;
  logic [1:0] job_count;
  logic       job_wait;
  logic [3:0] xf_tail;

  // Clear the power and history regions after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clr_count <= 8'd64;
    end else if (clearing && clr_gnt == 4'hf) begin
      clr_count <= clr_count + 8'd1;
      if (clr_count == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clr_req = {4{clearing}};
  assign clr_addr = {4{clr_count}};

  assign ready = !clearing && links_ready && !hold;

  // Add one to a 16-bit count with a prefix carry, since the count and its
  // enable may lie apart
  function automatic logic [15:0] count_up(input logic [15:0] value, input logic enable);
    logic [15:0] carry;
    carry = {value[14:0], enable};
    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          carry[bit_index] = carry[bit_index] & carry[((bit_index >> level) << level) - 1];
        end
      end
    end
    return value ^ carry;
  endfunction

  // Sample the start conditions a cycle early, since they come from across the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ready <= 1'b0;
      inputs_ready <= 1'b0;
      lead_near <= 1'b0;
      norm_recent <= '0;
    end else begin
      run_ready <= ready && cfg_run;
      inputs_ready <= ref_full[blocks[0]] && links_rx_full && links_out_room;
      lead_near <= !norm_busy || {norm_left, 1'b0} <= 11'(START_LEAD);
      norm_recent <= {norm_recent[0], norm_start};
    end
  end

  // Start a block when its inputs are in and the previous pass is nearly done.
  // norm_busy rises two cycles after norm_start and lead_near lags it by one
  // more, so mask the first three cycles of a pass.
  assign lead_ok = !norm_start && norm_recent == 2'b00 && lead_near;
  assign due = state == BLK_IDLE && run_ready && lead_ok;
  assign go = due && inputs_ready;

  // Register the events that the counters and the block settings take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled <= 1'b0;
      blk_sample <= 1'b0;
    end else begin
      stalled <= due && !inputs_ready;
      blk_sample <= go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BLK_IDLE;
      blocks <= '0;
      stalls <= '0;
      blk_start <= 1'b0;
      job_start <= 1'b0;
      job_count <= '0;
      job_wait <= 1'b0;
      pwr_start <= 1'b0;
      norm_start <= 1'b0;
      smem_phase <= {SM_FILL, SM_FILL};
      blk_par <= 1'b0;
      norm_par <= 1'b0;
      norm_half <= 1'b0;
      blk_ref <= '0;
    end else begin
      blk_start <= 1'b0;
      job_start <= 1'b0;
      pwr_start <= 1'b0;
      norm_start <= 1'b0;
      // Count in two halves to keep the carries short
      blocks[15:0] <= count_up(blocks[15:0], blk_sample);
      blocks[31:16] <= count_up(blocks[31:16], blk_sample && &blocks[15:0]);
      stalls[15:0] <= count_up(stalls[15:0], stalled);
      stalls[31:16] <= count_up(stalls[31:16], stalled && &stalls[15:0]);
      case (state)
        BLK_IDLE: begin
          if (go) begin
            state <= BLK_XFORM;
            blk_start <= 1'b1;
            blk_ref <= blocks[1:0];
            blk_par <= blocks[0];
            smem_phase[blocks[0]] <= SM_XFORM;
            job_count <= '0;
            job_wait <= 1'b0;
          end
        end
        BLK_XFORM: begin
          if (!job_wait && !job_start && !xf_busy) begin
            job_start <= 1'b1;
            job_wait <= 1'b1;
          end
          if (xf_done) begin
            job_wait <= 1'b0;
            job_count <= job_count + 2'd1;
            if (job_count == 2'd3) begin
              state <= BLK_POWER;
              pwr_start <= 1'b1;
              smem_phase[blk_par] <= SM_POWER;
            end
          end
        end
        BLK_POWER: begin
          if (pwr_done) begin
            state <= BLK_EWAIT;
          end
        end
        default: begin
          if (links_e_ready) begin
            state <= BLK_IDLE;
            norm_start <= 1'b1;
            norm_par <= blk_par;
            norm_half <= blk_par;
            smem_phase[blk_par] <= SM_NORM;
          end
        end
      endcase
      if (norm_done) begin
        smem_phase[norm_half] <= SM_FILL;
      end
    end
  end

  assign job_ref = blk_ref + job_count;

  // Sample the block's settings a cycle after its start, from a copy of
  // blk_start that stays in the sequencer. The links take adapt and mu only
  // with bc_start, which comes later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_adapt <= 1'b0;
      blk_mu <= '0;
    end else if (blk_sample) begin
      blk_adapt <= cfg_adapt;
      blk_mu <= cfg_mu;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_sample) begin
      pwr_alpha <= cfg_alpha;
      norm_delta <= cfg_delta;
    end
  end

  // Keep the engine clock running a little past its last job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_tail <= '0;
    end else if (job_start || xf_busy) begin
      xf_tail <= 4'hf;
    end else if (xf_tail != 4'h0) begin
      xf_tail <= xf_tail - 4'h1;
    end
  end

  assign xf_clk_en = job_start || xf_busy || xf_tail != 4'h0;

  assign idle = state == BLK_IDLE && !norm_busy && !bc_active && !ref_busy && links_idle && !clearing;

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

  // Check the order of the phases of each S SRAM
  fill_after_norm: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    norm_done |-> smem_phase[norm_half] == SM_NORM);
  start_on_filled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    go |-> smem_phase[blocks[0]] == SM_FILL);
  done_while_xform: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    xf_done |-> state == BLK_XFORM && job_wait);
  pwr_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pwr_done |-> state == BLK_POWER);

endmodule

// Top block sequencer

module top_seq import top_pkg::*; import xform_pkg::*; (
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
  input  logic              links_w_ready,
  input  logic              links_idle,
  input  logic              hold,

  output logic              xf_start,
  output logic              xf_par,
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
  input  logic              raw_paused,
  output logic              raw_resume,
  input  logic              raw_done,
  output logic              norm_start,
  output logic [31:0]       norm_delta,
  input  logic              norm_busy,
  input  logic              norm_done,
  input  logic              bc_active,

  output smem_phase_t [1:0] smem_phase,
  output logic              blk_par,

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

  // Wait this many cycles after the last normalized read before a block may
  // start. The start takes five more cycles to its first raw read, so the
  // links see XF_LAT + 1 cycles or more between the two passes.
  localparam int NORM_GAP = XF_LAT - 4;

  typedef enum logic [2:0] {
    PASS_IDLE = 3'd0,
    PASS_RAW1 = 3'd1,
    PASS_RAW2 = 3'd2,
    PASS_POWER = 3'd3,
    PASS_EWAIT = 3'd4,
    PASS_NORM = 3'd5,
    PASS_GAP = 3'd6
  } pass_state_t;

  logic        clearing;
  logic [7:0]  clr_count;
  logic        run_ready;
  logic [1:0]  ref_full_q;
  logic        links_go;
  logic        links_w_go;

  logic        xf_running;
  logic [1:0]  xf_block;
  logic [1:0]  job_count;
  logic        job_wait;
  logic        xf_go;
  logic        xf_finish;
  logic [3:0]  xf_tail;

  pass_state_t pass_state;
  logic [3:0]  gap_count;
  logic        next_par;
  logic        delivered;
  logic        due;
  logic        go;
  logic        stalled;
  logic        blk_sample;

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
      ref_full_q <= '0;
      links_go <= 1'b0;
      links_w_go <= 1'b0;
    end else begin
      run_ready <= ready && cfg_run;
      ref_full_q <= ref_full;
      links_go <= links_rx_full && links_out_room;
      links_w_go <= links_w_ready;
    end
  end

  // Transform a block once its references are in and the engine is free
  assign xf_par = xf_block[0];
  assign xf_go = !xf_running && !xf_busy && run_ready && smem_phase[xf_par] == SM_FILL && ref_full_q[xf_par];
  assign xf_finish = xf_running && xf_done && job_count == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_running <= 1'b0;
      xf_block <= '0;
      xf_start <= 1'b0;
      job_start <= 1'b0;
      job_count <= '0;
      job_wait <= 1'b0;
    end else begin
      xf_start <= xf_go;
      job_start <= 1'b0;
      if (xf_go) begin
        xf_running <= 1'b1;
        job_count <= '0;
        job_wait <= 1'b0;
      end
      if (xf_running) begin
        if (!job_wait && !job_start && !xf_busy) begin
          job_start <= 1'b1;
          job_wait <= 1'b1;
        end
        if (xf_done) begin
          job_wait <= 1'b0;
          job_count <= job_count + 2'd1;
        end
      end
      if (xf_finish) begin
        xf_running <= 1'b0;
        xf_block <= xf_block + 2'd1;
      end
    end
  end

  assign job_ref = xf_block + job_count;

  // Start a block's passes once its spectra are complete and the links have room
  assign next_par = blocks[0];
  assign delivered = smem_phase[next_par] != SM_FILL || ref_full_q[next_par];
  assign due = pass_state == PASS_IDLE && run_ready;
  assign go = due && smem_phase[next_par] == SM_SPEC && links_go;

  // Register the events that the counters and the block settings take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled <= 1'b0;
      blk_sample <= 1'b0;
    end else begin
      stalled <= due && !(delivered && links_go);
      blk_sample <= go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      gap_count <= '0;
      blocks <= '0;
      stalls <= '0;
      blk_start <= 1'b0;
      blk_ref <= '0;
      blk_par <= 1'b0;
      raw_resume <= 1'b0;
      pwr_start <= 1'b0;
      norm_start <= 1'b0;
    end else begin
      blk_start <= 1'b0;
      raw_resume <= 1'b0;
      pwr_start <= 1'b0;
      norm_start <= 1'b0;
      // Count in two halves to keep the carries short
      blocks[15:0] <= count_up(blocks[15:0], blk_sample);
      blocks[31:16] <= count_up(blocks[31:16], blk_sample && &blocks[15:0]);
      stalls[15:0] <= count_up(stalls[15:0], stalled);
      stalls[31:16] <= count_up(stalls[31:16], stalled && &stalls[15:0]);
      case (pass_state)
        PASS_IDLE: begin
          if (go) begin
            pass_state <= PASS_RAW1;
            blk_start <= 1'b1;
            blk_ref <= blocks[1:0];
            blk_par <= next_par;
          end
        end
        PASS_RAW1: begin
          if (raw_paused && links_w_go) begin
            pass_state <= PASS_RAW2;
            raw_resume <= 1'b1;
          end
        end
        PASS_RAW2: begin
          if (raw_done) begin
            pass_state <= PASS_POWER;
            pwr_start <= 1'b1;
          end
        end
        PASS_POWER: begin
          if (pwr_done) begin
            pass_state <= PASS_EWAIT;
          end
        end
        PASS_EWAIT: begin
          if (links_e_ready) begin
            pass_state <= PASS_NORM;
            norm_start <= 1'b1;
          end
        end
        PASS_NORM: begin
          if (norm_done) begin
            pass_state <= PASS_GAP;
            gap_count <= 4'(NORM_GAP - 1);
          end
        end
        default: begin
          gap_count <= gap_count - 4'd1;
          if (gap_count == 4'd0) begin
            pass_state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // Move each S SRAM through its phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smem_phase <= {SM_FILL, SM_FILL};
    end else begin
      if (xf_go) begin
        smem_phase[xf_par] <= SM_XFORM;
      end
      if (xf_finish) begin
        smem_phase[xf_par] <= SM_SPEC;
      end
      if (go) begin
        smem_phase[next_par] <= SM_RAW;
      end
      if (pass_state == PASS_RAW2 && raw_done) begin
        smem_phase[blk_par] <= SM_POWER;
      end
      if (pass_state == PASS_EWAIT && links_e_ready) begin
        smem_phase[blk_par] <= SM_NORM;
      end
      if (norm_done) begin
        smem_phase[blk_par] <= SM_FILL;
      end
    end
  end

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

  // A transformed block that has not started is dropped by memory BIST
  assign idle = !xf_running && !xf_busy && pass_state == PASS_IDLE && !norm_busy && !bc_active
                && !ref_busy && links_idle && !clearing;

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
  xform_on_filled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    xf_go |-> 2'(xf_block - blocks[1:0]) inside {2'd0, 2'd1});
  start_on_spectra: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    go |-> 2'(xf_block - blocks[1:0]) inside {2'd1, 2'd2});
  done_while_xform: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    xf_done |-> xf_running && job_wait && smem_phase[xf_par] == SM_XFORM);
  raw_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    raw_done |-> pass_state == PASS_RAW2 && smem_phase[blk_par] == SM_RAW);
  pwr_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pwr_done |-> pass_state == PASS_POWER && smem_phase[blk_par] == SM_POWER);
  fill_after_norm: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    norm_done |-> pass_state == PASS_NORM && smem_phase[blk_par] == SM_NORM);

endmodule

// Reference stream receivers

module ref_in import top_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0][31:0]  ref_tdata,
  input  logic [3:0]        ref_tvalid,
  output logic [3:0]        ref_tready,

  input  logic              ready,
  input  logic              hold,
  input  smem_phase_t [1:0] smem_phase,
  input  logic              blk_start,
  input  logic              blk_par,
  output logic [1:0]        ref_full,
  output logic              busy,

  output logic              wr_en,
  output logic              wr_sel,
  output logic [8:0]        wr_addr,
  output logic [63:0]       wr_data,
  output logic [63:0]       wr_mask
);

  logic [3:0][7:0]  in_count;
  logic [1:0]       filling;
  logic             start_seen;
  logic             start_half;
  logic [3:0]       in_fire;
  logic [3:0]       in_wrap;
  logic [3:0]       stop_same;
  logic [3:0]       stop_other;
  logic [3:0]       in_hold;
  logic [3:0][31:0] sample;
  logic [3:0]       sample_valid;
  logic [3:0]       grant;
  logic [3:0][7:0]  out_count;
  logic [1:0][3:0]  delivered;
  logic [1:0]       last_ref;
  logic             pick_valid;
  logic [1:0]       pick;

  // Note which S SRAMs are filling, and which block started. Both copies lag
  // by a cycle. That is safe, because an S SRAM leaves SM_FILL only with
  // blk_start, when it is already delivered, and delivered clears after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= '1;
      start_seen <= 1'b0;
    end else begin
      for (int mem = 0; mem < 2; mem++) begin
        filling[mem] <= smem_phase[mem] == SM_FILL;
      end
      start_seen <= blk_start;
    end
  end

  always_ff @(posedge clk) begin
    start_half <= blk_par;
  end

  // Receive each reference through a register slice
  for (genvar j = 0; j < 4; j++) begin : g_ref
    axis_slice #(
      .WIDTH(32)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .hold      (in_hold[j]),
      .in_tdata  (ref_tdata[j]),
      .in_tvalid (ref_tvalid[j]),
      .in_tready (ref_tready[j]),
      .out_tdata (sample[j]),
      .out_tvalid(sample_valid[j]),
      .out_tready(grant[j])
    );

    // Ready is registered in the slice, so judge room for the sample after
    // this cycle's. Both outcomes are formed ahead of the late transfer.
    assign in_fire[j] = ref_tvalid[j] && ref_tready[j];
    assign stop_same[j] = !filling[in_count[j][7]] || delivered[in_count[j][7]][j];
    assign stop_other[j] = !filling[!in_count[j][7]] || delivered[!in_count[j][7]][j];
    assign in_hold[j] = !ready || hold || (in_fire[j] && in_wrap[j] ? stop_other[j] : stop_same[j]);
  end

  // Count samples, and mark the last one of each half ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
      in_wrap <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (in_fire[j]) begin
          in_count[j] <= in_count[j] + 8'd1;
          in_wrap[j] <= in_count[j][6:0] == 7'h7e;
        end
      end
    end
  end

  // Share the write port round robin
  always_comb begin
    pick_valid = 1'b0;
    pick = last_ref;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_valid && sample_valid[2'(last_ref + offset)]) begin
        pick_valid = 1'b1;
        pick = 2'(last_ref + offset);
      end
    end
    grant = '0;
    grant[pick] = pick_valid && !hold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ref <= '0;
      out_count <= '0;
      delivered <= '0;
      wr_en <= 1'b0;
    end else begin
      wr_en <= |grant;
      if (|grant) begin
        last_ref <= pick;
        out_count[pick] <= out_count[pick] + 8'd1;
      end
      for (int mem = 0; mem < 2; mem++) begin
        for (int j = 0; j < 4; j++) begin
          if (grant[j] && out_count[j][7] == mem[0] && out_count[j][6:0] == 7'd127) begin
            delivered[mem][j] <= 1'b1;
          end
        end
        if (start_seen && start_half == mem[0]) begin
          delivered[mem] <= '0;
        end
      end
    end
  end

  // Sample t goes to word {j, 0, t[5:0]}, low half for t < 64
  always_ff @(posedge clk) begin
    wr_sel <= out_count[pick][7];
    wr_addr <= {pick, 1'b0, out_count[pick][5:0]};
    wr_data <= {sample[pick], sample[pick]};
    wr_mask <= out_count[pick][6] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
  end

  assign ref_full = {&delivered[1], &delivered[0]};
  assign busy = wr_en;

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

  // Check that a sample only goes to an S SRAM that is filling
  write_to_filling: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    |grant |-> smem_phase[out_count[pick][7]] == SM_FILL && !delivered[out_count[pick][7]][pick]);
  clear_when_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    blk_start |-> ref_full[blk_par]);

endmodule

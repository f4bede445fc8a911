// Correction start with a cleared write count

module correction_clear (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bc_start,
  input  logic            bc_valid,
  input  logic            bc_norm,
  input  logic [1:0]      bc_ref,
  input  logic [6:0]      bc_addr,
  input  logic            cfg_adapt,
  input  logic [4:0]      cfg_mu,
  input  logic            hold,
  input  logic            clear_done,
  input  logic            sum_done,
  input  logic            stream_write,
  input  logic            norm_done,
  input  logic            wunit_active,
  input  logic            xf_busy,
  input  logic            xf_done,
  input  logic            rx_half_full,
  input  logic            rx_pending,
  input  logic            out_block_read,
  input  logic            out_idle,
  input  logic            c_gnt,
  input  logic [3:0][31:0] st_rd_data,
  input  logic            slot_free_next,
  input  logic            slot_free_write,
  input  logic [63:0]     wmem0_rdata,
  input  logic [63:0]     wmem1_rdata
);

  logic       correction_start;
  logic       correction_done;
  logic [1:0] norm_jb;
  logic       busy;
  logic       write_due;

  // The proof script connects these to registers of u_seq and u_correction
  logic [2:0] seq_state;
  logic [6:0] write_count;
  logic [7:0] read_count;
  logic [7:0] c_count;
  logic [2:0] fifo_count;
  logic [3:1] issued;
  logic [1:0] reads_in_flight;

  // Hold the reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  link_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .bc_start        (bc_start),
    .bc_valid        (bc_valid),
    .bc_norm         (bc_norm),
    .bc_ref          (bc_ref),
    .bc_addr         (bc_addr),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .hold            (hold),
    .beat_last_raw   (),
    .beat_last_norm  (),
    .raw_jb          (),
    .norm_jb         (norm_jb),
    .norm_adapt      (),
    .norm_mu         (),
    .clear_done      (clear_done),
    .sum_done        (sum_done),
    .stream_write    (stream_write),
    .norm_done       (norm_done),
    .correction_start(correction_start),
    .correction_done (correction_done),
    .correction_owed (),
    .wunit_active    (wunit_active),
    .job_start       (),
    .job_inverse     (),
    .job_scaled      (),
    .job_src         (),
    .job_src_region  (),
    .job_src_half    (),
    .job_dst         (),
    .job_dst_region  (),
    .job_dst_half    (),
    .job_stream      (),
    .stage0_limit    (),
    .xf_busy         (xf_busy),
    .xf_done         (xf_done),
    .rx_half_full    (rx_half_full),
    .rx_pending      (rx_pending),
    .rx_half_free    (),
    .out_block_ready (),
    .out_block_read  (out_block_read),
    .out_idle        (out_idle),
    .sts_ready       (),
    .sts_rx_full     (),
    .sts_out_room    (),
    .sts_e_ready     (),
    .sts_idle        (),
    .sts_w_ready     ()
  );

  wunit_correction u_correction (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (correction_start),
    .start_ref      (norm_jb),
    .busy           (busy),
    .done           (correction_done),
    .row            (),
    .c_req          (),
    .c_pos0         (),
    .c_pos1         (),
    .c_gnt          (c_gnt),
    .st_rd_data     (st_rd_data),
    .slot_free_next (slot_free_next),
    .slot_free_write(slot_free_write),
    .w_rd           (),
    .w_wr           (write_due),
    .w_addr         (),
    .w_wdata0       (),
    .w_wdata1       (),
    .wmem0_rdata    (wmem0_rdata),
    .wmem1_rdata    (wmem1_rdata)
  );

  // Check that a start finds the count at zero and no write due, so that
  // the clear at a start changes nothing
  always_comb begin
    if (!first && rst_n && correction_start) begin
      assert (write_count == 7'd0 && !write_due);
    end
  end

  // Check that an edge changes no register of the idle unit. The partition
  // gates its clock, with the start, busy and done in the enable, and this
  // proof runs it on every edge, which is then the same.
  always_comb begin
    if (!first && rst_n && !busy && !correction_done) begin
      assert (issued == 3'd0 && reads_in_flight == 2'd0);
    end
  end

  // Support the induction with the counts of one row
  localparam logic [2:0] S_CORRECTION = 3'd6;

  always_comb begin
    if (!first && rst_n) begin
      if (busy) begin
        assert (9'(read_count) == 9'(write_count) + 9'(issued[1]) + 9'(issued[2]) + 9'(issued[3]));
        assert (9'(c_count) == 9'(write_count) + 9'(fifo_count) + 9'(reads_in_flight[0]) + 9'(reads_in_flight[1]));
        assert (9'(fifo_count) >= 9'(issued[1]) + 9'(issued[2]) + 9'(issued[3]));
        assert (9'(fifo_count) + 9'(reads_in_flight[0]) + 9'(reads_in_flight[1]) <= 9'd4);
        assert (read_count <= 8'd128 && c_count <= 8'd128);
        assert (seq_state == S_CORRECTION && !correction_start && !correction_done);
      end else begin
        assert (write_count == 7'd0 && issued == 3'd0 && reads_in_flight == 2'd0 && fifo_count == 3'd0);
      end
      if (correction_start || correction_done) begin
        assert (seq_state == S_CORRECTION);
      end
      if (seq_state == S_CORRECTION) begin
        assert (busy || correction_done || correction_start);
      end
    end
  end

endmodule

// Engine outputs under any clock tail

module xform_tail import xform_pkg::*; (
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
  input  logic               job_stream,
  input  logic [6:0]         stage0_limit,
  input  logic [XF_RESV-1:0] resv_a,
  input  logic [XF_RESV-1:0] resv_b,
  input  logic [3:0][31:0]   st_rd_data,
  input  logic               extra_a,
  input  logic               extra_b
);

  logic             busy_a;
  logic             busy_b;
  logic             done_a;
  logic             done_b;
  logic [3:0]       rd_en_a;
  logic [3:0]       rd_en_b;
  logic [3:0][7:0]  rd_addr_a;
  logic [3:0][7:0]  rd_addr_b;
  logic [3:0]       wr_en_a;
  logic [3:0]       wr_en_b;
  logic [3:0][7:0]  wr_addr_a;
  logic [3:0][7:0]  wr_addr_b;

  // The proof script connects these to registers of u_a and u_b
  logic [120:0]     control_a;
  logic [120:0]     control_b;
  logic [79:0]      in_flight_a;
  logic [79:0]      in_flight_b;
  xf_src_t          source_a;
  xf_dst_t          destination_a;
  logic [15:0]      own_s_a;

  // Hold the reset in the first two cycles. The proof takes a reset at the
  // clock edge, so the engine's state is its reset state from the second.
  logic [1:0] age = 2'd0;
  logic       first;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign first = age < 2'd2;

  // Take jobs as the link sequencer issues them
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    assume (!(job_start && busy_a));
    assume (job_src != XS_TOP && job_dst != XD_SMEM);
    if (job_start && (job_dst == XD_NATURAL || job_dst == XD_UPPER)) begin
      assume (job_dst_region != 2'd0);
    end
  end

  // The proof script elaborates the engine with LANES = 1 and TOP = 0, as in
  // the partition.

  // Give each copy a clock edge with a job, busy or done, as the partition's
  // gate does, and in any other cycle that its extra input picks, which
  // covers every tail
  xform u_a (
    .clk           (clk),
    .tick          (job_start || busy_a || done_a || extra_a),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_inverse   (job_inverse),
    .job_scaled    (job_scaled),
    .job_src       (job_src),
    .job_src_region(job_src_region),
    .job_src_half  (job_src_half),
    .job_dst       (job_dst),
    .job_dst_region(job_dst_region),
    .job_dst_half  (job_dst_half),
    .job_ref       (2'd0),
    .job_stream    (job_stream),
    .stage0_limit  (stage0_limit),
    .busy          (busy_a),
    .done          (done_a),
    .hold_last     (1'b0),
    .resv_a        (resv_a),
    .resv_b        (resv_b),
    .st_rd_en      (rd_en_a),
    .st_rd_addr    (rd_addr_a),
    .st_rd_data    (st_rd_data),
    .st_wr_en      (wr_en_a),
    .st_wr_addr    (wr_addr_a),
    .st_wr_data    (),
    .sm_en         (),
    .sm_we         (),
    .sm_addr       (),
    .sm_wdata      (),
    .sm_wmask      (),
    .sm_rdata      ('0),
    .beat_valid    (),
    .beat_ref      (),
    .beat_addr     (),
    .beat_data     ()
  );

  xform u_b (
    .clk           (clk),
    .tick          (job_start || busy_b || done_b || extra_b),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_inverse   (job_inverse),
    .job_scaled    (job_scaled),
    .job_src       (job_src),
    .job_src_region(job_src_region),
    .job_src_half  (job_src_half),
    .job_dst       (job_dst),
    .job_dst_region(job_dst_region),
    .job_dst_half  (job_dst_half),
    .job_ref       (2'd0),
    .job_stream    (job_stream),
    .stage0_limit  (stage0_limit),
    .busy          (busy_b),
    .done          (done_b),
    .hold_last     (1'b0),
    .resv_a        (resv_a),
    .resv_b        (resv_b),
    .st_rd_en      (rd_en_b),
    .st_rd_addr    (rd_addr_b),
    .st_rd_data    (st_rd_data),
    .st_wr_en      (wr_en_b),
    .st_wr_addr    (wr_addr_b),
    .st_wr_data    (),
    .sm_en         (),
    .sm_we         (),
    .sm_addr       (),
    .sm_wdata      (),
    .sm_wmask      (),
    .sm_rdata      ('0),
    .beat_valid    (),
    .beat_ref      (),
    .beat_addr     (),
    .beat_data     ()
  );

  // Check that both copies drive the same control outputs in every cycle.
  // The write data is left out, and with it the multipliers.
  always_comb begin
    if (!first && rst_n) begin
      assert (busy_a == busy_b && done_a == done_b);
      assert (rd_en_a == rd_en_b && rd_addr_a == rd_addr_b);
      assert (wr_en_a == wr_en_b && wr_addr_a == wr_addr_b);
    end
  end

  // Support the induction: the job and issue state agree, and an idle
  // engine has nothing in flight
  always_comb begin
    if (!first && rst_n) begin
      assert (control_a == control_b);
      if (!busy_a) begin
        assert (in_flight_a == '0);
      end
      if (!busy_b) begin
        assert (in_flight_b == '0);
      end
      if (!busy_a && !done_a) begin
        assert (rd_en_a == '0 && wr_en_a == '0);
      end
      assert (source_a != XS_TOP && destination_a != XD_SMEM && own_s_a == '0);
    end
  end

endmodule

// Receive-link partition

module rxlink import xform_pkg::*; #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc_start,
  input  logic        bc_valid,
  input  logic        bc_norm,
  input  logic [1:0]  bc_ref,
  input  logic [6:0]  bc_addr,
  input  logic [63:0] bc_data,
  input  logic [5:0]  bc_exp0,
  input  logic [5:0]  bc_exp1,
  input  logic        cfg_adapt,
  input  logic [4:0]  cfg_mu,

  output logic        sts_ready,
  output logic        sts_rx_full,
  output logic        sts_out_room,
  output logic        sts_e_ready,
  output logic        sts_idle,
  output logic        sts_w_ready,

  input  logic        mbist_hold,
  input  logic        mbist_run,
  output logic        mbist_done,
  output logic [5:0]  mbist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready
);

  logic               rst_core_n;

  logic               bc_start_q;
  logic               bc_valid_q;
  logic               bc_norm_q;
  logic [1:0]         bc_ref_q;
  logic [6:0]         bc_addr_q;
  logic [63:0]        bc_data_q;
  logic [5:0]         bc_exp0_q;
  logic [5:0]         bc_exp1_q;
  logic               cfg_adapt_q;
  logic [4:0]         cfg_mu_q;
  logic               mbist_hold_q;
  logic               mbist_run_q;
  logic               bist_active;
  logic               reset_settle;
  logic               run_seen;
  logic               bist_done;
  logic [5:0]         bist_fail;

  logic               gclk_xform;
  logic               gclk_wunit;
  logic               gclk_mbist;
  logic [3:0]         xform_tail;

  logic               beat_last_raw;
  logic               beat_last_norm;
  logic [1:0]         raw_jb;
  logic [1:0]         norm_jb;
  logic               norm_adapt;
  logic [4:0]         norm_mu;
  logic               clear_done;
  logic               sum_done;
  logic               stream_write;
  logic               norm_done;
  logic               correction_start;
  logic               correction_done;
  logic               correction_owed;
  logic               wunit_active;

  logic               job_start;
  logic               job_inverse;
  logic               job_scaled;
  xf_src_t            job_src;
  logic [1:0]         job_src_region;
  logic               job_src_half;
  xf_dst_t            job_dst;
  logic [1:0]         job_dst_region;
  logic               job_dst_half;
  logic               job_stream;
  logic [6:0]         stage0_limit;
  logic               xf_busy;
  logic               xf_done;
  logic [XF_RESV-1:0] resv_a;
  logic [XF_RESV-1:0] resv_b;
  logic [3:0]         xf_rd_en;
  logic [3:0][7:0]    xf_rd_addr;
  logic [3:0]         xf_wr_en;
  logic [3:0][7:0]    xf_wr_addr;
  logic [3:0][31:0]   xf_wr_data;
  logic               sm_en;
  logic               sm_we;
  logic [8:0]         sm_addr;
  logic [63:0]        sm_wdata;
  logic [63:0]        sm_wmask;
  logic               beat_valid;
  logic [1:0]         beat_ref;
  logic [6:0]         beat_addr;
  logic [63:0]        beat_data;

  logic               fixed_announce_a;
  logic               fixed_announce_b;
  logic [3:0]         fixed_rd_en;
  logic [3:0][7:0]    fixed_rd_addr;
  logic [3:0]         fixed_wr_en;
  logic [3:0][7:0]    fixed_wr_addr;
  logic [3:0][31:0]   fixed_wr_data;
  logic               correction_req;
  logic [7:0]         correction_pos0;
  logic [7:0]         correction_pos1;
  logic               correction_gnt;

  logic [3:0]         bank_rd_en;
  logic [3:0][7:0]    bank_rd_addr;
  logic [3:0]         bank_wr_en;
  logic [3:0][7:0]    bank_wr_addr;
  logic [3:0][31:0]   bank_wr_data;
  logic [3:0][31:0]   st_rd_data;

  logic               wmem_en;
  logic               wmem_we;
  logic [8:0]         wmem_addr;
  logic [63:0]        wmem0_wdata;
  logic [63:0]        wmem1_wdata;
  logic [1:0][63:0]   wmem_rdata;

  logic [31:0]        rx_data;
  logic               rx_valid;
  logic               rx_ready;
  logic               rx_open;
  logic               rx_half_full;
  logic               rx_pending;
  logic [1:0]         rx_half_free;
  logic               rx_req;
  logic [7:0]         rx_index;
  logic [31:0]        rx_store_data;
  logic               rx_gnt;

  logic               out_block_ready;
  logic               out_block_read;
  logic               out_idle;
  logic               out_req;
  logic [7:0]         out_index;
  logic               out_gnt;
  logic [31:0]        out_data;
  logic               out_valid;
  logic               out_ready;

  logic [1:0]         sp_bist_en;
  logic [1:0]         sp_bist_men;
  logic [1:0]         sp_bist_wen;
  logic [1:0]         sp_bist_ren;
  logic [1:0][8:0]    sp_bist_addr;
  logic [1:0][63:0]   sp_bist_din;
  logic [3:0]         tp_bist_en;
  logic [3:0]         tp_bist_a_men;
  logic [3:0]         tp_bist_a_wen;
  logic [3:0]         tp_bist_a_ren;
  logic [3:0][7:0]    tp_bist_a_addr;
  logic [3:0][31:0]   tp_bist_a_din;
  logic [3:0]         tp_bist_b_men;
  logic [3:0]         tp_bist_b_wen;
  logic [3:0]         tp_bist_b_ren;
  logic [3:0][7:0]    tp_bist_b_addr;
  logic [3:0][31:0]   tp_bist_b_din;
  logic [3:0][31:0]   tp_bist_b_data;

  rst_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  // Edge registers
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bc_start_q <= 1'b0;
      bc_valid_q <= 1'b0;
      mbist_hold_q <= 1'b0;
      mbist_run_q <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      bc_start_q <= bc_start;
      bc_valid_q <= bc_valid;
      mbist_hold_q <= mbist_hold;
      mbist_run_q <= mbist_run;
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    bc_norm_q <= bc_norm;
    bc_ref_q <= bc_ref;
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
    bc_exp0_q <= bc_exp0;
    bc_exp1_q <= bc_exp1;
    cfg_adapt_q <= cfg_adapt;
    cfg_mu_q <= cfg_mu;
  end

  // Streams
  axis_slice #(
    .WIDTH(32)
  ) u_rx_slice (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .hold      (!rx_open),
    .in_tdata  (rx_tdata),
    .in_tvalid (rx_tvalid),
    .in_tready (rx_tready),
    .out_tdata (rx_data),
    .out_tvalid(rx_valid),
    .out_tready(rx_ready)
  );

  axis_slice #(
    .WIDTH(32)
  ) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .hold      (1'b0),
    .in_tdata  (out_data),
    .in_tvalid (out_valid),
    .in_tready (out_ready),
    .out_tdata (out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready)
  );

  rx_in u_rx (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .s_tdata  (rx_data),
    .s_tvalid (rx_valid),
    .s_tready (rx_ready),
    .enable   (clear_done && !mbist_hold_q && !bist_active),
    .half_free(rx_half_free),
    .open     (rx_open),
    .half_full(rx_half_full),
    .pending  (rx_pending),
    .st_req   (rx_req),
    .st_index (rx_index),
    .st_data  (rx_store_data),
    .st_gnt   (rx_gnt)
  );

  err u_err (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .block_ready(out_block_ready),
    .hold       (mbist_hold_q),
    .block_read (out_block_read),
    .idle       (out_idle),
    .st_req     (out_req),
    .st_index   (out_index),
    .st_gnt     (out_gnt),
    .st_rd_data (st_rd_data),
    .m_tdata    (out_data),
    .m_tvalid   (out_valid),
    .m_tready   (out_ready)
  );

  // Sequencer
  link_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .bc_start        (bc_start_q),
    .bc_valid        (bc_valid_q),
    .bc_norm         (bc_norm_q),
    .bc_ref          (bc_ref_q),
    .bc_addr         (bc_addr_q),
    .cfg_adapt       (cfg_adapt_q),
    .cfg_mu          (cfg_mu_q),
    .hold            (mbist_hold_q || bist_active),
    .beat_last_raw   (beat_last_raw),
    .beat_last_norm  (beat_last_norm),
    .raw_jb          (raw_jb),
    .norm_jb         (norm_jb),
    .norm_adapt      (norm_adapt),
    .norm_mu         (norm_mu),
    .clear_done      (clear_done),
    .sum_done        (sum_done),
    .stream_write    (stream_write),
    .norm_done       (norm_done),
    .correction_start(correction_start),
    .correction_done (correction_done),
    .correction_owed (correction_owed),
    .wunit_active    (wunit_active),
    .job_start       (job_start),
    .job_inverse     (job_inverse),
    .job_scaled      (job_scaled),
    .job_src         (job_src),
    .job_src_region  (job_src_region),
    .job_src_half    (job_src_half),
    .job_dst         (job_dst),
    .job_dst_region  (job_dst_region),
    .job_dst_half    (job_dst_half),
    .job_stream      (job_stream),
    .stage0_limit    (stage0_limit),
    .xf_busy         (xf_busy),
    .xf_done         (xf_done),
    .rx_half_full    (rx_half_full),
    .rx_pending      (rx_pending),
    .rx_half_free    (rx_half_free),
    .out_block_ready (out_block_ready),
    .out_block_read  (out_block_read),
    .out_idle        (out_idle),
    .sts_ready       (sts_ready),
    .sts_rx_full     (sts_rx_full),
    .sts_out_room    (sts_out_room),
    .sts_e_ready     (sts_e_ready),
    .sts_idle        (sts_idle),
    .sts_w_ready     (sts_w_ready)
  );

  // Engine clock gates. Every engine keeps its clock through reset and for
  // one cycle after it. A simulator then applies the synchronized reset to
  // gated registers too, and the BIST engine sees the run request low
  // before a rising edge can start a test.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_settle <= 1'b1;
    end else begin
      reset_settle <= 1'b0;
    end
  end

  // The transform engine keeps its clock for fifteen cycles after it goes
  // idle, so that its registered store port and done pulse settle first.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xform_tail <= '0;
    end else if (job_start || xf_busy || xf_done) begin
      xform_tail <= 4'd15;
    end else if (xform_tail != 4'd0) begin
      xform_tail <= xform_tail - 4'd1;
    end
  end

  cgate u_cg_xform (
    .clk    (clk),
    .en     (reset_settle || job_start || xf_busy || xf_done || (xform_tail != 4'd0)),
    .test_en(test_mode),
    .gclk   (gclk_xform)
  );

  cgate u_cg_wunit (
    .clk    (clk),
    .en     (reset_settle || bc_valid_q || correction_start || wunit_active),
    .test_en(test_mode),
    .gclk   (gclk_wunit)
  );

  cgate u_cg_mbist (
    .clk    (clk),
    .en     (reset_settle || (mbist_run_q && !run_seen) || bist_active),
    .test_en(test_mode),
    .gclk   (gclk_mbist)
  );

  // Transform engine
  xform #(
    .LANES(LANES),
    .TOP  (1'b0)
  ) u_xform (
    .clk           (gclk_xform),
    .rst_n         (rst_core_n),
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
    .busy          (xf_busy),
    .done          (xf_done),
    .hold_last     (1'b0),
    .resv_a        (resv_a),
    .resv_b        (resv_b),
    .st_rd_en      (xf_rd_en),
    .st_rd_addr    (xf_rd_addr),
    .st_rd_data    (st_rd_data),
    .st_wr_en      (xf_wr_en),
    .st_wr_addr    (xf_wr_addr),
    .st_wr_data    (xf_wr_data),
    .sm_en         (sm_en),
    .sm_we         (sm_we),
    .sm_addr       (sm_addr),
    .sm_wdata      (sm_wdata),
    .sm_wmask      (sm_wmask),
    .sm_rdata      ('0),
    .beat_valid    (beat_valid),
    .beat_ref      (beat_ref),
    .beat_addr     (beat_addr),
    .beat_data     (beat_data)
  );

  // Weight unit
  wunit u_wunit (
    .clk             (gclk_wunit),
    .rst_n           (rst_core_n),
    .beat_valid      (bc_valid_q),
    .beat_norm       (bc_norm_q),
    .beat_ref        (bc_ref_q),
    .beat_addr       (bc_addr_q),
    .beat_data       (bc_data_q),
    .beat_exp0       (bc_exp0_q),
    .beat_exp1       (bc_exp1_q),
    .beat_last_raw   (beat_last_raw),
    .beat_last_norm  (beat_last_norm),
    .raw_jb          (raw_jb),
    .norm_jb         (norm_jb),
    .norm_adapt      (norm_adapt),
    .norm_mu         (norm_mu),
    .correction_owed (correction_owed),
    .correction_start(correction_start),
    .correction_done (correction_done),
    .clear_done      (clear_done),
    .sum_done        (sum_done),
    .stream_write    (stream_write),
    .norm_done       (norm_done),
    .active          (wunit_active),
    .fixed_announce_a(fixed_announce_a),
    .fixed_announce_b(fixed_announce_b),
    .fixed_rd_en     (fixed_rd_en),
    .fixed_rd_addr   (fixed_rd_addr),
    .fixed_wr_en     (fixed_wr_en),
    .fixed_wr_addr   (fixed_wr_addr),
    .fixed_wr_data   (fixed_wr_data),
    .correction_req  (correction_req),
    .correction_pos0 (correction_pos0),
    .correction_pos1 (correction_pos1),
    .correction_gnt  (correction_gnt),
    .st_rd_data      (st_rd_data),
    .wmem_en         (wmem_en),
    .wmem_we         (wmem_we),
    .wmem_addr       (wmem_addr),
    .wmem0_wdata     (wmem0_wdata),
    .wmem1_wdata     (wmem1_wdata),
    .wmem0_rdata     (wmem_rdata[0]),
    .wmem1_rdata     (wmem_rdata[1])
  );

  // Store
  link_store u_store (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .bist_active     (bist_active),
    .xf_rd_en        (xf_rd_en),
    .xf_rd_addr      (xf_rd_addr),
    .xf_wr_en        (xf_wr_en),
    .xf_wr_addr      (xf_wr_addr),
    .xf_wr_data      (xf_wr_data),
    .resv_a          (resv_a),
    .resv_b          (resv_b),
    .fixed_announce_a(fixed_announce_a),
    .fixed_announce_b(fixed_announce_b),
    .fixed_rd_en     (fixed_rd_en),
    .fixed_rd_addr   (fixed_rd_addr),
    .fixed_wr_en     (fixed_wr_en),
    .fixed_wr_addr   (fixed_wr_addr),
    .fixed_wr_data   (fixed_wr_data),
    .rx_req          (rx_req),
    .rx_index        (rx_index),
    .rx_data         (rx_store_data),
    .rx_gnt          (rx_gnt),
    .out_req         (out_req),
    .out_index       (out_index),
    .out_gnt         (out_gnt),
    .correction_req  (correction_req),
    .correction_pos0 (correction_pos0),
    .correction_pos1 (correction_pos1),
    .correction_gnt  (correction_gnt),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data)
  );

  // SRAMs
  sram_sp512x64 u_wmem0 (
    .clk      (clk),
    .en       (wmem_en && !bist_active),
    .we       (wmem_we),
    .addr     (wmem_addr),
    .wdata    (wmem0_wdata),
    .wmask    ({64{1'b1}}),
    .rdata    (wmem_rdata[0]),
    .bist_en  (sp_bist_en[0]),
    .bist_men (sp_bist_men[0]),
    .bist_wen (sp_bist_wen[0]),
    .bist_ren (sp_bist_ren[0]),
    .bist_addr(sp_bist_addr[0]),
    .bist_din (sp_bist_din[0])
  );

  sram_sp512x64 u_wmem1 (
    .clk      (clk),
    .en       (wmem_en && !bist_active),
    .we       (wmem_we),
    .addr     (wmem_addr),
    .wdata    (wmem1_wdata),
    .wmask    ({64{1'b1}}),
    .rdata    (wmem_rdata[1]),
    .bist_en  (sp_bist_en[1]),
    .bist_men (sp_bist_men[1]),
    .bist_wen (sp_bist_wen[1]),
    .bist_ren (sp_bist_ren[1]),
    .bist_addr(sp_bist_addr[1]),
    .bist_din (sp_bist_din[1])
  );

  sram_tp256x32 u_tmem0 (
    .clk        (clk),
    .rd_en      (bank_rd_en[0]),
    .rd_addr    (bank_rd_addr[0]),
    .rd_data    (st_rd_data[0]),
    .wr_en      (bank_wr_en[0]),
    .wr_addr    (bank_wr_addr[0]),
    .wr_data    (bank_wr_data[0]),
    .bist_en    (tp_bist_en[0]),
    .bist_a_men (tp_bist_a_men[0]),
    .bist_a_wen (tp_bist_a_wen[0]),
    .bist_a_ren (tp_bist_a_ren[0]),
    .bist_a_addr(tp_bist_a_addr[0]),
    .bist_a_din (tp_bist_a_din[0]),
    .bist_b_men (tp_bist_b_men[0]),
    .bist_b_wen (tp_bist_b_wen[0]),
    .bist_b_ren (tp_bist_b_ren[0]),
    .bist_b_addr(tp_bist_b_addr[0]),
    .bist_b_din (tp_bist_b_din[0]),
    .bist_b_data(tp_bist_b_data[0])
  );

  sram_tp256x32 u_tmem1 (
    .clk        (clk),
    .rd_en      (bank_rd_en[1]),
    .rd_addr    (bank_rd_addr[1]),
    .rd_data    (st_rd_data[1]),
    .wr_en      (bank_wr_en[1]),
    .wr_addr    (bank_wr_addr[1]),
    .wr_data    (bank_wr_data[1]),
    .bist_en    (tp_bist_en[1]),
    .bist_a_men (tp_bist_a_men[1]),
    .bist_a_wen (tp_bist_a_wen[1]),
    .bist_a_ren (tp_bist_a_ren[1]),
    .bist_a_addr(tp_bist_a_addr[1]),
    .bist_a_din (tp_bist_a_din[1]),
    .bist_b_men (tp_bist_b_men[1]),
    .bist_b_wen (tp_bist_b_wen[1]),
    .bist_b_ren (tp_bist_b_ren[1]),
    .bist_b_addr(tp_bist_b_addr[1]),
    .bist_b_din (tp_bist_b_din[1]),
    .bist_b_data(tp_bist_b_data[1])
  );

  sram_tp256x32 u_tmem2 (
    .clk        (clk),
    .rd_en      (bank_rd_en[2]),
    .rd_addr    (bank_rd_addr[2]),
    .rd_data    (st_rd_data[2]),
    .wr_en      (bank_wr_en[2]),
    .wr_addr    (bank_wr_addr[2]),
    .wr_data    (bank_wr_data[2]),
    .bist_en    (tp_bist_en[2]),
    .bist_a_men (tp_bist_a_men[2]),
    .bist_a_wen (tp_bist_a_wen[2]),
    .bist_a_ren (tp_bist_a_ren[2]),
    .bist_a_addr(tp_bist_a_addr[2]),
    .bist_a_din (tp_bist_a_din[2]),
    .bist_b_men (tp_bist_b_men[2]),
    .bist_b_wen (tp_bist_b_wen[2]),
    .bist_b_ren (tp_bist_b_ren[2]),
    .bist_b_addr(tp_bist_b_addr[2]),
    .bist_b_din (tp_bist_b_din[2]),
    .bist_b_data(tp_bist_b_data[2])
  );

  sram_tp256x32 u_tmem3 (
    .clk        (clk),
    .rd_en      (bank_rd_en[3]),
    .rd_addr    (bank_rd_addr[3]),
    .rd_data    (st_rd_data[3]),
    .wr_en      (bank_wr_en[3]),
    .wr_addr    (bank_wr_addr[3]),
    .wr_data    (bank_wr_data[3]),
    .bist_en    (tp_bist_en[3]),
    .bist_a_men (tp_bist_a_men[3]),
    .bist_a_wen (tp_bist_a_wen[3]),
    .bist_a_ren (tp_bist_a_ren[3]),
    .bist_a_addr(tp_bist_a_addr[3]),
    .bist_a_din (tp_bist_a_din[3]),
    .bist_b_men (tp_bist_b_men[3]),
    .bist_b_wen (tp_bist_b_wen[3]),
    .bist_b_ren (tp_bist_b_ren[3]),
    .bist_b_addr(tp_bist_b_addr[3]),
    .bist_b_din (tp_bist_b_din[3]),
    .bist_b_data(tp_bist_b_data[3])
  );

  // Memory BIST. Functional access stays off from the start of a test
  // until reset, because the test leaves the SRAMs in an unknown state.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_seen <= 1'b1;
      bist_active <= 1'b0;
    end else begin
      run_seen <= mbist_run_q;
      if (mbist_run_q && !run_seen) begin
        bist_active <= 1'b1;
      end
    end
  end

  mbist u_mbist (
    .clk           (gclk_mbist),
    .rst_n         (rst_core_n),
    .run           (mbist_run_q),
    .done          (bist_done),
    .fail          (bist_fail),
    .sp_bist_en    (sp_bist_en),
    .sp_bist_men   (sp_bist_men),
    .sp_bist_wen   (sp_bist_wen),
    .sp_bist_ren   (sp_bist_ren),
    .sp_bist_addr  (sp_bist_addr),
    .sp_bist_din   (sp_bist_din),
    .sp_rdata      (wmem_rdata),
    .tp_bist_en    (tp_bist_en),
    .tp_bist_a_men (tp_bist_a_men),
    .tp_bist_a_wen (tp_bist_a_wen),
    .tp_bist_a_ren (tp_bist_a_ren),
    .tp_bist_a_addr(tp_bist_a_addr),
    .tp_bist_a_din (tp_bist_a_din),
    .tp_bist_b_men (tp_bist_b_men),
    .tp_bist_b_wen (tp_bist_b_wen),
    .tp_bist_b_ren (tp_bist_b_ren),
    .tp_bist_b_addr(tp_bist_b_addr),
    .tp_bist_b_din (tp_bist_b_din),
    .tp_rd_data    (st_rd_data),
    .tp_bist_b_data(tp_bist_b_data)
  );

  // Scan chain ends
  lockup u_lockup0 (
    .clk(clk),
    .d  (scan_in[0]),
    .q  (scan_out[0])
  );

  lockup u_lockup1 (
    .clk(clk),
    .d  (scan_in[1]),
    .q  (scan_out[1])
  );

  lockup u_lockup2 (
    .clk(clk),
    .d  (scan_in[2]),
    .q  (scan_out[2])
  );

  lockup u_lockup3 (
    .clk(clk),
    .d  (scan_in[3]),
    .q  (scan_out[3])
  );

  lockup u_lockup4 (
    .clk(clk),
    .d  (scan_in[4]),
    .q  (scan_out[4])
  );

  lockup u_lockup5 (
    .clk(clk),
    .d  (scan_in[5]),
    .q  (scan_out[5])
  );

  lockup u_lockup6 (
    .clk(clk),
    .d  (scan_in[6]),
    .q  (scan_out[6])
  );

  lockup u_lockup7 (
    .clk(clk),
    .d  (scan_in[7]),
    .q  (scan_out[7])
  );

  lockup u_lockup8 (
    .clk(clk),
    .d  (scan_in[8]),
    .q  (scan_out[8])
  );

  lockup u_lockup9 (
    .clk(clk),
    .d  (scan_in[9]),
    .q  (scan_out[9])
  );

  lockup u_lockup10 (
    .clk(clk),
    .d  (scan_in[10]),
    .q  (scan_out[10])
  );

  lockup u_lockup11 (
    .clk(clk),
    .d  (scan_in[11]),
    .q  (scan_out[11])
  );

  lockup u_lockup12 (
    .clk(clk),
    .d  (scan_in[12]),
    .q  (scan_out[12])
  );

  lockup u_lockup13 (
    .clk(clk),
    .d  (scan_in[13]),
    .q  (scan_out[13])
  );

  lockup u_lockup14 (
    .clk(clk),
    .d  (scan_in[14]),
    .q  (scan_out[14])
  );

  lockup u_lockup15 (
    .clk(clk),
    .d  (scan_in[15]),
    .q  (scan_out[15])
  );

endmodule

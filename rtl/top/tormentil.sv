// Canceller top level

module tormentil import xform_pkg::*; import top_pkg::*; #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] ref0_tdata,
  input  logic        ref0_tvalid,
  output logic        ref0_tready,
  input  logic [31:0] ref1_tdata,
  input  logic        ref1_tvalid,
  output logic        ref1_tready,
  input  logic [31:0] ref2_tdata,
  input  logic        ref2_tvalid,
  output logic        ref2_tready,
  input  logic [31:0] ref3_tdata,
  input  logic        ref3_tvalid,
  output logic        ref3_tready,

  input  logic [31:0] rx0_tdata,
  input  logic        rx0_tvalid,
  output logic        rx0_tready,
  input  logic [31:0] rx1_tdata,
  input  logic        rx1_tvalid,
  output logic        rx1_tready,
  input  logic [31:0] rx2_tdata,
  input  logic        rx2_tvalid,
  output logic        rx2_tready,
  input  logic [31:0] rx3_tdata,
  input  logic        rx3_tvalid,
  output logic        rx3_tready,

  output logic [31:0] out0_tdata,
  output logic        out0_tvalid,
  input  logic        out0_tready,
  output logic [31:0] out1_tdata,
  output logic        out1_tvalid,
  input  logic        out1_tready,
  output logic [31:0] out2_tdata,
  output logic        out2_tvalid,
  input  logic        out2_tready,
  output logic [31:0] out3_tdata,
  output logic        out3_tvalid,
  input  logic        out3_tready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Cycles that stages 0 to 2 of a block's first transform take while the
  // normalized pass of the previous block reserves every other port A cycle
  // (385 with two or three lanes, about 640 with one), plus margin
  localparam int START_LEAD = (LANES == 1) ? 832 : 448;

  logic               rst_core_n;

  // Configuration and status
  logic               cfg_run;
  logic               cfg_adapt;
  logic [4:0]         cfg_mu;
  logic [3:0]         cfg_alpha;
  logic [31:0]        cfg_delta;
  logic               ready;
  logic               idle;
  logic [31:0]        blocks;
  logic [31:0]        stalls;

  // Memory BIST
  logic               mbist_start;
  logic               mbist_hold;
  logic               mbist_run;
  logic [31:0]        mbist_status;
  logic               mbist_bist_done;
  logic               top_bist_done;
  logic [5:0]         top_bist_fail;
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

  // Gated clocks
  logic               gclk_xform;
  logic               gclk_pwr;
  logic               gclk_bcast;
  logic               gclk_mbist;
  logic               xf_clk_en;
  logic               pwr_clk_en;
  logic               bc_clk_en;

  // Sequencer
  logic               job_start;
  logic [1:0]         job_ref;
  logic               pwr_start;
  logic [3:0]         pwr_alpha;
  logic               blk_start;
  logic [1:0]         blk_ref;
  logic               norm_start;
  logic [31:0]        norm_delta;
  smem_phase_t [1:0]  smem_phase;
  logic               blk_par;
  logic               norm_par;
  logic               blk_adapt;
  logic [4:0]         blk_mu;
  logic [3:0]         clr_req;
  logic [3:0][7:0]    clr_addr;
  logic [3:0]         clr_gnt;

  // Reference arrival
  logic [3:0][31:0]   ref_tdata;
  logic [3:0]         ref_tvalid;
  logic [3:0]         ref_tready;
  logic [1:0]         ref_full;
  logic               ref_busy;
  logic               ref_wr_en;
  logic               ref_wr_sel;
  logic [8:0]         ref_wr_addr;
  logic [63:0]        ref_wr_data;
  logic [63:0]        ref_wr_mask;

  // Transform engine
  logic               xf_busy;
  logic               xf_done;
  logic [3:0]         xf_rd_en;
  logic [3:0][7:0]    xf_rd_addr;
  logic [3:0]         xf_wr_en;
  logic [3:0][7:0]    xf_wr_addr;
  logic [3:0][31:0]   xf_wr_data;
  logic               xf_sm_en;
  logic               xf_sm_we;
  logic [8:0]         xf_sm_addr;
  logic [63:0]        xf_sm_wdata;
  logic [63:0]        xf_sm_wmask;
  logic [63:0]        xf_sm_rdata;
  logic               beat_valid;
  logic [1:0]         beat_ref;
  logic [6:0]         beat_addr;
  logic [63:0]        beat_data;

  // Power update
  logic               pwr_active;
  logic               pwr_done;
  logic               pwr_s_en;
  logic [8:0]         pwr_s_addr;
  logic [63:0]        pwr_s_rdata;
  logic [3:0]         pwr_rd_req;
  logic [3:0][7:0]    pwr_rd_addr;
  logic [3:0]         pwr_rd_gnt;
  logic [3:0]         pwr_wr_req;
  logic [3:0][7:0]    pwr_wr_addr;
  logic [3:0][31:0]   pwr_wr_data;
  logic [3:0]         pwr_wr_gnt;

  // Broadcast
  logic               norm_busy;
  logic               norm_done;
  logic [9:0]         norm_left;
  logic               bc_active;
  logic [XF_RESV-1:0] resv_a;
  logic [3:0]         bc_p_en;
  logic [3:0][7:0]    bc_p_addr;
  logic               bc_s_en;
  logic [8:0]         bc_s_addr;
  logic [63:0]        bc_s_rdata;
  logic               bc_start;
  logic               bc_valid;
  logic               bc_norm;
  logic [1:0]         bc_ref;
  logic [6:0]         bc_addr;
  logic [63:0]        bc_data;
  logic [5:0]         bc_exp0;
  logic [5:0]         bc_exp1;

  // SRAM ports
  logic [1:0]         sm_en;
  logic [1:0]         sm_we;
  logic [1:0][8:0]    sm_addr;
  logic [1:0][63:0]   sm_wdata;
  logic [1:0][63:0]   sm_wmask;
  logic [1:0][63:0]   sm_rdata;
  logic [3:0]         bank_rd_en;
  logic [3:0][7:0]    bank_rd_addr;
  logic [3:0][31:0]   bank_rd_data;
  logic [3:0]         bank_wr_en;
  logic [3:0][7:0]    bank_wr_addr;
  logic [3:0][31:0]   bank_wr_data;

  // Links, at the bank outputs
  logic [3:0]         link_bc_start;
  logic [3:0]         link_bc_valid;
  logic [3:0]         link_bc_norm;
  logic [3:0][1:0]    link_bc_ref;
  logic [3:0][6:0]    link_bc_addr;
  logic [3:0][63:0]   link_bc_data;
  logic [3:0][5:0]    link_bc_exp0;
  logic [3:0][5:0]    link_bc_exp1;
  logic [3:0]         link_cfg_adapt;
  logic [3:0][4:0]    link_cfg_mu;
  logic [3:0]         link_mbist_hold;
  logic [3:0]         link_mbist_run;
  logic [3:0]         link_sts_ready;
  logic [3:0]         link_sts_rx_full;
  logic [3:0]         link_sts_out_room;
  logic [3:0]         link_sts_e_ready;
  logic [3:0]         link_sts_idle;
  logic [3:0]         link_mbist_done;
  logic [3:0][5:0]    link_mbist_fail;
  logic [3:0]         sts_ready;
  logic [3:0]         sts_rx_full;
  logic [3:0]         sts_out_room;
  logic [3:0]         sts_e_ready;
  logic [3:0]         sts_idle;
  logic [3:0]         mbist_done;
  logic [3:0][5:0]    mbist_fail;
  logic [2:0][15:0]   scan_link;

  rst_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  // Register port, TAP and memory BIST
  regif u_regif (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (rst_core_n),
    .cfg_run      (cfg_run),
    .cfg_adapt    (cfg_adapt),
    .cfg_mu       (cfg_mu),
    .cfg_alpha    (cfg_alpha),
    .cfg_delta    (cfg_delta),
    .sts_ready    (ready),
    .sts_hold     (mbist_hold),
    .sts_bist_done(mbist_bist_done),
    .sts_blocks   (blocks),
    .sts_stalls   (stalls)
  );

  tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_status(mbist_status)
  );

  mbist_ctl u_mbist_ctl (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .mbist_start(mbist_start),
    .hold       (mbist_hold),
    .idle       (idle),
    .run        (mbist_run),
    .done       ({mbist_done, top_bist_done}),
    .fail       ({mbist_fail, top_bist_fail}),
    .status     (mbist_status),
    .bist_done  (mbist_bist_done)
  );

  // Every gate also opens during reset. A simulation from a random start
  // gives an asynchronous reset no edge when the synchronizer starts low, so
  // registers behind a closed gate would keep their random state.
  // The BIST engine starts on a rising edge of run, so its clock runs from
  // HOLD on, while run is still low.
  cgate u_cg_mbist (
    .clk    (clk),
    .en     (mbist_hold || mbist_run || !rst_core_n),
    .test_en(test_mode),
    .gclk   (gclk_mbist)
  );

  mbist u_mbist (
    .clk           (gclk_mbist),
    .rst_n         (rst_core_n),
    .run           (mbist_run),
    .done          (top_bist_done),
    .fail          (top_bist_fail),
    .sp_bist_en    (sp_bist_en),
    .sp_bist_men   (sp_bist_men),
    .sp_bist_wen   (sp_bist_wen),
    .sp_bist_ren   (sp_bist_ren),
    .sp_bist_addr  (sp_bist_addr),
    .sp_bist_din   (sp_bist_din),
    .sp_rdata      (sm_rdata),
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
    .tp_rd_data    (bank_rd_data),
    .tp_bist_b_data(tp_bist_b_data)
  );

  // Block sequencer
  top_seq #(
    .START_LEAD(START_LEAD)
  ) u_seq (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .cfg_run       (cfg_run),
    .cfg_adapt     (cfg_adapt),
    .cfg_mu        (cfg_mu),
    .cfg_alpha     (cfg_alpha),
    .cfg_delta     (cfg_delta),
    .ref_full      (ref_full),
    .ref_busy      (ref_busy),
    .links_ready   (&sts_ready),
    .links_rx_full (&sts_rx_full),
    .links_out_room(&sts_out_room),
    .links_e_ready (&sts_e_ready),
    .links_idle    (&sts_idle),
    .hold          (mbist_hold),
    .job_start     (job_start),
    .job_ref       (job_ref),
    .xf_busy       (xf_busy),
    .xf_done       (xf_done),
    .xf_clk_en     (xf_clk_en),
    .pwr_start     (pwr_start),
    .pwr_alpha     (pwr_alpha),
    .pwr_done      (pwr_done),
    .blk_start     (blk_start),
    .blk_ref       (blk_ref),
    .norm_start    (norm_start),
    .norm_delta    (norm_delta),
    .norm_busy     (norm_busy),
    .norm_done     (norm_done),
    .norm_left     (norm_left),
    .bc_active     (bc_active),
    .smem_phase    (smem_phase),
    .blk_par       (blk_par),
    .norm_par      (norm_par),
    .clr_req       (clr_req),
    .clr_addr      (clr_addr),
    .clr_gnt       (clr_gnt),
    .blk_adapt     (blk_adapt),
    .blk_mu        (blk_mu),
    .ready         (ready),
    .idle          (idle),
    .blocks        (blocks),
    .stalls        (stalls)
  );

  // Reference arrival
  assign ref_tdata = {ref3_tdata, ref2_tdata, ref1_tdata, ref0_tdata};
  assign ref_tvalid = {ref3_tvalid, ref2_tvalid, ref1_tvalid, ref0_tvalid};
  assign ref0_tready = ref_tready[0];
  assign ref1_tready = ref_tready[1];
  assign ref2_tready = ref_tready[2];
  assign ref3_tready = ref_tready[3];

  ref_in u_ref_in (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .ref_tdata (ref_tdata),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ready     (ready),
    .hold      (mbist_hold),
    .smem_phase(smem_phase),
    .blk_start (blk_start),
    .blk_par   (blk_par),
    .ref_full  (ref_full),
    .busy      (ref_busy),
    .wr_en     (ref_wr_en),
    .wr_sel    (ref_wr_sel),
    .wr_addr   (ref_wr_addr),
    .wr_data   (ref_wr_data),
    .wr_mask   (ref_wr_mask)
  );

  // Transform engine
  cgate u_cg_xform (
    .clk    (clk),
    .en     (xf_clk_en || !rst_core_n),
    .test_en(test_mode),
    .gclk   (gclk_xform)
  );

  xform #(
    .LANES(LANES),
    .TOP  (1'b1)
  ) u_xform (
    .clk           (gclk_xform),
    .rst_n         (rst_core_n),
    .job_start     (job_start),
    .job_inverse   (1'b0),
    .job_scaled    (1'b1),
    .job_src       (XS_TOP),
    .job_src_region(2'd0),
    .job_src_half  (1'b0),
    .job_dst       (XD_SMEM),
    .job_dst_region(2'd0),
    .job_dst_half  (1'b0),
    .job_ref       (job_ref),
    .busy          (xf_busy),
    .done          (xf_done),
    .hold_last     (norm_busy),
    .resv_a        (resv_a),
    .resv_b        ('0),
    .st_rd_en      (xf_rd_en),
    .st_rd_addr    (xf_rd_addr),
    .st_rd_data    (bank_rd_data),
    .st_wr_en      (xf_wr_en),
    .st_wr_addr    (xf_wr_addr),
    .st_wr_data    (xf_wr_data),
    .sm_en         (xf_sm_en),
    .sm_we         (xf_sm_we),
    .sm_addr       (xf_sm_addr),
    .sm_wdata      (xf_sm_wdata),
    .sm_wmask      (xf_sm_wmask),
    .sm_rdata      (xf_sm_rdata),
    .beat_valid    (beat_valid),
    .beat_ref      (beat_ref),
    .beat_addr     (beat_addr),
    .beat_data     (beat_data)
  );

  // Power update
  assign pwr_clk_en = pwr_start | pwr_active | !rst_core_n;

  cgate u_cg_pwr (
    .clk    (clk),
    .en     (pwr_clk_en),
    .test_en(test_mode),
    .gclk   (gclk_pwr)
  );

  pwr u_pwr (
    .clk    (gclk_pwr),
    .rst_n  (rst_core_n),
    .start  (pwr_start),
    .alpha  (pwr_alpha),
    .active (pwr_active),
    .done   (pwr_done),
    .s_en   (pwr_s_en),
    .s_addr (pwr_s_addr),
    .s_rdata(pwr_s_rdata),
    .rd_req (pwr_rd_req),
    .rd_addr(pwr_rd_addr),
    .rd_gnt (pwr_rd_gnt),
    .rd_data(bank_rd_data),
    .wr_req (pwr_wr_req),
    .wr_addr(pwr_wr_addr),
    .wr_data(pwr_wr_data),
    .wr_gnt (pwr_wr_gnt)
  );

  // Broadcast
  assign bc_clk_en = blk_start | norm_start | beat_valid | bc_active | !rst_core_n;

  cgate u_cg_bcast (
    .clk    (clk),
    .en     (bc_clk_en),
    .test_en(test_mode),
    .gclk   (gclk_bcast)
  );

  bcast u_bcast (
    .clk       (gclk_bcast),
    .rst_n     (rst_core_n),
    .blk_start (blk_start),
    .blk_ref   (blk_ref),
    .norm_start(norm_start),
    .norm_ref  (blk_ref),
    .delta     (norm_delta),
    .norm_busy (norm_busy),
    .norm_done (norm_done),
    .norm_left (norm_left),
    .active    (bc_active),
    .beat_valid(beat_valid),
    .beat_ref  (beat_ref),
    .beat_addr (beat_addr),
    .beat_data (beat_data),
    .resv_a    (resv_a),
    .p_en      (bc_p_en),
    .p_addr    (bc_p_addr),
    .p_data    (bank_rd_data),
    .s_en      (bc_s_en),
    .s_addr    (bc_s_addr),
    .s_rdata   (bc_s_rdata),
    .bc_start  (bc_start),
    .bc_valid  (bc_valid),
    .bc_norm   (bc_norm),
    .bc_ref    (bc_ref),
    .bc_addr   (bc_addr),
    .bc_data   (bc_data),
    .bc_exp0   (bc_exp0),
    .bc_exp1   (bc_exp1)
  );

  // S SRAMs
  smem_port u_smem_port (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .phase    (smem_phase),
    .ref_en   (ref_wr_en),
    .ref_sel  (ref_wr_sel),
    .ref_addr (ref_wr_addr),
    .ref_wdata(ref_wr_data),
    .ref_wmask(ref_wr_mask),
    .xf_sel   (blk_par),
    .xf_en    (xf_sm_en),
    .xf_we    (xf_sm_we),
    .xf_addr  (xf_sm_addr),
    .xf_wdata (xf_sm_wdata),
    .xf_wmask (xf_sm_wmask),
    .xf_rdata (xf_sm_rdata),
    .pwr_sel  (blk_par),
    .pwr_en   (pwr_s_en),
    .pwr_addr (pwr_s_addr),
    .pwr_rdata(pwr_s_rdata),
    .bc_sel   (norm_par),
    .bc_en    (bc_s_en),
    .bc_addr  (bc_s_addr),
    .bc_rdata (bc_s_rdata),
    .mem_en   (sm_en),
    .mem_we   (sm_we),
    .mem_addr (sm_addr),
    .mem_wdata(sm_wdata),
    .mem_wmask(sm_wmask),
    .mem_rdata(sm_rdata)
  );

  sram_sp512x64 u_smem0 (
    .clk      (clk),
    .en       (sm_en[0]),
    .we       (sm_we[0]),
    .addr     (sm_addr[0]),
    .wdata    (sm_wdata[0]),
    .wmask    (sm_wmask[0]),
    .rdata    (sm_rdata[0]),
    .bist_en  (sp_bist_en[0]),
    .bist_men (sp_bist_men[0]),
    .bist_wen (sp_bist_wen[0]),
    .bist_ren (sp_bist_ren[0]),
    .bist_addr(sp_bist_addr[0]),
    .bist_din (sp_bist_din[0])
  );

  sram_sp512x64 u_smem1 (
    .clk      (clk),
    .en       (sm_en[1]),
    .we       (sm_we[1]),
    .addr     (sm_addr[1]),
    .wdata    (sm_wdata[1]),
    .wmask    (sm_wmask[1]),
    .rdata    (sm_rdata[1]),
    .bist_en  (sp_bist_en[1]),
    .bist_men (sp_bist_men[1]),
    .bist_wen (sp_bist_wen[1]),
    .bist_ren (sp_bist_ren[1]),
    .bist_addr(sp_bist_addr[1]),
    .bist_din (sp_bist_din[1])
  );

  // Banked store
  top_store u_store (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .xf_rd_en    (xf_rd_en),
    .xf_rd_addr  (xf_rd_addr),
    .xf_wr_en    (xf_wr_en),
    .xf_wr_addr  (xf_wr_addr),
    .xf_wr_data  (xf_wr_data),
    .fx_rd_en    (bc_p_en),
    .fx_rd_addr  (bc_p_addr),
    .clr_wr_req  (clr_req),
    .clr_wr_addr (clr_addr),
    .clr_wr_gnt  (clr_gnt),
    .pwr_rd_req  (pwr_rd_req),
    .pwr_rd_addr (pwr_rd_addr),
    .pwr_rd_gnt  (pwr_rd_gnt),
    .pwr_wr_req  (pwr_wr_req),
    .pwr_wr_addr (pwr_wr_addr),
    .pwr_wr_data (pwr_wr_data),
    .pwr_wr_gnt  (pwr_wr_gnt),
    .bank_rd_en  (bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_wr_en  (bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data)
  );

  sram_tp256x32 u_tmem0 (
    .clk        (clk),
    .rd_en      (bank_rd_en[0]),
    .rd_addr    (bank_rd_addr[0]),
    .rd_data    (bank_rd_data[0]),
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
    .rd_data    (bank_rd_data[1]),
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
    .rd_data    (bank_rd_data[2]),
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
    .rd_data    (bank_rd_data[3]),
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

  // Edge registers above each link

  link_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bc_start_in    (bc_start),
    .bc_valid_in    (bc_valid),
    .bc_norm_in     (bc_norm),
    .bc_ref_in      (bc_ref),
    .bc_addr_in     (bc_addr),
    .bc_data_in     (bc_data),
    .bc_exp0_in     (bc_exp0),
    .bc_exp1_in     (bc_exp1),
    .cfg_adapt_in   (blk_adapt),
    .cfg_mu_in      (blk_mu),
    .mbist_hold_in  (mbist_hold),
    .mbist_run_in   (mbist_run),
    .bc_start       (link_bc_start[0]),
    .bc_valid       (link_bc_valid[0]),
    .bc_norm        (link_bc_norm[0]),
    .bc_ref         (link_bc_ref[0]),
    .bc_addr        (link_bc_addr[0]),
    .bc_data        (link_bc_data[0]),
    .bc_exp0        (link_bc_exp0[0]),
    .bc_exp1        (link_bc_exp1[0]),
    .cfg_adapt      (link_cfg_adapt[0]),
    .cfg_mu         (link_cfg_mu[0]),
    .mbist_hold     (link_mbist_hold[0]),
    .mbist_run      (link_mbist_run[0]),
    .sts_ready_in   (link_sts_ready[0]),
    .sts_rx_full_in (link_sts_rx_full[0]),
    .sts_out_room_in(link_sts_out_room[0]),
    .sts_e_ready_in (link_sts_e_ready[0]),
    .sts_idle_in    (link_sts_idle[0]),
    .mbist_done_in  (link_mbist_done[0]),
    .mbist_fail_in  (link_mbist_fail[0]),
    .sts_ready      (sts_ready[0]),
    .sts_rx_full    (sts_rx_full[0]),
    .sts_out_room   (sts_out_room[0]),
    .sts_e_ready    (sts_e_ready[0]),
    .sts_idle       (sts_idle[0]),
    .mbist_done     (mbist_done[0]),
    .mbist_fail     (mbist_fail[0])
  );

  link_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bc_start_in    (bc_start),
    .bc_valid_in    (bc_valid),
    .bc_norm_in     (bc_norm),
    .bc_ref_in      (bc_ref),
    .bc_addr_in     (bc_addr),
    .bc_data_in     (bc_data),
    .bc_exp0_in     (bc_exp0),
    .bc_exp1_in     (bc_exp1),
    .cfg_adapt_in   (blk_adapt),
    .cfg_mu_in      (blk_mu),
    .mbist_hold_in  (mbist_hold),
    .mbist_run_in   (mbist_run),
    .bc_start       (link_bc_start[1]),
    .bc_valid       (link_bc_valid[1]),
    .bc_norm        (link_bc_norm[1]),
    .bc_ref         (link_bc_ref[1]),
    .bc_addr        (link_bc_addr[1]),
    .bc_data        (link_bc_data[1]),
    .bc_exp0        (link_bc_exp0[1]),
    .bc_exp1        (link_bc_exp1[1]),
    .cfg_adapt      (link_cfg_adapt[1]),
    .cfg_mu         (link_cfg_mu[1]),
    .mbist_hold     (link_mbist_hold[1]),
    .mbist_run      (link_mbist_run[1]),
    .sts_ready_in   (link_sts_ready[1]),
    .sts_rx_full_in (link_sts_rx_full[1]),
    .sts_out_room_in(link_sts_out_room[1]),
    .sts_e_ready_in (link_sts_e_ready[1]),
    .sts_idle_in    (link_sts_idle[1]),
    .mbist_done_in  (link_mbist_done[1]),
    .mbist_fail_in  (link_mbist_fail[1]),
    .sts_ready      (sts_ready[1]),
    .sts_rx_full    (sts_rx_full[1]),
    .sts_out_room   (sts_out_room[1]),
    .sts_e_ready    (sts_e_ready[1]),
    .sts_idle       (sts_idle[1]),
    .mbist_done     (mbist_done[1]),
    .mbist_fail     (mbist_fail[1])
  );

  link_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bc_start_in    (bc_start),
    .bc_valid_in    (bc_valid),
    .bc_norm_in     (bc_norm),
    .bc_ref_in      (bc_ref),
    .bc_addr_in     (bc_addr),
    .bc_data_in     (bc_data),
    .bc_exp0_in     (bc_exp0),
    .bc_exp1_in     (bc_exp1),
    .cfg_adapt_in   (blk_adapt),
    .cfg_mu_in      (blk_mu),
    .mbist_hold_in  (mbist_hold),
    .mbist_run_in   (mbist_run),
    .bc_start       (link_bc_start[2]),
    .bc_valid       (link_bc_valid[2]),
    .bc_norm        (link_bc_norm[2]),
    .bc_ref         (link_bc_ref[2]),
    .bc_addr        (link_bc_addr[2]),
    .bc_data        (link_bc_data[2]),
    .bc_exp0        (link_bc_exp0[2]),
    .bc_exp1        (link_bc_exp1[2]),
    .cfg_adapt      (link_cfg_adapt[2]),
    .cfg_mu         (link_cfg_mu[2]),
    .mbist_hold     (link_mbist_hold[2]),
    .mbist_run      (link_mbist_run[2]),
    .sts_ready_in   (link_sts_ready[2]),
    .sts_rx_full_in (link_sts_rx_full[2]),
    .sts_out_room_in(link_sts_out_room[2]),
    .sts_e_ready_in (link_sts_e_ready[2]),
    .sts_idle_in    (link_sts_idle[2]),
    .mbist_done_in  (link_mbist_done[2]),
    .mbist_fail_in  (link_mbist_fail[2]),
    .sts_ready      (sts_ready[2]),
    .sts_rx_full    (sts_rx_full[2]),
    .sts_out_room   (sts_out_room[2]),
    .sts_e_ready    (sts_e_ready[2]),
    .sts_idle       (sts_idle[2]),
    .mbist_done     (mbist_done[2]),
    .mbist_fail     (mbist_fail[2])
  );

  link_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bc_start_in    (bc_start),
    .bc_valid_in    (bc_valid),
    .bc_norm_in     (bc_norm),
    .bc_ref_in      (bc_ref),
    .bc_addr_in     (bc_addr),
    .bc_data_in     (bc_data),
    .bc_exp0_in     (bc_exp0),
    .bc_exp1_in     (bc_exp1),
    .cfg_adapt_in   (blk_adapt),
    .cfg_mu_in      (blk_mu),
    .mbist_hold_in  (mbist_hold),
    .mbist_run_in   (mbist_run),
    .bc_start       (link_bc_start[3]),
    .bc_valid       (link_bc_valid[3]),
    .bc_norm        (link_bc_norm[3]),
    .bc_ref         (link_bc_ref[3]),
    .bc_addr        (link_bc_addr[3]),
    .bc_data        (link_bc_data[3]),
    .bc_exp0        (link_bc_exp0[3]),
    .bc_exp1        (link_bc_exp1[3]),
    .cfg_adapt      (link_cfg_adapt[3]),
    .cfg_mu         (link_cfg_mu[3]),
    .mbist_hold     (link_mbist_hold[3]),
    .mbist_run      (link_mbist_run[3]),
    .sts_ready_in   (link_sts_ready[3]),
    .sts_rx_full_in (link_sts_rx_full[3]),
    .sts_out_room_in(link_sts_out_room[3]),
    .sts_e_ready_in (link_sts_e_ready[3]),
    .sts_idle_in    (link_sts_idle[3]),
    .mbist_done_in  (link_mbist_done[3]),
    .mbist_fail_in  (link_mbist_fail[3]),
    .sts_ready      (sts_ready[3]),
    .sts_rx_full    (sts_rx_full[3]),
    .sts_out_room   (sts_out_room[3]),
    .sts_e_ready    (sts_e_ready[3]),
    .sts_idle       (sts_idle[3]),
    .mbist_done     (mbist_done[3]),
    .mbist_fail     (mbist_fail[3])
  );

  // Receive-link partitions, with the scan chains passing west to east

  rxlink u_link0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_start    (link_bc_start[0]),
    .bc_valid    (link_bc_valid[0]),
    .bc_norm     (link_bc_norm[0]),
    .bc_ref      (link_bc_ref[0]),
    .bc_addr     (link_bc_addr[0]),
    .bc_data     (link_bc_data[0]),
    .bc_exp0     (link_bc_exp0[0]),
    .bc_exp1     (link_bc_exp1[0]),
    .cfg_adapt   (link_cfg_adapt[0]),
    .cfg_mu      (link_cfg_mu[0]),
    .sts_ready   (link_sts_ready[0]),
    .sts_rx_full (link_sts_rx_full[0]),
    .sts_out_room(link_sts_out_room[0]),
    .sts_e_ready (link_sts_e_ready[0]),
    .sts_idle    (link_sts_idle[0]),
    .mbist_hold  (link_mbist_hold[0]),
    .mbist_run   (link_mbist_run[0]),
    .mbist_done  (link_mbist_done[0]),
    .mbist_fail  (link_mbist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_link[0]),
    .rx_tdata    (rx0_tdata),
    .rx_tvalid   (rx0_tvalid),
    .rx_tready   (rx0_tready),
    .out_tdata   (out0_tdata),
    .out_tvalid  (out0_tvalid),
    .out_tready  (out0_tready)
  );

  rxlink u_link1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_start    (link_bc_start[1]),
    .bc_valid    (link_bc_valid[1]),
    .bc_norm     (link_bc_norm[1]),
    .bc_ref      (link_bc_ref[1]),
    .bc_addr     (link_bc_addr[1]),
    .bc_data     (link_bc_data[1]),
    .bc_exp0     (link_bc_exp0[1]),
    .bc_exp1     (link_bc_exp1[1]),
    .cfg_adapt   (link_cfg_adapt[1]),
    .cfg_mu      (link_cfg_mu[1]),
    .sts_ready   (link_sts_ready[1]),
    .sts_rx_full (link_sts_rx_full[1]),
    .sts_out_room(link_sts_out_room[1]),
    .sts_e_ready (link_sts_e_ready[1]),
    .sts_idle    (link_sts_idle[1]),
    .mbist_hold  (link_mbist_hold[1]),
    .mbist_run   (link_mbist_run[1]),
    .mbist_done  (link_mbist_done[1]),
    .mbist_fail  (link_mbist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1]),
    .rx_tdata    (rx1_tdata),
    .rx_tvalid   (rx1_tvalid),
    .rx_tready   (rx1_tready),
    .out_tdata   (out1_tdata),
    .out_tvalid  (out1_tvalid),
    .out_tready  (out1_tready)
  );

  rxlink u_link2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_start    (link_bc_start[2]),
    .bc_valid    (link_bc_valid[2]),
    .bc_norm     (link_bc_norm[2]),
    .bc_ref      (link_bc_ref[2]),
    .bc_addr     (link_bc_addr[2]),
    .bc_data     (link_bc_data[2]),
    .bc_exp0     (link_bc_exp0[2]),
    .bc_exp1     (link_bc_exp1[2]),
    .cfg_adapt   (link_cfg_adapt[2]),
    .cfg_mu      (link_cfg_mu[2]),
    .sts_ready   (link_sts_ready[2]),
    .sts_rx_full (link_sts_rx_full[2]),
    .sts_out_room(link_sts_out_room[2]),
    .sts_e_ready (link_sts_e_ready[2]),
    .sts_idle    (link_sts_idle[2]),
    .mbist_hold  (link_mbist_hold[2]),
    .mbist_run   (link_mbist_run[2]),
    .mbist_done  (link_mbist_done[2]),
    .mbist_fail  (link_mbist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2]),
    .rx_tdata    (rx2_tdata),
    .rx_tvalid   (rx2_tvalid),
    .rx_tready   (rx2_tready),
    .out_tdata   (out2_tdata),
    .out_tvalid  (out2_tvalid),
    .out_tready  (out2_tready)
  );

  rxlink u_link3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_start    (link_bc_start[3]),
    .bc_valid    (link_bc_valid[3]),
    .bc_norm     (link_bc_norm[3]),
    .bc_ref      (link_bc_ref[3]),
    .bc_addr     (link_bc_addr[3]),
    .bc_data     (link_bc_data[3]),
    .bc_exp0     (link_bc_exp0[3]),
    .bc_exp1     (link_bc_exp1[3]),
    .cfg_adapt   (link_cfg_adapt[3]),
    .cfg_mu      (link_cfg_mu[3]),
    .sts_ready   (link_sts_ready[3]),
    .sts_rx_full (link_sts_rx_full[3]),
    .sts_out_room(link_sts_out_room[3]),
    .sts_e_ready (link_sts_e_ready[3]),
    .sts_idle    (link_sts_idle[3]),
    .mbist_hold  (link_mbist_hold[3]),
    .mbist_run   (link_mbist_run[3]),
    .mbist_done  (link_mbist_done[3]),
    .mbist_fail  (link_mbist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_out),
    .rx_tdata    (rx3_tdata),
    .rx_tvalid   (rx3_tvalid),
    .rx_tready   (rx3_tready),
    .out_tdata   (out3_tdata),
    .out_tvalid  (out3_tvalid),
    .out_tready  (out3_tready)
  );

  // Assertions hold from the first reset of three cycles or more on. A
  // random start state breaks them before it, and the reset synchronizer
  // of one level can pulse its reset for up to two cycles from such a state.
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= rst_core_n ? 2'd0 : reset_cycles + 2'd1;
    end
  end

  assign reset_seen = reset_cycles == 2'd3;

  // Check the broadcast latency. Every beat leaves the S SRAM access (a raw
  // write or a normalized read) and reaches each bank output 5 cycles later,
  // so the link's own edge register is the sixth.
  logic beat_access;

  assign beat_access = beat_valid | bc_s_en;

  raw_beat_is_write: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    beat_valid |-> xf_sm_en && xf_sm_we);
  bank0_latency: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    link_bc_valid[0] == $past(beat_access, 5));
  bank0_raw_data: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    $past(beat_valid, 5) |-> link_bc_data[0] == $past(beat_data, 5));
  bank1_latency: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    link_bc_valid[1] == $past(beat_access, 5));
  bank1_raw_data: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    $past(beat_valid, 5) |-> link_bc_data[1] == $past(beat_data, 5));
  bank2_latency: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    link_bc_valid[2] == $past(beat_access, 5));
  bank2_raw_data: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    $past(beat_valid, 5) |-> link_bc_data[2] == $past(beat_data, 5));
  bank3_latency: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    link_bc_valid[3] == $past(beat_access, 5));
  bank3_raw_data: assert property (@(posedge clk) disable iff (!rst_core_n || !reset_seen)
    $past(beat_valid, 5) |-> link_bc_data[3] == $past(beat_data, 5));

endmodule

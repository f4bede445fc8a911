// Link edge registers

module link_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc_start_in,
  input  logic        bc_valid_in,
  input  logic        bc_norm_in,
  input  logic [1:0]  bc_ref_in,
  input  logic [6:0]  bc_addr_in,
  input  logic [63:0] bc_data_in,
  input  logic [5:0]  bc_exp0_in,
  input  logic [5:0]  bc_exp1_in,
  input  logic        cfg_adapt_in,
  input  logic [4:0]  cfg_mu_in,
  input  logic        mbist_hold_in,
  input  logic        mbist_run_in,

  output logic        bc_start,
  output logic        bc_valid,
  output logic        bc_norm,
  output logic [1:0]  bc_ref,
  output logic [6:0]  bc_addr,
  output logic [63:0] bc_data,
  output logic [5:0]  bc_exp0,
  output logic [5:0]  bc_exp1,
  output logic        cfg_adapt,
  output logic [4:0]  cfg_mu,
  output logic        mbist_hold,
  output logic        mbist_run,

  input  logic        sts_ready_in,
  input  logic        sts_rx_full_in,
  input  logic        sts_out_room_in,
  input  logic        sts_e_ready_in,
  input  logic        sts_idle_in,
  input  logic        sts_w_ready_in,
  input  logic        mbist_done_in,
  input  logic [5:0]  mbist_fail_in,

  output logic        sts_ready,
  output logic        sts_rx_full,
  output logic        sts_out_room,
  output logic        sts_e_ready,
  output logic        sts_idle,
  output logic        sts_w_ready,
  output logic        mbist_done,
  output logic [5:0]  mbist_fail
);

  // Control toward the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_start <= 1'b0;
      bc_valid <= 1'b0;
      cfg_adapt <= 1'b0;
      cfg_mu <= '0;
      mbist_hold <= 1'b0;
      mbist_run <= 1'b0;
    end else begin
      bc_start <= bc_start_in;
      bc_valid <= bc_valid_in;
      cfg_adapt <= cfg_adapt_in;
      cfg_mu <= cfg_mu_in;
      mbist_hold <= mbist_hold_in;
      mbist_run <= mbist_run_in;
    end
  end

  // Beat toward the link
  always_ff @(posedge clk) begin
    bc_norm <= bc_norm_in;
    bc_ref <= bc_ref_in;
    bc_addr <= bc_addr_in;
    bc_data <= bc_data_in;
    bc_exp0 <= bc_exp0_in;
    bc_exp1 <= bc_exp1_in;
  end

  // Status from the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_rx_full <= 1'b0;
      sts_out_room <= 1'b0;
      sts_e_ready <= 1'b0;
      sts_idle <= 1'b0;
      sts_w_ready <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      sts_ready <= sts_ready_in;
      sts_rx_full <= sts_rx_full_in;
      sts_out_room <= sts_out_room_in;
      sts_e_ready <= sts_e_ready_in;
      sts_idle <= sts_idle_in;
      sts_w_ready <= sts_w_ready_in;
      mbist_done <= mbist_done_in;
      mbist_fail <= mbist_fail_in;
    end
  end

endmodule

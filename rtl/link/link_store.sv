// Link store access

module link_store import xform_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_active,

  input  logic [3:0]         xf_rd_en,
  input  logic [3:0][7:0]    xf_rd_addr,
  input  logic [3:0]         xf_wr_en,
  input  logic [3:0][7:0]    xf_wr_addr,
  input  logic [3:0][31:0]   xf_wr_data,
  output logic [XF_RESV-1:0] resv_a,
  output logic [XF_RESV-1:0] resv_b,

  input  logic               fixed_announce_a,
  input  logic               fixed_announce_b,
  input  logic [3:0]         fixed_rd_en,
  input  logic [3:0][7:0]    fixed_rd_addr,
  input  logic [3:0]         fixed_wr_en,
  input  logic [3:0][7:0]    fixed_wr_addr,
  input  logic [3:0][31:0]   fixed_wr_data,

  input  logic               rx_req,
  input  logic [7:0]         rx_index,
  input  logic [31:0]        rx_data,
  output logic               rx_gnt,

  input  logic               out_req,
  input  logic [7:0]         out_index,
  output logic               out_gnt,

  input  logic               correction_req,
  input  logic [7:0]         correction_pos0,
  input  logic [7:0]         correction_pos1,
  output logic               correction_gnt,

  output logic [3:0]         bank_rd_en,
  output logic [3:0][7:0]    bank_rd_addr,
  output logic [3:0]         bank_wr_en,
  output logic [3:0][7:0]    bank_wr_addr,
  output logic [3:0][31:0]   bank_wr_data
);

  logic [3:0] busy_a;
  logic [3:0] busy_b;
  logic [3:0] correction_a;
  logic [3:0] out_a;
  logic [3:0] rx_b;

  // Shift the fixed client's announcements down to this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resv_a <= '0;
      resv_b <= '0;
    end else begin
      resv_a <= {fixed_announce_a, resv_a[XF_RESV-1:1]};
      resv_b <= {fixed_announce_b, resv_b[XF_RESV-1:1]};
    end
  end

  // Stream clients take what the engine and the fixed client leave
  assign busy_a = xf_rd_en | fixed_rd_en;
  assign busy_b = xf_wr_en | fixed_wr_en;

  always_comb begin
    correction_a = '0;
    out_a = '0;
    rx_b = '0;
    correction_a[xf_bank(correction_pos0)] = 1'b1;
    correction_a[xf_bank(correction_pos1)] = 1'b1;
    out_a[xf_bank(out_index)] = 1'b1;
    rx_b[xf_bank(rx_index)] = 1'b1;
    correction_gnt = correction_req && !bist_active && ((correction_a & busy_a) == '0);
    out_gnt = out_req && !bist_active && ((out_a & busy_a) == '0) && !(correction_gnt && ((out_a & correction_a) != '0));
    rx_gnt = rx_req && !bist_active && ((rx_b & busy_b) == '0);
  end

  // Bank ports
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      bank_rd_en[d] = !bist_active && (busy_a[d] || (correction_gnt && correction_a[d]) || (out_gnt && out_a[d]));
      bank_wr_en[d] = !bist_active && (busy_b[d] || (rx_gnt && rx_b[d]));
      if (xf_rd_en[d]) begin
        bank_rd_addr[d] = xf_rd_addr[d];
      end else if (fixed_rd_en[d]) begin
        bank_rd_addr[d] = fixed_rd_addr[d];
      end else if (correction_gnt && correction_a[d]) begin
        bank_rd_addr[d] = xf_addr(2'd0, (xf_bank(correction_pos0) == 2'(d)) ? correction_pos0 : correction_pos1);
      end else begin
        bank_rd_addr[d] = xf_addr(2'd3, out_index);
      end
      if (xf_wr_en[d]) begin
        bank_wr_addr[d] = xf_wr_addr[d];
        bank_wr_data[d] = xf_wr_data[d];
      end else if (fixed_wr_en[d]) begin
        bank_wr_addr[d] = fixed_wr_addr[d];
        bank_wr_data[d] = fixed_wr_data[d];
      end else begin
        bank_wr_addr[d] = xf_addr(2'd1, rx_index);
        bank_wr_data[d] = rx_data;
      end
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

  // No bank port has two clients in one cycle
  for (genvar d = 0; d < 4; d++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (2'(xf_rd_en[d]) + 2'(fixed_rd_en[d]) + 2'(correction_gnt && correction_a[d]) + 2'(out_gnt && out_a[d])) <= 2'd1);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (2'(xf_wr_en[d]) + 2'(fixed_wr_en[d]) + 2'(rx_gnt && rx_b[d])) <= 2'd1);
  end

  // The fixed client uses a port exactly when it announced it
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (|fixed_rd_en) == resv_a[0]);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (|fixed_wr_en) == resv_b[0]);

endmodule

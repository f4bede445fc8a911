// Top store port arbiter

module top_store (
  input  logic              clk,
  input  logic              rst_n,

  // transform engine
  input  logic [3:0]        xf_rd_en,
  input  logic [3:0][7:0]   xf_rd_addr,
  input  logic [3:0]        xf_wr_en,
  input  logic [3:0][7:0]   xf_wr_addr,
  input  logic [3:0][31:0]  xf_wr_data,

  // broadcast unit, fixed timing, reads only
  input  logic [3:0]        fx_rd_en,
  input  logic [3:0][7:0]   fx_rd_addr,

  // clear after reset, stream class, writes only
  input  logic [3:0]        clr_wr_req,
  input  logic [3:0][7:0]   clr_wr_addr,
  output logic [3:0]        clr_wr_gnt,

  // power unit, stream class
  input  logic [3:0]        pwr_rd_req,
  input  logic [3:0][7:0]   pwr_rd_addr,
  output logic [3:0]        pwr_rd_gnt,
  input  logic [3:0]        pwr_wr_req,
  input  logic [3:0][7:0]   pwr_wr_addr,
  input  logic [3:0][31:0]  pwr_wr_data,
  output logic [3:0]        pwr_wr_gnt,

  // banks
  output logic [3:0]        bank_rd_en,
  output logic [3:0][7:0]   bank_rd_addr,
  output logic [3:0]        bank_wr_en,
  output logic [3:0][7:0]   bank_wr_addr,
  output logic [3:0][31:0]  bank_wr_data
);

  logic [3:0] rd_free;
  logic [3:0] wr_free;

  // Grant stream clients the ports that the engine does not use. The power
  // unit runs between the transforms and the normalized pass, never beside
  // the fixed client, so its grant leaves out the fixed reads.
  assign rd_free = ~xf_rd_en;
  assign wr_free = ~xf_wr_en;
  assign clr_wr_gnt = clr_wr_req & wr_free;
  assign pwr_rd_gnt = pwr_rd_req & rd_free;
  assign pwr_wr_gnt = pwr_wr_req & wr_free & ~clr_wr_req;

  // Select port A
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_rd_en[bank] = xf_rd_en[bank] | fx_rd_en[bank] | pwr_rd_gnt[bank];
      if (xf_rd_en[bank]) begin
        bank_rd_addr[bank] = xf_rd_addr[bank];
      end else if (fx_rd_en[bank]) begin
        bank_rd_addr[bank] = fx_rd_addr[bank];
      end else begin
        bank_rd_addr[bank] = pwr_rd_addr[bank];
      end
    end
  end

  // Select port B
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wr_en[bank] = xf_wr_en[bank] | clr_wr_gnt[bank] | pwr_wr_gnt[bank];
      if (xf_wr_en[bank]) begin
        bank_wr_addr[bank] = xf_wr_addr[bank];
        bank_wr_data[bank] = xf_wr_data[bank];
      end else if (clr_wr_req[bank]) begin
        bank_wr_addr[bank] = clr_wr_addr[bank];
        bank_wr_data[bank] = '0;
      end else begin
        bank_wr_addr[bank] = pwr_wr_addr[bank];
        bank_wr_data[bank] = pwr_wr_data[bank];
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

  // Check that the engine honors the reservations and the stream clients take turns
  no_fixed_conflict: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (xf_rd_en & fx_rd_en) == 4'b0);
  no_stream_overlap: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(|clr_wr_req && (|pwr_wr_req || |pwr_rd_req)));
  power_apart_from_fixed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(|fx_rd_en && |pwr_rd_req));

endmodule

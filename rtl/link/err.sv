// Output stream

module err import xform_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             block_ready,
  input  logic             hold,
  output logic             block_read,
  output logic             idle,

  output logic             st_req,
  output logic [7:0]       st_index,
  input  logic             st_gnt,
  input  logic [3:0][31:0] st_rd_data,

  output logic [31:0]      m_tdata,
  output logic             m_tvalid,
  input  logic             m_tready
);

  localparam int DEPTH = 4;

  logic [1:0]      blocks;
  logic            halted;
  logic [6:0]      sample;
  logic            read_half;
  logic [1:0]      flight;
  logic [1:0][1:0] bank;
  logic [31:0]     fifo [DEPTH];
  logic [1:0]      fifo_wr;
  logic [1:0]      fifo_rd;
  logic [2:0]      fifo_count;
  logic            fifo_push;
  logic            fifo_pop;

  // Read e(t) in order while the queue has room for what is in flight
  assign st_index = {read_half, sample};
  assign st_req = (blocks != 2'd0) && !halted && !hold
               && (fifo_count + 3'(flight[0]) + 3'(flight[1]) < 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
      halted <= 1'b0;
      sample <= '0;
      read_half <= 1'b0;
      block_read <= 1'b0;
      flight <= '0;
    end else begin
      block_read <= 1'b0;
      halted <= halted || hold;
      flight <= {flight[0], st_req && st_gnt};
      if (st_req && st_gnt) begin
        sample <= sample + 7'd1;
      end
      if (st_req && st_gnt && (sample == 7'd127)) begin
        read_half <= !read_half;
        block_read <= 1'b1;
        blocks <= blocks + 2'(block_ready) - 2'd1;
      end else begin
        blocks <= blocks + 2'(block_ready);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank <= {bank[0], xf_bank(st_index)};
  end

  // Queue the samples in front of the stream slice
  assign fifo_push = flight[1];
  assign fifo_pop = m_tvalid && m_tready;
  assign m_tvalid = fifo_count != 3'd0;
  assign m_tdata = fifo[fifo_rd];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_wr] <= st_rd_data[bank[1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  assign idle = ((blocks == 2'd0) || halted) && (flight == 2'd0);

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

  // At most two blocks wait, one in each half
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(block_ready && (blocks == 2'd2)));

endmodule

// Constraint correction of one weight row

module wunit_correction import xform_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [1:0]       start_ref,
  output logic             busy,
  output logic             done,
  output logic [1:0]       row,

  output logic             c_req,
  output logic [7:0]       c_pos0,
  output logic [7:0]       c_pos1,
  input  logic             c_gnt,
  input  logic [3:0][31:0] st_rd_data,

  input  logic             slot_free_next,
  input  logic             slot_free_write,
  output logic             w_rd,
  output logic             w_wr,
  output logic [8:0]       w_addr,
  output logic [63:0]      w_wdata0,
  output logic [63:0]      w_wdata1,
  input  logic [63:0]      wmem0_rdata,
  input  logic [63:0]      wmem1_rdata
);

  localparam int DEPTH = 4;

  logic [7:0]      c_word;
  logic            c_more;
  logic [1:0]      c_flight;
  logic [1:0][1:0] c_bank0;
  logic [1:0][1:0] c_bank1;
  logic [63:0]     fifo [DEPTH];
  logic [1:0]      fifo_wr;
  logic [1:0]      fifo_rd;
  logic [2:0]      fifo_count;
  logic            fifo_push;
  logic            fifo_pop;
  logic [7:0]      rd_word;
  logic [6:0]      wr_word;
  logic [3:1]      issued;
  logic [2:0]      reserved;
  logic [63:0]     c_head;

  // C(k0) and C(k1) of word a sit at rev4(k0) and rev4(k1)
  assign c_more = !c_word[7];
  assign c_pos0 = {c_word[1:0], c_word[3:2], c_word[5:4], c_word[6], 1'b0};
  assign c_pos1 = {c_word[1:0], c_word[3:2], c_word[5:4], c_word[6], 1'b1};
  assign c_req = busy && c_more && (fifo_count + 3'(c_flight[0]) + 3'(c_flight[1]) < 3'(DEPTH));

  // Track C reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_flight <= '0;
    end else begin
      c_flight <= {c_flight[0], c_req && c_gnt};
    end
  end

  always_ff @(posedge clk) begin
    c_bank0 <= {c_bank0[0], xf_bank(c_pos0)};
    c_bank1 <= {c_bank1[0], xf_bank(c_pos1)};
  end

  // Queue C words until their weights come back
  assign fifo_push = c_flight[1];
  assign fifo_pop = issued[3];
  assign c_head = fifo[fifo_rd];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_wr] <= {st_rd_data[c_bank1[1]], st_rd_data[c_bank0[1]]};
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

  // Read a weight word only where its write three cycles later is also free
  assign reserved = 3'(issued[1]) + 3'(issued[2]) + 3'(issued[3]);
  assign w_rd = busy && !rd_word[7] && (fifo_count > reserved) && slot_free_next && slot_free_write && !issued[3];
  assign w_wr = issued[3];

  always_comb begin
    if (w_wr) begin
      w_addr = {row, wr_word};
    end else begin
      w_addr = {row, rd_word[6:0]};
    end
  end

  // Subtract C * 2^16 with saturation
  always_comb begin
    w_wdata0 = {sub_shifted(wmem0_rdata[63:32], c_head[31:16]), sub_shifted(wmem0_rdata[31:0], c_head[15:0])};
    w_wdata1 = {sub_shifted(wmem1_rdata[63:32], c_head[63:48]), sub_shifted(wmem1_rdata[31:0], c_head[47:32])};
  end

  function automatic logic [31:0] sub_shifted(input logic [31:0] weight, input logic [15:0] corr);
    logic [32:0] diff;
    diff = {weight[31], weight} - {corr[15], corr, 16'd0};
    if (diff[32] != diff[31]) begin
      return diff[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return diff[31:0];
  endfunction

  // Sequence one row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      row <= '0;
      c_word <= '0;
      rd_word <= '0;
      wr_word <= '0;
      issued <= '0;
    end else begin
      done <= 1'b0;
      issued <= {issued[2:1], w_rd};
      if (start) begin
        busy <= 1'b1;
        row <= start_ref;
        c_word <= '0;
        rd_word <= '0;
        wr_word <= '0;
      end else begin
        if (c_req && c_gnt) begin
          c_word <= c_word + 8'd1;
        end
        if (w_rd) begin
          rd_word <= rd_word + 8'd1;
        end
        if (w_wr) begin
          wr_word <= wr_word + 7'd1;
          if (wr_word == 7'd127) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule

// Two-port SRAM model with a stuck cell

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output reg  [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output reg  [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  timeunit 1ns;
  timeprecision 10ps;

  reg [31:0] memory [0:255];
  reg        faulty;
  reg [7:0]  fault_addr;
  reg [4:0]  fault_bit;
  reg        fault_value;
  int        fault_port;
  reg [31:0] word_a;
  reg [31:0] word_b;
  string     fault_name;
  int        value;

  // Pick up the defect
  // Only the instance named by +fault has the stuck cell, so the other
  // instances of this model behave as good SRAMs. +fault_port=1 or 2 puts
  // the defect in the read path of port A or B alone instead of the cell.
  initial begin
    faulty = 1'b0;
    fault_port = 0;
    fault_addr = 8'd77;
    fault_bit = 5'd13;
    fault_value = 1'b1;
    if ($value$plusargs("fault=%s", fault_name)) begin
      faulty = (fault_name == $sformatf("%m"));
    end
    if ($value$plusargs("fault_addr=%d", value)) begin
      fault_addr = value[7:0];
    end
    if ($value$plusargs("fault_bit=%d", value)) begin
      fault_bit = value[4:0];
    end
    if ($value$plusargs("fault_value=%d", value)) begin
      fault_value = value[0];
    end
    if ($value$plusargs("fault_port=%d", value)) begin
      fault_port = value;
    end
    if (faulty) begin
      $display("fault model: %m word %0d bit %0d stuck at %0d, port %0d", fault_addr, fault_bit, fault_value, fault_port);
    end
  end

  // Access through the functional or the BIST ports
  // Each port's CLK and BIST_CLK share one net in the wrapper.
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge A_CLK) begin
    if (a_men && a_wen) begin
      word_a = (memory[a_addr] & ~a_mask) | (a_din & a_mask);
      if (faulty && fault_port == 0 && a_addr == fault_addr) begin
        word_a[fault_bit] = fault_value;
      end
      memory[a_addr] <= word_a;
      if (a_ren) begin
        A_DOUT <= word_a;
      end
    end else if (a_men && a_ren) begin
      word_a = memory[a_addr];
      if (faulty && fault_port != 2 && a_addr == fault_addr) begin
        word_a[fault_bit] = fault_value;
      end
      A_DOUT <= word_a;
    end
  end

  always @(posedge B_CLK) begin
    if (b_men && b_wen) begin
      word_b = (memory[b_addr] & ~b_mask) | (b_din & b_mask);
      if (faulty && fault_port == 0 && b_addr == fault_addr) begin
        word_b[fault_bit] = fault_value;
      end
      memory[b_addr] <= word_b;
      if (b_ren) begin
        B_DOUT <= word_b;
      end
    end else if (b_men && b_ren) begin
      word_b = memory[b_addr];
      if (faulty && fault_port != 1 && b_addr == fault_addr) begin
        word_b[fault_bit] = fault_value;
      end
      B_DOUT <= word_b;
    end
  end

endmodule

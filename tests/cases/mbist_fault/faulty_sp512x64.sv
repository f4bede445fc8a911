// Single-port SRAM model with a stuck cell

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 10ps;

  reg [63:0] memory [0:511];
  reg        faulty;
  reg [8:0]  fault_addr;
  reg [5:0]  fault_bit;
  reg        fault_value;
  reg [63:0] word;
  string     fault_name;
  int        value;

  // Pick up the defect
  // Only the instance named by +fault has the stuck cell, so the other
  // instances of this model behave as good SRAMs.
  initial begin
    faulty = 1'b0;
    fault_addr = 9'd77;
    fault_bit = 6'd13;
    fault_value = 1'b1;
    if ($value$plusargs("fault=%s", fault_name)) begin
      faulty = (fault_name == $sformatf("%m"));
    end
    if ($value$plusargs("fault_addr=%d", value)) begin
      fault_addr = value[8:0];
    end
    if ($value$plusargs("fault_bit=%d", value)) begin
      fault_bit = value[5:0];
    end
    if ($value$plusargs("fault_value=%d", value)) begin
      fault_value = value[0];
    end
    if (faulty) begin
      $display("fault model: %m word %0d bit %0d stuck at %0d", fault_addr, fault_bit, fault_value);
    end
  end

  // Access through the functional or the BIST port
  // A_CLK and A_BIST_CLK share one net in the wrapper, so A_CLK clocks both.
  wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge A_CLK) begin
    if (men && wen) begin
      word = (memory[addr] & ~mask) | (din & mask);
      if (faulty && addr == fault_addr) begin
        word[fault_bit] = fault_value;
      end
      memory[addr] <= word;
      if (ren) begin
        A_DOUT <= word;
      end
    end else if (men && ren) begin
      word = memory[addr];
      if (faulty && addr == fault_addr) begin
        word[fault_bit] = fault_value;
      end
      A_DOUT <= word;
    end
  end

endmodule

// Memory BIST defect test

module mbist_fault_tb;

  timeunit 1ns;
  timeprecision 10ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic done;
  logic [5:0] fail;

  logic [1:0]       sp_bist_en;
  logic [1:0]       sp_bist_men;
  logic [1:0]       sp_bist_wen;
  logic [1:0]       sp_bist_ren;
  logic [1:0][8:0]  sp_bist_addr;
  logic [1:0][63:0] sp_bist_din;
  logic [1:0][63:0] sp_rdata;

  logic [3:0]       tp_bist_en;
  logic [3:0]       tp_bist_a_men;
  logic [3:0]       tp_bist_a_wen;
  logic [3:0]       tp_bist_a_ren;
  logic [3:0][7:0]  tp_bist_a_addr;
  logic [3:0][31:0] tp_bist_a_din;
  logic [3:0]       tp_bist_b_men;
  logic [3:0]       tp_bist_b_wen;
  logic [3:0]       tp_bist_b_ren;
  logic [3:0][7:0]  tp_bist_b_addr;
  logic [3:0][31:0] tp_bist_b_din;
  logic [3:0][31:0] tp_rd_data;
  logic [3:0][31:0] tp_bist_b_data;

  always #4 clk = !clk;

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .done          (done),
    .fail          (fail),
    .sp_bist_en    (sp_bist_en),
    .sp_bist_men   (sp_bist_men),
    .sp_bist_wen   (sp_bist_wen),
    .sp_bist_ren   (sp_bist_ren),
    .sp_bist_addr  (sp_bist_addr),
    .sp_bist_din   (sp_bist_din),
    .sp_rdata      (sp_rdata),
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
    .tp_rd_data    (tp_rd_data),
    .tp_bist_b_data(tp_bist_b_data)
  );

  // SRAMs with their functional ports idle
  sram_sp512x64 u_sp0 (
    .clk(clk), .en(1'b0), .we(1'b0), .addr(9'd0), .wdata(64'd0), .wmask(64'd0),
    .rdata(sp_rdata[0]),
    .bist_en(sp_bist_en[0]), .bist_men(sp_bist_men[0]), .bist_wen(sp_bist_wen[0]),
    .bist_ren(sp_bist_ren[0]), .bist_addr(sp_bist_addr[0]), .bist_din(sp_bist_din[0])
  );

  sram_sp512x64 u_sp1 (
    .clk(clk), .en(1'b0), .we(1'b0), .addr(9'd0), .wdata(64'd0), .wmask(64'd0),
    .rdata(sp_rdata[1]),
    .bist_en(sp_bist_en[1]), .bist_men(sp_bist_men[1]), .bist_wen(sp_bist_wen[1]),
    .bist_ren(sp_bist_ren[1]), .bist_addr(sp_bist_addr[1]), .bist_din(sp_bist_din[1])
  );

  for (genvar i = 0; i < 4; i++) begin : g_tp
    sram_tp256x32 u_tp (
      .clk(clk),
      .rd_en(1'b0), .rd_addr(8'd0), .rd_data(tp_rd_data[i]),
      .wr_en(1'b0), .wr_addr(8'd0), .wr_data(32'd0),
      .bist_en(tp_bist_en[i]),
      .bist_a_men(tp_bist_a_men[i]), .bist_a_wen(tp_bist_a_wen[i]), .bist_a_ren(tp_bist_a_ren[i]),
      .bist_a_addr(tp_bist_a_addr[i]), .bist_a_din(tp_bist_a_din[i]),
      .bist_b_men(tp_bist_b_men[i]), .bist_b_wen(tp_bist_b_wen[i]), .bist_b_ren(tp_bist_b_ren[i]),
      .bist_b_addr(tp_bist_b_addr[i]), .bist_b_din(tp_bist_b_din[i]),
      .bist_b_data(tp_bist_b_data[i])
    );
  end

  // Check the BIST_EN guard cycles
  int errors = 0;
  logic [5:0] en_prev = '0;
  logic [5:0] men_prev = '0;
  logic [5:0] en_now;
  logic [5:0] men_now;

  assign en_now = {tp_bist_en, sp_bist_en};
  assign men_now = {tp_bist_a_men | tp_bist_b_men, sp_bist_men};

  always @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (en_now[i] != en_prev[i] && (men_prev[i] || men_now[i])) begin
        $display("ERROR: SRAM %0d accessed next to a BIST_EN change at %0t", i, $time);
        errors++;
      end
    end
    en_prev <= en_now;
    men_prev <= men_now;
  end

  // Run the test once and compare the fail bits
  int unsigned expected;
  int cycles;

  initial begin
    if (!$value$plusargs("expect=%h", expected)) begin
      expected = 0;
    end
    $display("mbist_fault: expecting fail = %06b", expected[5:0]);

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    run = 1'b1;
    cycles = 0;
    while (!done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (!done) begin
      $display("ERROR: no done after %0d cycles", cycles);
      errors++;
    end
    $display("mbist_fault: done after %0d cycles, fail = %06b", cycles, fail);

    // A second run edge must not restart the test
    run = 1'b0;
    repeat (3) @(posedge clk);
    run = 1'b1;
    repeat (20) @(posedge clk);
    if (!done || sp_bist_en != 2'b00 || tp_bist_en != 4'b0000) begin
      $display("ERROR: the engine left its done state");
      errors++;
    end

    if (fail != expected[5:0]) begin
      $display("ERROR: fail = %06b, expected %06b", fail, expected[5:0]);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS mbist_fault");
    end else begin
      $display("FAIL mbist_fault (%0d errors)", errors);
      $error("mbist_fault failed");
    end
    $finish;
  end

endmodule

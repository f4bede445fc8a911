// Test access port bench

module tap_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_BYPASS       = 4'hF;
  localparam logic [31:0] IDCODE_VALUE    = 32'h17AE1001;

  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        mbist_start;
  logic [31:0] mbist_status = '0;

  always #50 tck = !tck;

  tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (1'b0),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_status(mbist_status)
  );

  int errors = 0;

  // TDO may only move on a falling edge
  always @(tdo) begin
    if (tck && $time > 0) begin
      $display("ERROR: tdo changed while tck was high at %0t", $time);
      errors++;
    end
  end

  // Drive TMS and TDI after the falling edge and sample TDO at the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #5;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic goto_idle_from_reset();
    step(1'b1);
    step(1'b1);
    step(1'b1);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  // Shift n bits from Run-Test/Idle and come back, LSB first
  task automatic shift(input logic ir, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    if (ir) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
    #1;
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [63:0] captured;
    shift(1'b1, 4, {60'd0, code}, captured);
    if (captured[1:0] !== 2'b01) begin
      $display("ERROR: IR captured %b, expected xx01", captured[3:0]);
      errors++;
    end
  endtask

  task automatic expect_dr(input string what, input int length, input logic [63:0] data_in,
                           input logic [63:0] expected);
    logic [63:0] data_out;
    shift(1'b0, length, data_in, data_out);
    if (data_out !== expected) begin
      $display("ERROR: %s: shifted out %h, expected %h", what, data_out, expected);
      errors++;
    end
  endtask

  // BYPASS is one cleared bit ahead of TDI
  task automatic expect_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    pattern = {$urandom(), $urandom()};
    load_ir(code);
    expect_dr($sformatf("bypass for %h", code), 40, pattern, {pattern[38:0], 1'b0} & 64'hFF_FFFF_FFFF);
  endtask

  initial begin
    logic [31:0] status;

    $display("tap: reset and IDCODE");
    #20;
    trst_n = 1'b0;
    #220;
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    step(1'b0);
    expect_dr("idcode after trst_n", 32, {$urandom(), $urandom()}, {32'd0, IDCODE_VALUE});

    $display("tap: BYPASS");
    for (int code = 0; code < 16; code++) begin
      if (code != IR_IDCODE && code != IR_MBIST_CTRL && code != IR_MBIST_STATUS) begin
        expect_bypass(4'(code));
      end
    end

    $display("tap: Test-Logic-Reset loads IDCODE");
    load_ir(IR_BYPASS);
    goto_idle_from_reset();
    expect_dr("idcode after TMS reset", 32, '0, {32'd0, IDCODE_VALUE});

    $display("tap: MBIST_CTRL");
    load_ir(IR_MBIST_CTRL);
    expect_dr("start clear", 1, 64'd1, 64'd0);
    if (mbist_start !== 1'b1) begin
      $display("ERROR: START not set by Update-DR");
      errors++;
    end
    expect_dr("start read back", 1, 64'd1, 64'd1);
    expect_dr("start cleared", 1, 64'd0, 64'd1);
    if (mbist_start !== 1'b0) begin
      $display("ERROR: START not cleared by Update-DR");
      errors++;
    end
    expect_dr("start set again", 1, 64'd1, 64'd0);
    goto_idle_from_reset();
    if (mbist_start !== 1'b0) begin
      $display("ERROR: START survived Test-Logic-Reset");
      errors++;
    end
    load_ir(IR_MBIST_CTRL);
    expect_dr("start set before trst_n", 1, 64'd1, 64'd0);
    #13;
    trst_n = 1'b0;
    #1;
    if (mbist_start !== 1'b0) begin
      $display("ERROR: START survived trst_n");
      errors++;
    end
    #200;
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    step(1'b0);

    $display("tap: MBIST_STATUS");
    mbist_status = 32'hA5A5_5A5A;
    load_ir(IR_MBIST_STATUS);
    expect_dr("status before done", 32, '0, 64'd0);
    mbist_status = 32'hA5A5_5A5B;
    repeat (3) @(posedge tck);
    expect_dr("status after done", 32, '0, {32'd0, 32'hA5A5_5A5B});
    for (int i = 0; i < 8; i++) begin
      status = {$urandom(), 1'b1};
      mbist_status = status;
      repeat (3) @(posedge tck);
      expect_dr("status pattern", 32, '0, {32'd0, status});
    end

    $display("tap: pause states keep the shift");
    load_ir(IR_IDCODE);
    begin
      logic [31:0] first;
      logic bit_out;
      step(1'b1);
      step(1'b0);
      step(1'b0);
      for (int i = 0; i < 16; i++) begin
        clock(i == 15, 1'b0, bit_out);
        first[i] = bit_out;
      end
      step(1'b0);
      step(1'b0);
      step(1'b1);
      step(1'b0);
      for (int i = 16; i < 32; i++) begin
        clock(i == 31, 1'b0, bit_out);
        first[i] = bit_out;
      end
      step(1'b1);
      step(1'b0);
      if (first !== IDCODE_VALUE) begin
        $display("ERROR: IDCODE through Pause-DR read %h", first);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tap");
    end else begin
      $display("FAIL tap (%0d errors)", errors);
    end
    $finish;
  end

endmodule

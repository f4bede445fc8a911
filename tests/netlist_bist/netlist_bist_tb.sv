// Memory BIST through the TAP on the netlist

`timescale 1ns/10ps

module netlist_bist_tb;

  `include "dut.svh"

  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  // Version 2 of the IDCODE comes with the block interval ECO
`ifdef IDCODE_VERSION_2
  localparam bit [31:0] IDCODE_VALUE = 32'h27AE1001;
`else
  localparam bit [31:0] IDCODE_VALUE = 32'h17AE1001;
`endif
  localparam bit [11:0] ADDR_STATUS = 12'h020;
  localparam int LIMIT_CYCLES = 40000;
  localparam int WATCHDOG_CYCLES = 80000;

  longint cycle = 0;
  longint update_cycle = 0;
  longint capture_cycle = 0;
  int failures = 0;

  // Clocks at their functional periods
  initial forever #4.0 clk = ~clk;
  initial begin
    #3.1;
    forever #10.0 reg_clk = ~reg_clk;
  end
  initial begin
    #17.3;
    forever #50.0 tck = ~tck;
  end

  always @(posedge clk)
    cycle++;

  initial begin
    #1.0;
    wait (cycle == WATCHDOG_CYCLES);
    $error("bist: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    $display("bist: ERROR %s", message);
  endfunction

  // One TAP clock: drive after the falling edge, read tdo at the rising edge
  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // Shift a register from Run-Test/Idle, least significant bit first, and return there
  task automatic tap_scan(bit instruction, int length, bit [31:0] data_in, output bit [31:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic load_instruction(bit [3:0] code);
    bit [31:0] captured;
    tap_scan(1'b1, 4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("the instruction register captured %b, not 0001", captured[3:0]));
  endtask

  // Four-phase register read
  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
  endtask

  function automatic string failing_srams(bit [31:0] status);
    string names [32];
    string list = "";
    names[2] = "u_smem0";
    names[3] = "u_smem1";
    for (int b = 0; b < 4; b++)
      names[4 + b] = $sformatf("u_tmem%0d", b);
    for (int link = 0; link < 4; link++) begin
      names[8 + 6 * link] = $sformatf("u_link%0d.u_wmem0", link);
      names[9 + 6 * link] = $sformatf("u_link%0d.u_wmem1", link);
      for (int b = 0; b < 4; b++)
        names[10 + 6 * link + b] = $sformatf("u_link%0d.u_tmem%0d", link, b);
    end
    for (int b = 2; b < 32; b++)
      if (status[b])
        list = {list, " ", names[b]};
    return list;
  endfunction

`ifdef STUCK_FAULT
  // Hold one read data bit of one partition SRAM at 0
  initial force dut.u_link2.\u_tmem1.u_macro .A_DOUT[5] = 1'b0;
`endif

  initial begin
    bit [31:0] data;
    bit [31:0] status;
    bit out;
    longint start;
    longint cycles;
    longint report_at;

    // Assert every reset with the clocks running and release each after its minimum length
    tms = 1'b1;
    set_resets(1'b1);
    fork
      #80.0 rst_n = 1'b1;
      #80.0 reg_rst_n = 1'b1;
      #200.0 trst_n = 1'b1;
    join
    $display("bist: resets released at %0.1f ns", $realtime);

    // Wait for the clear after reset
    do begin
      repeat (100) @(posedge clk);
      reg_read(ADDR_STATUS, data);
    end while (data[0] !== 1'b1);
    $display("bist: STATUS reads 0x%08h at cycle %0d", data, cycle);

    // Check IDCODE out of Test-Logic-Reset
    repeat (3) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_scan(1'b0, 32, 32'h0, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads 0x%08h, not 0x%08h", data, IDCODE_VALUE));
    else
      $display("bist: IDCODE 0x%08h", data);

    // Start the test
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'h1, data);
    start = update_cycle;
    $display("bist: START loaded at cycle %0d", start);

    // Poll DONE, then read the whole status
    load_instruction(IR_MBIST_STATUS);
    cycles = -1;
    report_at = 5000;
    forever begin
      tap_scan(1'b0, 2, 32'h0, data);
      if (data[0] === 1'b1) begin
        cycles = capture_cycle - start;
        break;
      end
      if (cycle - start > WATCHDOG_CYCLES / 2) begin
        fail("DONE never rose");
        break;
      end
      if (cycle - start >= report_at) begin
        $display("bist: running, cycle %0d", cycle - start);
        report_at += 5000;
      end
    end
    tap_scan(1'b0, 32, 32'h0, status);
    $display("bist: MBIST_STATUS 0x%08h after %0d cycles", status, cycles);
    if (status !== 32'h3)
      fail($sformatf("MBIST_STATUS is not DONE and PASS alone; failing:%s", failing_srams(status)));
    if (cycles >= LIMIT_CYCLES)
      fail($sformatf("the test took %0d cycles, the limit is %0d", cycles, LIMIT_CYCLES));
    $display("bist: mbist_cycles %0d", cycles);

    if (failures == 0)
      $display("BIST PASS");
    else
      $error("BIST FAIL with %0d errors", failures);
    $finish;
  end

endmodule

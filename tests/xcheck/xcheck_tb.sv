// Control outputs after reset, in four states

`timescale 1ns/10ps

module xcheck_tb;

  `include "dut.svh"

  localparam real CLK_NS = 8.0;

  int settle = 16;
  int cycles = 2000;
  int failures = 0;
  bit reported [CONTROLS];

  // Clocks at their functional periods, each with its own phase
  initial forever #(CLK_NS / 2.0) clk = ~clk;
`ifdef PORT_reg_clk
  initial begin
    #3.1;
    forever #10.0 reg_clk = ~reg_clk;
  end
`endif
`ifdef PORT_tck
  initial begin
    #17.3;
    forever #50.0 tck = ~tck;
  end
`endif

  initial begin
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("cycles=%d", cycles));
    $display("xcheck: %0d control outputs:", CONTROLS);
    foreach (CONTROL_NAMES[i])
      $display("xcheck:   %s", CONTROL_NAMES[i]);

    // Assert every reset from the start and release each after its minimum length
    set_resets(1'b1);
    fork
      #80.0 rst_n = 1'b1;
`ifdef PORT_reg_rst_n
      #80.0 reg_rst_n = 1'b1;
`endif
`ifdef PORT_trst_n
      #200.0 trst_n = 1'b1;
`endif
    join
    $display("xcheck: resets released at %0.1f ns", $realtime);

    // Allow the synchronizers to settle, then check every cycle
    repeat (settle) @(posedge clk);
    $display("xcheck: checking from %0.1f ns for %0d cycles", $realtime, cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++)
        if (control_unknown(i) && !reported[i]) begin
          reported[i] = 1'b1;
          failures++;
          $display("xcheck: %s is %s at %0.1f ns, %0d cycles after the check began", CONTROL_NAMES[i], control_value(i), $realtime, n);
        end
      if ((n + 1) % 500 == 0)
        $display("xcheck: %0d of %0d cycles checked", n + 1, cycles);
    end

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d control outputs unknown", failures);
    $finish;
  end

endmodule

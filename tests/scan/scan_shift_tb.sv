// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  `include "dut.svh"
  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 64;

  int longest = 0;
  int cycles;
  int failures = 0;
  bit [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  // Bits of chain k that match its input delayed by a given number of cycles
  function automatic int agreeing(int k, int delay);
    int count = 0;
    for (int n = delay; n < cycles; n++)
      if (seen[n][k] === (sent[n - delay][k] ^ CHAIN_INVERTS[k]))
        count++;
    return count;
  endfunction

  initial begin
    bit [CHAINS-1:0] bits;

    foreach (CHAIN_LENGTH[k])
      if (CHAIN_LENGTH[k] > longest)
        longest = CHAIN_LENGTH[k];
    cycles = longest + MARGIN;
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD_NS);

    // Enter shift with every reset released and every clock low
    test_mode = 1'b1;
    scan_en = 1'b1;
    set_resets(1'b0);
    set_clocks(1'b0);
    #(PERIOD_NS);

    // Shift a random pattern, one bit a chain a cycle
    // The input changes just after the falling edge and the output is read
    // just before the rising edge, so a lockup latch at a chain's end shows
    // its flop's value in the same cycle.
    for (int n = 0; n < cycles; n++) begin
      bits = CHAINS'({$urandom, $urandom});
      scan_in = bits;
      sent.push_back(bits);
      #(PERIOD_NS / 2.0 - 1.0);
      seen.push_back(scan_out);
      #1.0;
      set_clocks(1'b1);
      #(PERIOD_NS / 2.0);
      set_clocks(1'b0);
      if ((n + 1) % 512 == 0)
        $display("scan: %0d of %0d cycles shifted", n + 1, cycles);
    end

    // Compare each output with its input delayed by the traced length
    for (int k = 0; k < CHAINS; k++) begin
      automatic int expected = cycles - CHAIN_LENGTH[k];
      automatic int found = agreeing(k, CHAIN_LENGTH[k]);
      if (found == expected) begin
        $display("scan: chain %0d passes, %0d flops, pattern out after %0d cycles", k, CHAIN_LENGTH[k], CHAIN_LENGTH[k]);
      end else begin
        automatic int best = -1;
        automatic int best_count = 0;
        for (int delay = 0; delay < cycles - MARGIN / 2; delay++) begin
          automatic int count = agreeing(k, delay);
          if (count == cycles - delay && count > best_count) begin
            best = delay;
            best_count = count;
          end
        end
        failures++;
        if (best >= 0)
          $display("scan: chain %0d FAILS, %0d flops traced but the pattern comes out after %0d cycles", k, CHAIN_LENGTH[k], best);
        else
          $display("scan: chain %0d FAILS, %0d flops traced, %0d of %0d bits right and no delay fits", k, CHAIN_LENGTH[k], found, expected);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL on %0d chains", failures);
    $finish;
  end

endmodule

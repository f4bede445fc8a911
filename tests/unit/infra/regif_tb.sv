// Register port bench

module regif_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_MU     = 12'h008;
  localparam logic [11:0] ADDR_ALPHA  = 12'h00C;
  localparam logic [11:0] ADDR_DELTA  = 12'h010;
  localparam logic [4:0]  MU_RESET    = 5'd3;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_BLOCKS = 12'h024;
  localparam logic [11:0] ADDR_STALLS = 12'h028;

  localparam realtime RESET_LENGTH = 80ns;
  localparam int      ACK_TIMEOUT = 100;

  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_run;
  logic        cfg_adapt;
  logic [4:0]  cfg_mu;
  logic [3:0]  cfg_alpha;
  logic [31:0] cfg_delta;
  logic [31:0] blocks = '0;

  // Clocks with a slowly sliding phase
  realtime reg_half = 10ns;

  always #4ns clk = !clk;

  initial begin
    int detune;
    if ($value$plusargs("detune=%d", detune)) begin
      reg_half = 10ns + detune * 1ps;
    end
    forever #(reg_half) reg_clk = !reg_clk;
  end

  regif u_regif (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_run      (cfg_run),
    .cfg_adapt    (cfg_adapt),
    .cfg_mu       (cfg_mu),
    .cfg_alpha    (cfg_alpha),
    .cfg_delta    (cfg_delta),
    .sts_ready    (1'b1),
    .sts_hold     (1'b0),
    .sts_bist_done(1'b1),
    .sts_blocks   (blocks),
    .sts_stalls   (32'hDEADBEEF)
  );

  always @(posedge clk) begin
    blocks <= blocks + 1;
  end

  int errors = 0;

  // Log what the core takes and check it against the requests issued
  realtime     take_time[$];
  logic [44:0] issued[$];

  always @(posedge clk) begin
    if (u_regif.take) begin
      if (!rst_n) begin
        $display("ERROR: request taken in reset at %0t", $time);
        errors++;
      end
      take_time.push_back($realtime);
      if (!({u_regif.port_we, u_regif.port_addr, u_regif.port_wdata} inside {issued})) begin
        $display("ERROR: core took a request nobody issued: we %b addr %h data %h at %0t",
                 u_regif.port_we, u_regif.port_addr, u_regif.port_wdata, $time);
        errors++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack) begin
      $display("ERROR: reg_ack high in reset at %0t", $time);
      errors++;
    end
  end

  // One four-phase access; the master gives up when its own reset asserts
  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic aborted);
    int waited;
    aborted = 1'b0;
    rdata = 'x;
    @(posedge reg_clk);
    #1ns;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : $urandom();
    reg_req = 1'b1;
    issued.push_back({we, addr, reg_wdata});
    waited = 0;
    while (1) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("ERROR: no acknowledge for addr %h at %0t", addr, $time);
        errors++;
        aborted = 1'b1;
        break;
      end
    end
    #1ns;
    reg_req = 1'b0;
    reg_we = $urandom();
    reg_addr = $urandom();
    reg_wdata = $urandom();
    if (!aborted) begin
      waited = 0;
      while (reg_ack && reg_rst_n && waited <= ACK_TIMEOUT) begin
        @(posedge reg_clk);
        waited++;
      end
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic aborted;
    access(1'b1, addr, data, unused, aborted);
    if (aborted) begin
      $display("ERROR: write to %h aborted at %0t", addr, $time);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    logic aborted;
    access(1'b0, addr, 32'd0, data, aborted);
    if (aborted) begin
      $display("ERROR: read of %h aborted at %0t", addr, $time);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== value) begin
      $display("ERROR: %s: read %h from %h, expected %h at %0t", what, data, addr, value, $time);
      errors++;
    end
  endtask

  task automatic expect_reset_values(input string what);
    expect_read(ADDR_ID, 32'h544F5231, what);
    expect_read(ADDR_CTRL, 32'h3, what);
    expect_read(ADDR_MU, {27'd0, MU_RESET}, what);
    expect_read(ADDR_ALPHA, 32'd3, what);
    expect_read(ADDR_DELTA, 32'd256, what);
  endtask

  // Reset pulses of the minimum length
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset();
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (6) @(posedge reg_clk);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [4:0]  mu;
    logic [3:0]  alpha;
    logic        aborted;
    realtime     start;
    realtime     reset_at;
    realtime     released_at;
    int          takes;
    int          late_takes;
    int          dropped_taken;
    int          outcome[4] = '{0, 0, 0, 0};
    logic [11:0] unmapped[6] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h005, 12'hFFC};

    // Assert both resets with an edge, as the registers start at random
    #1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    #3ns;
    rst_n = 1'b1;
    #7ns;
    reg_rst_n = 1'b1;
    settle();

    // Reset values and the register map
    $display("regif: reset values and register map");
    expect_reset_values("reset value");
    expect_read(ADDR_STATUS, 32'h5, "status");
    expect_read(ADDR_STALLS, 32'hDEADBEEF, "stalls");
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'd0, "unmapped");
    end
    low = blocks;
    read(ADDR_BLOCKS, data);
    high = blocks;
    if (data < low || data > high) begin
      $display("ERROR: BLOCKS read %0d outside %0d to %0d", data, low, high);
      errors++;
    end

    // Writes, read-only registers and the DELTA rule
    $display("regif: writes");
    for (int i = 0; i < 20; i++) begin
      value = $urandom();
      write(ADDR_CTRL, value);
      expect_read(ADDR_CTRL, {30'd0, value[1:0]}, "ctrl");
      write(ADDR_MU, value);
      expect_read(ADDR_MU, {27'd0, value[4:0]}, "mu");
      write(ADDR_ALPHA, value);
      expect_read(ADDR_ALPHA, {28'd0, value[3:0]}, "alpha");
      write(ADDR_DELTA, value);
      expect_read(ADDR_DELTA, value, "delta");
      if ({cfg_delta, cfg_alpha, cfg_mu, cfg_adapt, cfg_run} !== {value, value[3:0], value[4:0], value[1:0]}) begin
        $display("ERROR: cfg outputs do not follow the registers");
        errors++;
      end
    end
    write(ADDR_DELTA, 32'd0);
    expect_read(ADDR_DELTA, 32'd1, "delta zero");
    write(ADDR_ID, 32'hFFFFFFFF);
    write(ADDR_STATUS, 32'hFFFFFFFF);
    write(ADDR_STALLS, 32'h0);
    write(12'h014, 32'hFFFFFFFF);
    expect_read(ADDR_ID, 32'h544F5231, "id after write");
    expect_read(ADDR_STATUS, 32'h5, "status after write");
    expect_read(ADDR_STALLS, 32'hDEADBEEF, "stalls after write");
    expect_read(12'h014, 32'd0, "unmapped after write");
    expect_read(ADDR_DELTA, 32'd1, "delta after other writes");

    // First access after each reset
    $display("regif: first access after each reset");
    for (int kind = 0; kind < 3; kind++) begin
      for (int trial = 0; trial < 8; trial++) begin
        #($urandom_range(0, 19999) * 1ps);
        fork
          if (kind != 1) pulse_core_reset();
          if (kind != 0) pulse_port_reset();
        join
        mu = 5'($urandom_range(0, 31));
        write(ADDR_MU, {27'd0, mu});
        expect_read(ADDR_MU, {27'd0, mu}, "first write after reset");
        if (kind != 1) begin
          expect_read(ADDR_CTRL, 32'h3, "ctrl after reset");
          expect_read(ADDR_DELTA, 32'd256, "delta after reset");
        end
        write(ADDR_MU, {27'd0, MU_RESET});
      end
    end

    // rst_n alone at every point of a transfer
    $display("regif: rst_n during a transfer");
    for (int step = 0; step < 320; step++) begin
      int write_case;
      write_case = step % 2;
      mu = 5'($urandom_range(0, 31));
      if (mu == MU_RESET) begin
        mu = MU_RESET + 5'd1;
      end
      if (!write_case) begin
        write(ADDR_MU, {27'd0, mu});
      end
      takes = take_time.size();
      fork
        begin
          access(write_case[0], ADDR_MU, {27'd0, mu}, data, aborted);
        end
        begin
          @(posedge reg_req);
          start = $realtime;
          #((step / 2) * 2ns + $urandom_range(0, 1999) * 1ps);
          reset_at = $realtime;
          pulse_core_reset();
          released_at = $realtime;
        end
      join
      if (aborted) begin
        $display("ERROR: transfer lost through rst_n at step %0d", step);
        errors++;
      end
      late_takes = 0;
      for (int i = takes; i < take_time.size(); i++) begin
        if (take_time[i] > released_at) begin
          late_takes++;
        end
      end
      if (take_time.size() - takes > 2 || take_time.size() == takes) begin
        $display("ERROR: %0d takes at step %0d", take_time.size() - takes, step);
        errors++;
      end
      outcome[late_takes != 0 ? 1 : 0]++;
      if (write_case) begin
        expect_read(ADDR_MU, (late_takes != 0) ? {27'd0, mu} : {27'd0, MU_RESET}, "write across rst_n");
      end else if (data !== ((late_takes != 0) ? {27'd0, MU_RESET} : {27'd0, mu})) begin
        $display("ERROR: read across rst_n returned %h at step %0d", data, step);
        errors++;
      end
      write(ADDR_MU, {27'd0, MU_RESET});
    end
    $display("regif: %0d served before rst_n, %0d served after it", outcome[0], outcome[1]);

    // reg_rst_n alone at every point of a transfer
    $display("regif: reg_rst_n during a transfer");
    for (int step = 0; step < 200; step++) begin
      old_value = $urandom();
      if (old_value == 32'd0) begin
        old_value = 32'd5;
      end
      value = ~old_value;
      write(ADDR_DELTA, old_value);
      takes = take_time.size();
      fork
        begin
          access(1'b1, ADDR_DELTA, value, data, aborted);
        end
        begin
          @(posedge reg_req);
          #(step * 1ns + $urandom_range(0, 999) * 1ps);
          pulse_port_reset();
        end
      join
      if (!aborted) begin
        // The reset came after the acknowledge; wait for it to end
        wait (reg_rst_n);
      end
      alpha = 4'($urandom_range(0, 15));
      write(ADDR_ALPHA, {28'd0, alpha});
      expect_read(ADDR_ALPHA, {28'd0, alpha}, "first write after reg_rst_n");
      dropped_taken = take_time.size() - takes - 2;
      outcome[2 + (dropped_taken == 1 ? 1 : 0)]++;
      if (dropped_taken > 1) begin
        $display("ERROR: the interrupted write was taken %0d times at step %0d", dropped_taken, step);
        errors++;
      end
      read(ADDR_DELTA, data);
      if (data !== old_value && data !== value) begin
        $display("ERROR: DELTA holds %h, neither %h nor %h, at step %0d", data, old_value, value, step);
        errors++;
      end else if ((data === value) != (dropped_taken == 1)) begin
        $display("ERROR: DELTA %h but the write was taken %0d times at step %0d", data, dropped_taken, step);
        errors++;
      end
    end

    $display("regif: %0d writes dropped by reg_rst_n, %0d taken", outcome[2], outcome[3]);

    // Both resets together, in either order
    $display("regif: overlapping resets");
    for (int step = 0; step < 60; step++) begin
      write(ADDR_MU, 32'd21);
      write(ADDR_DELTA, 32'h12345678);
      fork
        begin
          access(1'b1, ADDR_ALPHA, 32'd9, data, aborted);
        end
        begin
          @(posedge reg_req);
          #(step * 3ns + $urandom_range(0, 999) * 1ps);
          fork
            pulse_core_reset();
            begin
              #($urandom_range(0, 60) * 1ns);
              pulse_port_reset();
            end
          join
        end
      join
      wait (reg_rst_n && rst_n);
      expect_reset_values("after both resets");
    end

    $display("regif: %0d requests taken", take_time.size());
    if (errors == 0) begin
      $display("PASS regif");
    end else begin
      $display("FAIL regif (%0d errors)", errors);
    end
    $finish;
  end

endmodule

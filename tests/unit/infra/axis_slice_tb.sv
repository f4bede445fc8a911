// Stream slice bench

module axis_slice_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int WIDTH = 32;
  localparam int CYCLES = 200000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             hold = 1'b0;
  logic [WIDTH-1:0] in_tdata = '0;
  logic             in_tvalid = 1'b0;
  logic             in_tready;
  logic [WIDTH-1:0] out_tdata;
  logic             out_tvalid;
  logic             out_tready = 1'b0;

  always #4 clk = !clk;

  axis_slice #(
    .WIDTH(WIDTH)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .in_tdata  (in_tdata),
    .in_tvalid (in_tvalid),
    .in_tready (in_tready),
    .out_tdata (out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int lost_in_reset = 0;
  int ready_mode = 0;
  int valid_mode = 0;
  logic [WIDTH-1:0] expected[$];
  logic [WIDTH-1:0] next_value = 32'h1000;
  logic             hold_seen = 1'b0;
  logic             out_stall = 1'b0;
  logic             in_fired = 1'b0;
  logic [WIDTH-1:0] last_sent = '0;
  logic [WIDTH-1:0] out_stall_data;

  // Score every transfer at the clock edge
  always @(posedge clk) begin
    if (in_tvalid && in_tready) begin
      if (!rst_n) begin
        $display("ERROR: input accepted in reset at %0t", $time);
        errors++;
      end
      if (hold_seen) begin
        $display("ERROR: input accepted a cycle after hold at %0t", $time);
        errors++;
      end
      if (sent != 0 && in_tdata != last_sent + 1) begin
        $display("ERROR: source sent %h after %h at %0t", in_tdata, last_sent, $time);
        errors++;
      end
      last_sent = in_tdata;
      expected.push_back(in_tdata);
      sent++;
    end
    in_fired <= in_tvalid && in_tready;
    if (out_tvalid && out_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR: output %h with nothing sent at %0t", out_tdata, $time);
        errors++;
      end else if (out_tdata != expected[0]) begin
        $display("ERROR: output %h, expected %h at %0t", out_tdata, expected[0], $time);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      received++;
    end

    // An offered output must stay put until taken
    if (out_stall && rst_n && (!out_tvalid || out_tdata != out_stall_data)) begin
      $display("ERROR: output withdrawn or changed before it was taken at %0t", $time);
      errors++;
    end
    out_stall <= out_tvalid && !out_tready;
    out_stall_data <= out_tdata;
    hold_seen <= hold;
  end

  // Drive the source and the sink between edges
  always @(negedge clk) begin
    if (!in_tvalid || in_fired) begin
      case (valid_mode)
        0: in_tvalid = ($urandom_range(0, 3) != 0);
        1: in_tvalid = 1'b1;
        2: in_tvalid = ($urandom_range(0, 3) == 0);
        default: in_tvalid = 1'b0;
      endcase
      in_tdata = next_value;
      if (in_tvalid) begin
        next_value = next_value + 1;
      end
    end
    case (ready_mode)
      0: out_tready = ($urandom_range(0, 1) == 1);
      1: out_tready = 1'b1;
      // Low for a while, then high for exactly two cycles
      2: out_tready = (($time / 8) % 7) >= 5;
      default: out_tready = ($urandom_range(0, 7) == 0);
    endcase
  end

  // Reset drops whatever is in flight
  task automatic reset_mid_traffic();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    lost_in_reset += expected.size();
    expected.delete();
    repeat (3) @(posedge clk);
    if (in_tready || out_tvalid) begin
      $display("ERROR: slice not idle in reset at %0t", $time);
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int throughput;

    $display("axis_slice: random valid and ready");
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int phase = 0; phase < 12; phase++) begin
      valid_mode = phase % 3;
      ready_mode = phase % 4;
      $display("axis_slice: phase %0d, valid mode %0d, ready mode %0d", phase, valid_mode, ready_mode);
      repeat (CYCLES / 12) @(posedge clk);
      if (phase == 4 || phase == 9) begin
        $display("axis_slice: reset in mid-traffic");
        reset_mid_traffic();
      end
    end

    // Full rate with both sides always ready
    $display("axis_slice: throughput");
    valid_mode = 1;
    ready_mode = 1;
    repeat (20) @(posedge clk);
    throughput = received;
    repeat (1000) @(posedge clk);
    throughput = received - throughput;
    if (throughput != 1000) begin
      $display("ERROR: %0d transfers in 1000 cycles", throughput);
      errors++;
    end

    // Hold stops the input and lets the output drain
    $display("axis_slice: hold");
    valid_mode = 1;
    ready_mode = 0;
    @(negedge clk);
    hold = 1'b1;
    repeat (50) @(posedge clk);
    if (in_tready || out_tvalid || expected.size() != 0) begin
      $display("ERROR: slice did not drain under hold");
      errors++;
    end
    @(negedge clk);
    hold = 1'b0;
    repeat (50) @(posedge clk);

    // Drain the rest
    ready_mode = 1;
    valid_mode = 3;
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d samples never came out", expected.size());
      errors++;
    end

    $display("axis_slice: %0d sent, %0d received, %0d dropped by reset", sent, received, lost_in_reset);
    if (errors == 0) begin
      $display("PASS axis_slice");
    end else begin
      $display("FAIL axis_slice (%0d errors)", errors);
    end
    $finish;
  end

endmodule

// Memory BIST control

module mbist_ctl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_start,
  output logic        hold,
  input  logic        idle,
  output logic        run,
  input  logic [4:0]  done,
  input  logic [29:0] fail,
  output logic [31:0] status,
  output logic        bist_done
);

  logic       start_sync;
  logic       start_prev;
  logic [3:0] settle;
  logic       settled;

  // Synchronize START
  // Both registers leave reset at 1, so a START held high through rst_n
  // shows no rising edge afterwards.
  sync2 #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mbist_start),
    .q    (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_prev <= 1'b1;
    end else begin
      start_prev <= start_sync;
    end
  end

  // Hold traffic, then run once everything is idle
  // The idle inputs pass edge registers in the links, so run waits 15
  // cycles after hold before it trusts idle.
  assign settled = (settle == 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      settle <= 4'd0;
      run <= 1'b0;
    end else begin
      if (start_sync && !start_prev) begin
        hold <= 1'b1;
      end
      if (hold && !settled) begin
        settle <= settle + 4'd1;
      end
      if (hold && settled && idle) begin
        run <= 1'b1;
      end
    end
  end

  // Collect the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 32'd0;
    end else begin
      status <= {fail, (&done) && (fail == 30'd0), &done};
    end
  end

  assign bist_done = status[0];

endmodule

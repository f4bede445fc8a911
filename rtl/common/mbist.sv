// March C- memory BIST engine

module mbist (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              run,
  output logic              done,
  output logic [5:0]        fail,

  output logic [1:0]        sp_bist_en,
  output logic [1:0]        sp_bist_men,
  output logic [1:0]        sp_bist_wen,
  output logic [1:0]        sp_bist_ren,
  output logic [1:0][8:0]   sp_bist_addr,
  output logic [1:0][63:0]  sp_bist_din,
  input  logic [1:0][63:0]  sp_rdata,

  output logic [3:0]        tp_bist_en,
  output logic [3:0]        tp_bist_a_men,
  output logic [3:0]        tp_bist_a_wen,
  output logic [3:0]        tp_bist_a_ren,
  output logic [3:0][7:0]   tp_bist_a_addr,
  output logic [3:0][31:0]  tp_bist_a_din,
  output logic [3:0]        tp_bist_b_men,
  output logic [3:0]        tp_bist_b_wen,
  output logic [3:0]        tp_bist_b_ren,
  output logic [3:0][7:0]   tp_bist_b_addr,
  output logic [3:0][31:0]  tp_bist_b_din,
  input  logic [3:0][31:0]  tp_rd_data,
  input  logic [3:0][31:0]  tp_bist_b_data
);

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0. Writes store element bit 0 and reads expect its
  // complement, which holds for every element.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    TEST,
    DRAIN,
    LEAVE,
    FINISH
  } state_t;

  state_t state;
  logic   run_prev;
  logic   start;

  logic       sp_busy;
  logic [2:0] sp_element;
  logic       sp_second;
  logic [8:0] sp_addr;
  logic       sp_read;
  logic       sp_down;
  logic       sp_last_addr;
  logic       sp_paired;

  logic       tp_busy;
  logic       tp_port_b;
  logic [2:0] tp_element;
  logic       tp_second;
  logic [7:0] tp_addr;
  logic       tp_read;
  logic       tp_down;
  logic       tp_last_addr;
  logic       tp_paired;

  logic [1:0] sp_check;
  logic [1:0] sp_expect;
  logic [1:0] tp_check;
  logic [1:0] tp_expect;
  logic [1:0] tp_check_b;

  // Start once on a rising edge of run
  assign start = run && !run_prev && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_prev <= 1'b1;
    end else begin
      run_prev <= run;
    end
  end

  // Test phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          state <= TEST;
        end
        TEST: begin
          if (!sp_busy && !tp_busy) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= LEAVE;
        end
        LEAVE: begin
          state <= FINISH;
        end
        default: begin
          state <= FINISH;
        end
      endcase
    end
  end

  assign done = (state == FINISH);

  // Single-port address sequence
  assign sp_paired = (sp_element != 3'd0) && (sp_element != LAST_ELEMENT);
  assign sp_down = (sp_element == 3'd3) || (sp_element == 3'd4);
  assign sp_last_addr = sp_down ? (sp_addr == 9'd0) : (sp_addr == 9'h1FF);
  assign sp_read = (sp_element == LAST_ELEMENT) || (sp_paired && !sp_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_busy <= 1'b0;
      sp_element <= 3'd0;
      sp_second <= 1'b0;
      sp_addr <= 9'd0;
    end else if (state == ENTER) begin
      sp_busy <= 1'b1;
      sp_element <= 3'd0;
      sp_second <= 1'b0;
      sp_addr <= 9'd0;
    end else if (sp_busy) begin
      if (sp_paired && !sp_second) begin
        sp_second <= 1'b1;
      end else begin
        sp_second <= 1'b0;
        if (!sp_last_addr) begin
          sp_addr <= sp_down ? sp_addr - 9'd1 : sp_addr + 9'd1;
        end else if (sp_element == LAST_ELEMENT) begin
          sp_busy <= 1'b0;
        end else begin
          sp_element <= sp_element + 3'd1;
          sp_addr <= (sp_element == 3'd2 || sp_element == 3'd3) ? 9'h1FF : 9'd0;
        end
      end
    end
  end

  // Two-port address sequence, port A then port B
  assign tp_paired = (tp_element != 3'd0) && (tp_element != LAST_ELEMENT);
  assign tp_down = (tp_element == 3'd3) || (tp_element == 3'd4);
  assign tp_last_addr = tp_down ? (tp_addr == 8'd0) : (tp_addr == 8'hFF);
  assign tp_read = (tp_element == LAST_ELEMENT) || (tp_paired && !tp_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_busy <= 1'b0;
      tp_port_b <= 1'b0;
      tp_element <= 3'd0;
      tp_second <= 1'b0;
      tp_addr <= 8'd0;
    end else if (state == ENTER) begin
      tp_busy <= 1'b1;
      tp_port_b <= 1'b0;
      tp_element <= 3'd0;
      tp_second <= 1'b0;
      tp_addr <= 8'd0;
    end else if (tp_busy) begin
      if (tp_paired && !tp_second) begin
        tp_second <= 1'b1;
      end else begin
        tp_second <= 1'b0;
        if (!tp_last_addr) begin
          tp_addr <= tp_down ? tp_addr - 8'd1 : tp_addr + 8'd1;
        end else if (tp_element != LAST_ELEMENT) begin
          tp_element <= tp_element + 3'd1;
          tp_addr <= (tp_element == 3'd2 || tp_element == 3'd3) ? 8'hFF : 8'd0;
        end else if (!tp_port_b) begin
          tp_port_b <= 1'b1;
          tp_element <= 3'd0;
          tp_addr <= 8'd0;
        end else begin
          tp_busy <= 1'b0;
        end
      end
    end
  end

  // Drive the BIST pins
  // BIST_EN spans ENTER to DRAIN, and MEN is low in both, so no access
  // falls in the cycle on either side of a BIST_EN change.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sp_bist_en[i] = (state == ENTER) || (state == TEST) || (state == DRAIN);
      sp_bist_men[i] = (state == TEST) && sp_busy;
      sp_bist_wen[i] = (state == TEST) && sp_busy && !sp_read;
      sp_bist_ren[i] = (state == TEST) && sp_busy && sp_read;
      sp_bist_addr[i] = sp_addr;
      sp_bist_din[i] = {64{sp_element[0]}};
    end
    for (int i = 0; i < 4; i++) begin
      tp_bist_en[i] = (state == ENTER) || (state == TEST) || (state == DRAIN);
      tp_bist_a_men[i] = (state == TEST) && tp_busy && !tp_port_b;
      tp_bist_a_wen[i] = (state == TEST) && tp_busy && !tp_port_b && !tp_read;
      tp_bist_a_ren[i] = (state == TEST) && tp_busy && !tp_port_b && tp_read;
      tp_bist_a_addr[i] = tp_addr;
      tp_bist_a_din[i] = {32{tp_element[0]}};
      tp_bist_b_men[i] = (state == TEST) && tp_busy && tp_port_b;
      tp_bist_b_wen[i] = (state == TEST) && tp_busy && tp_port_b && !tp_read;
      tp_bist_b_ren[i] = (state == TEST) && tp_busy && tp_port_b && tp_read;
      tp_bist_b_addr[i] = tp_addr;
      tp_bist_b_din[i] = {32{tp_element[0]}};
    end
  end

  // Track reads until their data returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_check <= 2'b00;
      tp_check <= 2'b00;
    end else begin
      sp_check <= {sp_check[0], (state == TEST) && sp_busy && sp_read};
      tp_check <= {tp_check[0], (state == TEST) && tp_busy && tp_read};
    end
  end

  always_ff @(posedge clk) begin
    sp_expect <= {sp_expect[0], !sp_element[0]};
    tp_expect <= {tp_expect[0], !tp_element[0]};
    tp_check_b <= {tp_check_b[0], tp_port_b};
  end

  // Compare two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 6'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (sp_check[1] && (sp_rdata[i] != {64{sp_expect[1]}})) begin
          fail[i] <= 1'b1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (tp_check[1] && !tp_check_b[1] && (tp_rd_data[i] != {32{tp_expect[1]}})) begin
          fail[2 + i] <= 1'b1;
        end
        if (tp_check[1] && tp_check_b[1] && (tp_bist_b_data[i] != {32{tp_expect[1]}})) begin
          fail[2 + i] <= 1'b1;
        end
      end
    end
  end

endmodule

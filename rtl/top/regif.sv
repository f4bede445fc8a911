// Register port and register file

module regif (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic        cfg_run,
  output logic        cfg_adapt,
  output logic [4:0]  cfg_mu,
  output logic [3:0]  cfg_alpha,
  output logic [31:0] cfg_delta,
  input  logic        sts_ready,
  input  logic        sts_hold,
  input  logic        sts_bist_done,
  input  logic [31:0] sts_blocks,
  input  logic [31:0] sts_stalls
);

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_MU     = 12'h008;
  localparam logic [11:0] ADDR_ALPHA  = 12'h00C;
  localparam logic [11:0] ADDR_DELTA  = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_BLOCKS = 12'h024;
  localparam logic [11:0] ADDR_STALLS = 12'h028;

  localparam logic [31:0] ID_VALUE    = 32'h544F5231;

  // Port side (reg_clk)
  // Each reset also crosses into the other domain as data.
  // verilator lint_off SYNCASYNCNET
  logic        port_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        ack_sync;
  logic        core_up;
  logic        port_idle;
  logic        port_accept;
  logic        port_done;

  // Core side (clk)
  logic        req_sync;
  logic        port_up;
  logic        core_ack;
  logic        take;
  logic [31:0] core_rdata;
  logic [31:0] read_value;

  rst_sync u_port_rst (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  // Carry each side's reset into the other domain
  sync2 #(
    .RESET_VALUE(1'b0)
  ) u_core_up (
    .clk  (reg_clk),
    .rst_n(port_rst_n),
    .d    (rst_n),
    .q    (core_up)
  );

  sync2 #(
    .RESET_VALUE(1'b0)
  ) u_port_up (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (port_rst_n),
    .q    (port_up)
  );

  // Carry the handshake
  // The acknowledge synchronizer leaves reset at 1, so after reg_rst_n the
  // port waits until it has seen the core drop an acknowledge still in flight.
  sync2 #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (reg_clk),
    .rst_n(port_rst_n),
    .d    (core_ack),
    .q    (ack_sync)
  );

  sync2 #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (port_req),
    .q    (req_sync)
  );

  // Accept a request, then wait for the acknowledge
  assign port_idle = !port_req && !reg_ack;
  assign port_accept = port_idle && reg_req && !ack_sync && core_up;
  assign port_done = port_req && ack_sync && core_up;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (port_accept) begin
        port_req <= 1'b1;
      end else if (port_done) begin
        port_req <= 1'b0;
      end
      if (port_done) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the request and the read data
  always_ff @(posedge reg_clk) begin
    if (port_accept) begin
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
    if (port_done) begin
      reg_rdata <= core_rdata;
    end
  end

  // Serve a request in one clk cycle
  assign take = req_sync && port_up && !core_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (take) begin
      core_ack <= 1'b1;
    end else if (!req_sync || !port_up) begin
      core_ack <= 1'b0;
    end
  end

  // Register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b1;
      cfg_adapt <= 1'b1;
      cfg_mu <= 5'd3;
      cfg_alpha <= 4'd3;
      cfg_delta <= 32'd256;
    end else if (take && port_we) begin
      case (port_addr)
        ADDR_CTRL: begin
          cfg_run <= port_wdata[0];
          cfg_adapt <= port_wdata[1];
        end
        ADDR_MU: begin
          cfg_mu <= port_wdata[4:0];
        end
        ADDR_ALPHA: begin
          cfg_alpha <= port_wdata[3:0];
        end
        ADDR_DELTA: begin
          cfg_delta <= (port_wdata == 32'd0) ? 32'd1 : port_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Read multiplexer
  always_comb begin
    case (port_addr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_CTRL:   read_value = {30'd0, cfg_adapt, cfg_run};
      ADDR_MU:     read_value = {27'd0, cfg_mu};
      ADDR_ALPHA:  read_value = {28'd0, cfg_alpha};
      ADDR_DELTA:  read_value = cfg_delta;
      ADDR_STATUS: read_value = {29'd0, sts_bist_done, sts_hold, sts_ready};
      ADDR_BLOCKS: read_value = sts_blocks;
      ADDR_STALLS: read_value = sts_stalls;
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      core_rdata <= read_value;
    end
  end

endmodule

// AXI4-Stream register slice

module axis_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  input  logic [WIDTH-1:0] in_tdata,
  input  logic             in_tvalid,
  output logic             in_tready,

  output logic [WIDTH-1:0] out_tdata,
  output logic             out_tvalid,
  input  logic             out_tready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  assign in_fire = in_tvalid && in_tready;
  assign out_free = !out_tvalid || out_tready;

  // Skid entry fills when the output stalls with a transfer in flight
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid || in_fire);

  // Ready is registered, so it may only promise room for one more sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_tready <= !skid_valid_next && !hold;
      skid_valid <= skid_valid_next;
      if (out_free) begin
        out_tvalid <= skid_valid || in_fire;
      end
    end
  end

  // Move data, oldest first
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_tdata <= skid_valid ? skid_data : in_tdata;
    end
    // Load the empty skid entry on every cycle, so that the input's valid
    // is kept off the 32 enables. The entry is read only once it is valid.
    if (!skid_valid) begin
      skid_data <= in_tdata;
    end
  end

endmodule

// Receive samples into the store

module rx_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,

  input  logic        enable,
  input  logic [1:0]  half_free,
  output logic        open,
  output logic        half_full,
  output logic        pending,

  output logic        st_req,
  output logic [7:0]  st_index,
  output logic [31:0] st_data,
  input  logic        st_gnt
);

  logic [6:0] sample;
  logic       fill_half;

  // Hold one sample until the store takes it. The sample after the last one
  // of a half waits a cycle, because it belongs to the other half.
  assign open = enable && half_free[fill_half];
  assign s_tready = open && (!pending || (st_gnt && (sample != 7'd127)));
  assign st_req = pending;
  assign st_index = {fill_half, sample};

  always_ff @(posedge clk) begin
    if (s_tvalid && s_tready) begin
      st_data <= s_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      sample <= '0;
      fill_half <= 1'b0;
      half_full <= 1'b0;
    end else begin
      half_full <= 1'b0;
      if (s_tvalid && s_tready) begin
        pending <= 1'b1;
      end else if (st_gnt) begin
        pending <= 1'b0;
      end
      if (st_gnt) begin
        sample <= sample + 7'd1;
        if (sample == 7'd127) begin
          fill_half <= !fill_half;
          half_full <= 1'b1;
        end
      end
    end
  end

endmodule

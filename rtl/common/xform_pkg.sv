// Transform engine package

package xform_pkg;

  // Stage 0 input
  typedef enum logic [1:0] {
    XS_REGION = 2'd0,
    XS_HALF   = 2'd1,
    XS_TOP    = 2'd2
  } xf_src_t;

  // Stage 3 output
  typedef enum logic [2:0] {
    XD_INPLACE = 3'd0,
    XD_NATURAL = 3'd1,
    XD_UPPER   = 3'd2,
    XD_ERROR   = 3'd3,
    XD_SMEM    = 3'd4
  } xf_dst_t;

  // Store access of one butterfly
  typedef enum logic [1:0] {
    XA_READ    = 2'd0,
    XA_DREAD   = 2'd1,
    XA_WRITE   = 2'd2,
    XA_HISTORY = 2'd3
  } xf_access_t;

  // Port footprint of one butterfly issued in cycle t, by LANES = 1 to 3.
  //
  //   butterfly                      port A    port B       S port
  //   stages 0 to 2, XS_REGION       t         t+8          -
  //   stage 0, XS_HALF               t         t+8          -
  //   stage 0, XS_TOP                t         t+3, t+8     t (read)
  //   stage 3, XD_INPLACE            t         t+8          -
  //   stage 3, XD_NATURAL, XD_UPPER  t         t+8          -
  //   stage 3, XD_ERROR              t, t+1    t+8          -
  //   stage 3, XD_SMEM               t         -            t+7, t+8 (writes)
  //
  // The issue decision is taken in cycle t-1, so it reads bit f+1 of
  // resv_a and resv_b for a port cycle at t+f. The engine also keeps a
  // record of its own future port cycles and never books one twice, so a
  // mode that uses a port in two cycles issues at most every other cycle.
  // A butterfly of stages 0 to 2 also holds the multipliers for
  // ceil(m/LANES) cycles, where m (0 to 3) counts its twiddles
  // that are not a whole number of quarter turns.
  localparam int XF_RESV = 16;
  localparam int XF_LAT  = 8;

  // Bank of store index i
  function automatic logic [1:0] xf_bank(input logic [7:0] index);
    return index[1:0] + index[3:2] + index[5:4] + index[7:6];
  endfunction

  // Bank address of region r, index i
  function automatic logic [7:0] xf_addr(input logic [1:0] region, input logic [7:0] index);
    return {region, 6'(index >> 2)};
  endfunction

  // Clip to a signed 16-bit component
  function automatic logic [15:0] xf_sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endpackage

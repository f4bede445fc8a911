// Top level package

package top_pkg;

  // S SRAM phase, which also names the client that owns its port
  typedef enum logic [2:0] {
    SM_FILL = 3'd0,
    SM_XFORM = 3'd1,
    SM_SPEC = 3'd2,
    SM_RAW = 3'd3,
    SM_POWER = 3'd4,
    SM_NORM = 3'd5
  } smem_phase_t;

endpackage

// Top level package

package top_pkg;

  // S SRAM phase, which also names the client that owns its port
  typedef enum logic [1:0] {
    SM_FILL = 2'd0,
    SM_XFORM = 2'd1,
    SM_POWER = 2'd2,
    SM_NORM = 2'd3
  } smem_phase_t;

endpackage

// S SRAM port select

module smem_port import top_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  smem_phase_t [1:0] phase,

  input  logic              ref_en,
  input  logic              ref_sel,
  input  logic [8:0]        ref_addr,
  input  logic [63:0]       ref_wdata,
  input  logic [63:0]       ref_wmask,

  input  logic              xf_sel,
  input  logic              xf_en,
  input  logic              xf_we,
  input  logic [8:0]        xf_addr,
  input  logic [63:0]       xf_wdata,
  input  logic [63:0]       xf_wmask,
  output logic [63:0]       xf_rdata,

  input  logic              pwr_sel,
  input  logic              pwr_en,
  input  logic [8:0]        pwr_addr,
  output logic [63:0]       pwr_rdata,

  input  logic              bc_sel,
  input  logic              bc_en,
  input  logic [8:0]        bc_addr,
  output logic [63:0]       bc_rdata,

  output logic [1:0]        mem_en,
  output logic [1:0]        mem_we,
  output logic [1:0][8:0]   mem_addr,
  output logic [1:0][63:0]  mem_wdata,
  output logic [1:0][63:0]  mem_wmask,
  input  logic [1:0][63:0]  mem_rdata
);

  logic              xf_sel_copy;
  logic              pwr_sel_copy;
  logic [1:0][3:0] request;

  // Give each SRAM to the client of its phase
  always_comb begin
    for (int mem = 0; mem < 2; mem++) begin
      request[mem] = {bc_en && bc_sel == mem[0], pwr_en && pwr_sel == mem[0],
                      xf_en && xf_sel == mem[0], ref_en && ref_sel == mem[0]};
      mem_en[mem] = request[mem][phase[mem]];
      mem_wdata[mem] = xf_wdata;
      mem_wmask[mem] = xf_wmask;
      case (phase[mem])
        SM_FILL: begin
          mem_we[mem] = 1'b1;
          mem_addr[mem] = ref_addr;
          mem_wdata[mem] = ref_wdata;
          mem_wmask[mem] = ref_wmask;
        end
        SM_XFORM: begin
          mem_we[mem] = xf_we;
          mem_addr[mem] = xf_addr;
        end
        SM_POWER: begin
          mem_we[mem] = 1'b0;
          mem_addr[mem] = pwr_addr;
        end
        default: begin
          mem_we[mem] = 1'b0;
          mem_addr[mem] = bc_addr;
        end
      endcase
    end
  end

  // Select read data with local copies of the block's S SRAM choice
  // The choice comes from the sequencer across the band and fans out to
  // 64 bits of each mux. It changes only at a block start, when no
  // transform or power read is in flight, so a copy one cycle late
  // selects the same SRAM for every read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_sel_copy <= 1'b0;
      pwr_sel_copy <= 1'b0;
    end else begin
      xf_sel_copy <= xf_sel;
      pwr_sel_copy <= pwr_sel;
    end
  end

  assign xf_rdata = mem_rdata[xf_sel_copy];
  assign pwr_rdata = mem_rdata[pwr_sel_copy];
  assign bc_rdata = mem_rdata[bc_sel];

  // Assertions hold from the first reset of three cycles or more on. A
  // random start state breaks them before it, and the reset synchronizer
  // of one level can pulse its reset for up to two cycles from such a state.
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= rst_n ? 2'd0 : reset_cycles + 2'd1;
    end
  end

  assign reset_seen = reset_cycles == 2'd3;

  // Check that every access comes from the owner and no port is driven twice
  ref_owns: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ref_en |-> phase[ref_sel] == SM_FILL);
  xform_owns: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    xf_en |-> phase[xf_sel] == SM_XFORM);
  power_owns: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pwr_en |-> phase[pwr_sel] == SM_POWER);
  bcast_owns: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bc_en |-> phase[bc_sel] == SM_NORM);
  port0_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(request[0]));
  port1_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(request[1]));

endmodule

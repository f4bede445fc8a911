--- a/rtl/top/regif.sv
+++ b/rtl/top/regif.sv
@@ -35,6 +35,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h020;
   localparam logic [11:0] ADDR_BLOCKS = 12'h024;
   localparam logic [11:0] ADDR_STALLS = 12'h028;
+  localparam logic [11:0] ADDR_GAP    = 12'h02C;
 
   localparam logic [31:0] ID_VALUE    = 32'h544F5231;
 
@@ -61,6 +62,19 @@
   logic [31:0] core_rdata;
   logic [31:0] read_value;
 
+  // Block interval
+  logic        blocks_seen;
+  logic        block_start;
+  logic        gap_counted;
+  logic        gap_open;
+  logic        gap_clear;
+  logic        gap_record;
+  logic        gap_full;
+  logic        gap_passed;
+  logic [15:0] gap_count;
+  logic [15:0] gap_carry;
+  logic [15:0] gap_max;
+
   rst_sync u_port_rst (
     .clk      (reg_clk),
     .rst_n_in (reg_rst_n),
@@ -185,6 +199,62 @@
     end
   end
 
+  // Longest interval between block starts
+  // A start is the cycle in which BLOCKS shows its new value, seen as a
+  // change of its lowest bit. An interval counts only if RUN was set and
+  // HOLD clear in every cycle from its first start to its second.
+  assign block_start = sts_blocks[0] != blocks_seen;
+  assign gap_counted = cfg_run && !sts_hold;
+  assign gap_clear = take && port_we && port_addr == ADDR_GAP;
+  assign gap_full = &gap_count;
+
+  // Carry into each bit of the count, an AND of the bits below it
+  // A plain increment was built as a ripple chain, which missed the clock
+  // once the counter's flops were spread over the free rows of the band.
+  assign gap_carry[0] = 1'b1;
+  for (genvar bit_index = 1; bit_index < 16; bit_index++) begin : g_carry
+    assign gap_carry[bit_index] = &gap_count[bit_index - 1:0];
+  end
+  assign gap_record = block_start && gap_open && gap_counted && gap_passed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blocks_seen <= 1'b0;
+      gap_open <= 1'b0;
+      gap_count <= '0;
+      gap_max <= '0;
+      gap_passed <= 1'b0;
+    end else begin
+      blocks_seen <= sts_blocks[0];
+      if (block_start) begin
+        gap_count <= 16'd1;
+      end else if (!gap_full) begin
+        gap_count <= gap_count ^ gap_carry;
+      end
+      if (!gap_counted) begin
+        gap_open <= 1'b0;
+      end else if (block_start) begin
+        gap_open <= 1'b1;
+      end
+      // Clear on a write, which takes precedence over a recorded interval
+      if (gap_clear) begin
+        gap_max <= '0;
+      end else if (gap_record) begin
+        gap_max <= gap_count;
+      end
+      // Track gap_count > gap_max from one cycle to the next, so that the
+      // record needs no magnitude compare: the count grows by one, and
+      // passes the maximum in the cycle after it equals it.
+      if (block_start) begin
+        gap_passed <= gap_clear || (!gap_record && gap_max == '0);
+      end else if (gap_clear) begin
+        gap_passed <= 1'b1;
+      end else if (!gap_full && gap_count == gap_max) begin
+        gap_passed <= 1'b1;
+      end
+    end
+  end
+
   // Read multiplexer
   always_comb begin
     case (port_addr)
@@ -196,6 +266,7 @@
       ADDR_STATUS: read_value = {29'd0, sts_bist_done, sts_hold, sts_ready};
       ADDR_BLOCKS: read_value = sts_blocks;
       ADDR_STALLS: read_value = sts_stalls;
+      ADDR_GAP:    read_value = {16'd0, gap_max};
       default:     read_value = 32'd0;
     endcase
   end
--- a/rtl/top/tap.sv
+++ b/rtl/top/tap.sv
@@ -15,7 +15,7 @@
   localparam logic [3:0]  IR_IDCODE       = 4'h1;
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h17AE1001;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h27AE1001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,

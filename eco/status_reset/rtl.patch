--- a/rtl/top/tap.sv
+++ b/rtl/top/tap.sv
@@ -3,6 +3,7 @@
 module tap (
   input  logic        tck,
   input  logic        trst_n,
+  input  logic        rst_core_n,
   input  logic        test_mode,
   input  logic        tms,
   input  logic        tdi,
@@ -45,6 +46,7 @@
   logic        dr_wide;
   logic        status_done;
   logic [31:0] status_value;
+  logic        done_rst_n;
 
   rst_sync u_tap_rst (
     .clk      (tck),
@@ -102,11 +104,18 @@
   end
 
   // Sample status only once DONE has crossed
+  // The core reset clears the status word at once, so it clears this
+  // synchronizer at once too: a capture then reads the word from before
+  // the reset or 0, never the cleared bits with a stale DONE. Its input
+  // is 0 from the reset until a new test ends, so its release, which
+  // comes from the clk domain, cannot change its state.
+  assign done_rst_n = tap_rst_n && rst_core_n;
+
   sync2 #(
     .RESET_VALUE(1'b0)
   ) u_done_sync (
     .clk  (tck),
-    .rst_n(tap_rst_n),
+    .rst_n(done_rst_n),
     .d    (mbist_status[0]),
     .q    (status_done)
   );
--- a/rtl/top/tormentil.sv
+++ b/rtl/top/tormentil.sv
@@ -277,6 +277,7 @@
   tap u_tap (
     .tck         (tck),
     .trst_n      (trst_n),
+    .rst_core_n  (rst_core_n),
     .test_mode   (test_mode),
     .tms         (tms),
     .tdi         (tdi),

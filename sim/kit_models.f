// PDK simulation models of the SRAM macros and standard cells
// FUNCTIONAL selects the SRAM models without timing checks. Verilator and the
// simulator both expand $PDK_ROOT here. Verilator ignores specify blocks, and
// with them the delayed reset pin of sg13g2_dllrq_1, so the lockup latch
// output stays 0 in Verilator. Only scan paths see it. For a lint run with
// -Wall, put sim/kit_models.vlt ahead of this list.
+define+FUNCTIONAL
--timescale 1ns/10ps
-Wno-SPECIFYIGN
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

{
  "top": "tormentil",
  "files": [
    "build/block_gap/src/rtl/common/xform_pkg.sv",
    "build/block_gap/src/rtl/common/axis_slice.sv",
    "build/block_gap/src/rtl/common/cgate.sv",
    "build/block_gap/src/rtl/common/lockup.sv",
    "build/block_gap/src/rtl/common/mbist.sv",
    "build/block_gap/src/rtl/common/rst_sync.sv",
    "build/block_gap/src/rtl/common/sram_sp512x64.sv",
    "build/block_gap/src/rtl/common/sram_tp256x32.sv",
    "build/block_gap/src/rtl/common/sync2.sv",
    "build/block_gap/src/rtl/common/xform.sv",
    "build/block_gap/src/rtl/common/xform_agen.sv",
    "build/block_gap/src/rtl/common/xform_bfly.sv",
    "build/block_gap/src/rtl/common/xform_cmul.sv",
    "build/block_gap/src/rtl/common/xform_twiddle.sv",
    "build/block_gap/src/rtl/link/err.sv",
    "build/block_gap/src/rtl/link/link_seq.sv",
    "build/block_gap/src/rtl/link/link_store.sv",
    "build/block_gap/src/rtl/link/rx_in.sv",
    "build/block_gap/src/rtl/link/rxlink.sv",
    "build/block_gap/src/rtl/link/wunit.sv",
    "build/block_gap/src/rtl/link/wunit_correction.sv",
    "build/block_gap/src/rtl/link/wunit_mul.sv",
    "build/block_gap/src/rtl/link/wunit_step.sv",
    "build/block_gap/src/rtl/top/top_pkg.sv",
    "build/block_gap/src/rtl/top/bcast.sv",
    "build/block_gap/src/rtl/top/link_bank.sv",
    "build/block_gap/src/rtl/top/mbist_ctl.sv",
    "build/block_gap/src/rtl/top/pwr.sv",
    "build/block_gap/src/rtl/top/pwr_recip.sv",
    "build/block_gap/src/rtl/top/ref_in.sv",
    "build/block_gap/src/rtl/top/regif.sv",
    "build/block_gap/src/rtl/top/smem_port.sv",
    "build/block_gap/src/rtl/top/tap.sv",
    "build/block_gap/src/rtl/top/top_seq.sv",
    "build/block_gap/src/rtl/top/top_store.sv",
    "build/block_gap/src/rtl/top/tormentil.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tormentil_tb",
    "files": [
      "build/block_gap/src/tb/model/tormentil_model_pkg.sv",
      "build/block_gap/src/tb/tormentil_tb_pkg.sv",
      "build/block_gap/src/tb/tormentil_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mbist +seed=2",
      "+test=resets +seed=3",
      "+test=minimum_reset +seed=4",
      "+test=random +seed=5",
      "+test=slow_sink +seed=6",
      "+test=silence +seed=7",
      "+test=bist_traffic +seed=8",
      "+test=registers +seed=9",
      "+test=large_step +seed=10",
      "+test=test_mode +seed=11",
      "+test=block_gap +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/model/tormentil_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rxlink"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tormentil.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rxlink",
  "files": [
    "rtl/common/xform_pkg.sv",
    "rtl/common/axis_slice.sv",
    "rtl/common/cgate.sv",
    "rtl/common/lockup.sv",
    "rtl/common/mbist.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_sp512x64.sv",
    "rtl/common/sram_tp256x32.sv",
    "rtl/common/sync2.sv",
    "rtl/common/xform.sv",
    "rtl/common/xform_agen.sv",
    "rtl/common/xform_bfly.sv",
    "rtl/common/xform_cmul.sv",
    "rtl/common/xform_twiddle.sv",
    "rtl/link/err.sv",
    "rtl/link/link_seq.sv",
    "rtl/link/link_store.sv",
    "rtl/link/rx_in.sv",
    "rtl/link/rxlink.sv",
    "rtl/link/wunit.sv",
    "rtl/link/wunit_correction.sv",
    "rtl/link/wunit_mul.sv",
    "rtl/link/wunit_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tormentil_tb",
    "files": [
      "rtl/top/top_pkg.sv",
      "rtl/top/bcast.sv",
      "rtl/top/link_bank.sv",
      "rtl/top/mbist_ctl.sv",
      "rtl/top/pwr.sv",
      "rtl/top/pwr_recip.sv",
      "rtl/top/ref_in.sv",
      "rtl/top/regif.sv",
      "rtl/top/smem_port.sv",
      "rtl/top/tap.sv",
      "rtl/top/top_seq.sv",
      "rtl/top/top_store.sv",
      "rtl/top/tormentil.sv",
      "tb/model/tormentil_model_pkg.sv",
      "tb/tormentil_tb_pkg.sv",
      "tb/tormentil_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_link0",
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
      "+test=test_mode +seed=11"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "tb/model/tormentil_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rxlink.sdc"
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

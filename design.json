{
  "top": "dpb",
  "files": [
    "rtl/dpb_pkg.sv",
    "rtl/dpb.sv",
    "rtl/dpb_apb.sv",
    "rtl/dpb_bist.sv",
    "rtl/dpb_bist_collar.sv",
    "rtl/dpb_clock_gate.sv",
    "rtl/dpb_clock_root.sv",
    "rtl/dpb_coef_store.sv",
    "rtl/dpb_hold_flop.sv",
    "rtl/dpb_lane.sv",
    "rtl/dpb_lane_mac.sv",
    "rtl/dpb_link_in.sv",
    "rtl/dpb_link_out.sv",
    "rtl/dpb_loader.sv",
    "rtl/dpb_peer_reset.sv",
    "rtl/dpb_regs.sv",
    "rtl/dpb_reset_sync.sv",
    "rtl/dpb_scan_out.sv",
    "rtl/dpb_step_record.sv",
    "rtl/dpb_sequencer.sv",
    "rtl/dpb_sram_256x48.sv",
    "rtl/dpb_sram_512x32.sv",
    "rtl/dpb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpb_tb",
    "files": [
      "tb/dpb_sram_plan_pkg.sv",
      "tb/dpb_model.sv",
      "tb/dpb_tb_if.sv",
      "tb/dpb_bench.sv",
      "tb/dpb_tests.sv",
      "tb/dpb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=2",
      "+test=loader +seed=3",
      "+test=parity +seed=4",
      "+test=missing +seed=5",
      "+test=overrun +seed=6",
      "+test=link +seed=7",
      "+test=masks +seed=8",
      "+test=bist +seed=9 +sram_defects=1",
      "+test=resets +seed=10",
      "+test=timing +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dpb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/dpb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exploiting Error Detection Latency for Parity-based Soft Error Detection"
    ]
  }
}
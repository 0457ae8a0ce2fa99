{
  "top": "kearsarge_rx",
  "files": [
    "build/compact_lp/src/rtl/clock_gate.v",
    "build/compact_lp/src/rtl/sync_2ff.v",
    "build/compact_lp/src/rtl/reset_sync.v",
    "build/compact_lp/src/rtl/tb_bank.v",
    "build/compact_lp/src/rtl/coef_ram.v",
    "build/compact_lp/src/rtl/lane_eb.v",
    "build/compact_lp/src/rtl/lane_deskew.v",
    "build/compact_lp/src/rtl/deskew_ctrl.v",
    "build/compact_lp/src/rtl/lane_ffe.v",
    "build/compact_lp/src/rtl/lane_mlse.v",
    "build/compact_lp/src/rtl/lane_traceback.v",
    "build/compact_lp/src/rtl/lms_engine.v",
    "build/compact_lp/src/rtl/coef_ctrl.v",
    "build/compact_lp/src/rtl/ahb_regs.v",
    "build/compact_lp/src/rtl/dec_out.v",
    "build/compact_lp/src/rtl/kearsarge_rx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kearsarge_rx_tb",
    "files": [
      "build/compact_lp/src/tb/kearsarge_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=lane_offset",
      "+test=switch",
      "+test=hreset",
      "+test=spread",
      "+test=pause",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=all_reset",
      "+test=sticky_lanes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/compact_lp/src/model/kearsarge_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compact_lp/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ftrg_top",
  "files": [
    "rtl/ftrg_clock_gate.sv",
    "rtl/ftrg_sync.sv",
    "rtl/ftrg_reset_sync.sv",
    "rtl/ftrg_sram_delay.sv",
    "rtl/ftrg_sram_bank.sv",
    "rtl/ftrg_sram_queue.sv",
    "rtl/ftrg_input.sv",
    "rtl/ftrg_sum.sv",
    "rtl/ftrg_filter.sv",
    "rtl/ftrg_peak.sv",
    "rtl/ftrg_ring.sv",
    "rtl/ftrg_s2_queue.sv",
    "rtl/ftrg_search.sv",
    "rtl/ftrg_lane.sv",
    "rtl/ftrg_reduce.sv",
    "rtl/ftrg_out.sv",
    "rtl/ftrg_apb.sv",
    "rtl/ftrg_regs.sv",
    "rtl/ftrg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftrg_tb",
    "files": [
      "tb/ftrg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=apb +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=backpressure +seed=6",
      "+test=overflow +seed=7",
      "+test=ring +seed=8",
      "+test=filter +seed=9",
      "+test=saturation +seed=10",
      "+test=wrap +seed=11",
      "+test=baseline +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ftrg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/ftrg_func.sdc",
      "flow/ftrg_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mim_top",
  "files": [
    "rtl/mim_sync.v",
    "rtl/mim_clock_gate.v",
    "rtl/mim_lb_sram.v",
    "rtl/mim_hist_sram.v",
    "rtl/mim_llr_capture.v",
    "rtl/mim_line_buffer.v",
    "rtl/mim_cb_capture.v",
    "rtl/mim_bit_metric.v",
    "rtl/mim_level_sum.v",
    "rtl/mim_accumulator.v",
    "rtl/mim_interval.v",
    "rtl/mim_burst.v",
    "rtl/mim_hist_copy.v",
    "rtl/mim_hist_readout.v",
    "rtl/mim_apb_slave.v",
    "rtl/mim_apb_bridge.v",
    "rtl/mim_regs.v",
    "rtl/mim_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mim_top_tb",
    "files": [
      "tb/mim_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hist_repeat",
      "+test=delay",
      "+test=short_runs",
      "+test=snapshot",
      "+test=saturation +hist_preload=FFFFFFFE +hist_preload_ns=10",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=frames",
      "+test=alarm",
      "+test=hist_ctrl"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mim_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mim_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

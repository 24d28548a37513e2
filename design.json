{
  "top": "rupert_trg",
  "files": [
    "rtl/rupert_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/pipe_delay.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/crossing_detect.sv",
    "rtl/crossing_interp.sv",
    "rtl/crossing_time.sv",
    "rtl/freq_recip.sv",
    "rtl/fit_residual.sv",
    "rtl/fit_accum.sv",
    "rtl/fit_solve.sv",
    "rtl/template_compare.sv",
    "rtl/trigger_out.sv",
    "rtl/trend_log.sv",
    "rtl/mem_access.sv",
    "rtl/core_regs.sv",
    "rtl/ring_node.sv",
    "rtl/rupert_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rupert_trg_tb",
    "files": [
      "tb/lane_driver.sv",
      "tb/ring_master.sv",
      "tb/rupert_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=learn,length_limit",
      "+test=hops",
      "+test=tones,notemplate",
      "+test=overlap",
      "+test=sequence,windows,sweeps",
      "+test=readout",
      "+test=registers",
      "+test=resets",
      "+test=lanes",
      "+test=limits,hysteresis",
      "+test=holdoff"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rupert_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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

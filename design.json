{
  "top": "rishi_acq",
  "files": [
    "rtl/rishi_sync.sv",
    "rtl/rishi_reset_sync.sv",
    "rtl/rishi_clock_gate.sv",
    "rtl/rishi_sram.sv",
    "rtl/rishi_bank_arbiter.sv",
    "rtl/rishi_sine_table.sv",
    "rtl/rishi_twiddle.sv",
    "rtl/rishi_butterfly.sv",
    "rtl/rishi_engine.sv",
    "rtl/rishi_front_end.sv",
    "rtl/rishi_sequencer.sv",
    "rtl/rishi_mag_accum.sv",
    "rtl/rishi_peak.sv",
    "rtl/rishi_core_regs.sv",
    "rtl/rishi_apb.sv",
    "rtl/rishi_bist_pair.sv",
    "rtl/rishi_bist.sv",
    "rtl/rishi_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rishi_acq_tb",
    "files": [
      "tb/rishi_acq_tb.sv",
      "tb/rishi_acq_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=saturate",
      "+test=wrap",
      "+test=fast",
      "+test=backpressure",
      "+test=registers +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=bist",
      "+test=overrun",
      "+test=nco_change"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rishi_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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

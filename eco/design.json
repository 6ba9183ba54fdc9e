{
  "top": "rishi_acq",
  "files": [
    "build/eco/src/rtl/rishi_sync.sv",
    "build/eco/src/rtl/rishi_reset_sync.sv",
    "build/eco/src/rtl/rishi_clock_gate.sv",
    "build/eco/src/rtl/rishi_sram.sv",
    "build/eco/src/rtl/rishi_bank_arbiter.sv",
    "build/eco/src/rtl/rishi_sine_table.sv",
    "build/eco/src/rtl/rishi_twiddle.sv",
    "build/eco/src/rtl/rishi_butterfly.sv",
    "build/eco/src/rtl/rishi_engine.sv",
    "build/eco/src/rtl/rishi_front_end.sv",
    "build/eco/src/rtl/rishi_sequencer.sv",
    "build/eco/src/rtl/rishi_mag_accum.sv",
    "build/eco/src/rtl/rishi_peak.sv",
    "build/eco/src/rtl/rishi_core_regs.sv",
    "build/eco/src/rtl/rishi_apb.sv",
    "build/eco/src/rtl/rishi_bist_pair.sv",
    "build/eco/src/rtl/rishi_bist.sv",
    "build/eco/src/rtl/rishi_acq.sv"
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
      "build/eco/src/tb/rishi_acq_tb.sv",
      "build/eco/src/tb/rishi_acq_bench.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/rishi_model.py",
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

{
  "top": "wus_top",
  "files": [
    "rtl/sg13g2/wus_sync.sv",
    "rtl/sg13g2/wus_reset_sync.sv",
    "rtl/sg13g2/wus_clock_gate.sv",
    "rtl/sg13g2/wus_revision.sv",
    "rtl/wus_sincos.sv",
    "rtl/wus_refgen.sv",
    "rtl/wus_rotator.sv",
    "rtl/wus_combiner.sv",
    "rtl/wus_lane.sv",
    "rtl/wus_intake.sv",
    "rtl/wus_noise.sv",
    "rtl/wus_sequencer.sv",
    "rtl/wus_detector.sv",
    "rtl/wus_regs.sv",
    "rtl/wus_axi_slave.sv",
    "rtl/wus_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.42534,
      "target_ns": 5.42534
    },
    {
      "port": "clk_axi",
      "period_ns": 10.85069,
      "target_ns": 10.85069
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wus_tb",
    "files": [
      "tb/wus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=nbiot",
      "+test=groups",
      "+test=absence",
      "+test=saturation",
      "+test=errors",
      "+test=axi",
      "+test=irq",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wus_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wus_sg13g2_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

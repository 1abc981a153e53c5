{
  "top": "soria_mdr",
  "files": [
    "rtl/soria_sync.sv",
    "rtl/soria_clock_gate.sv",
    "rtl/soria_sram_256x64.sv",
    "rtl/soria_sram_256x32.sv",
    "rtl/soria_memory.sv",
    "rtl/soria_aligner.sv",
    "rtl/soria_averager.sv",
    "rtl/soria_sequencer.sv",
    "rtl/soria_correlator.sv",
    "rtl/soria_twiddle_multiplier.sv",
    "rtl/soria_transform.sv",
    "rtl/soria_tone.sv",
    "rtl/soria_registers.sv",
    "rtl/soria_ahb_slave.sv",
    "rtl/soria_mdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "soria_mdr_tb",
    "files": [
      "tb/soria_mdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=aligner",
      "+test=gaps",
      "+test=correlator",
      "+test=transform",
      "+test=backpressure",
      "+test=resets",
      "+test=ahb_errors",
      "+test=tables",
      "+test=settings",
      "+test=overrun",
      "+test=workload",
      "+test=interrupts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/soria.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

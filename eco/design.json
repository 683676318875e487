{
  "top": "feu",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/csr_axi.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/seg_ingress.sv",
    "build/eco/src/rtl/list_decoder.sv",
    "build/eco/src/rtl/vertex_split.sv",
    "build/eco/src/rtl/remote_egress.sv",
    "build/eco/src/rtl/remote_ingress.sv",
    "build/eco/src/rtl/scatter_xbar.sv",
    "build/eco/src/rtl/bank_queue.sv",
    "build/eco/src/rtl/bitmap_bank.sv",
    "build/eco/src/rtl/level_sweep.sv",
    "build/eco/src/rtl/frontier_merge.sv",
    "build/eco/src/rtl/feu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "feu_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "build/eco/src/tb/feu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reference_example.hex"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=same_word +seed=3",
      "+test=format +seed=4",
      "+test=backpressure +seed=5",
      "+test=remote_heavy +seed=6",
      "+test=batches +seed=7",
      "+test=commands +seed=8",
      "+test=resets +seed=9",
      "+test=registers +seed=10",
      "+test=encodings +seed=11",
      "+test=sweep_empty +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/feu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

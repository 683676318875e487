{
  "top": "feu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/csr_axi.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/seg_ingress.sv",
    "rtl/list_decoder.sv",
    "rtl/vertex_split.sv",
    "rtl/remote_egress.sv",
    "rtl/remote_ingress.sv",
    "rtl/scatter_xbar.sv",
    "rtl/bank_queue.sv",
    "rtl/bitmap_bank.sv",
    "rtl/level_sweep.sv",
    "rtl/frontier_merge.sv",
    "rtl/feu.sv"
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
      "tb/feu_tb.sv"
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
      "+test=encodings +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/feu_model.py",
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

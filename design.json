{
  "top": "llc_subbank",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/request_stage.sv",
    "rtl/pipeline_control.sv",
    "rtl/tag_store.sv",
    "rtl/data_store.sv",
    "rtl/tag_lookup.sv",
    "rtl/row_aligner.sv",
    "rtl/ecc_decoder.sv",
    "rtl/decompressor.sv",
    "rtl/compressor.sv",
    "rtl/ecc_encoder.sv",
    "rtl/segment_allocator.sv",
    "rtl/response_stage.sv",
    "rtl/victim_stage.sv",
    "rtl/event_counters.sv",
    "rtl/axi_register_file.sv",
    "rtl/llc_subbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axi_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_subbank_tb",
    "files": [
      "tb/llc_tb_pkg.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/llc_reference.sv",
      "tb/llc_subbank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=backpressure",
      "+test=same_row",
      "+test=evictions",
      "+test=ecc",
      "+test=compression",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llc_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_latency_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "invar_emb",
  "files": [
    "build/src/rtl/emb_pkg.sv",
    "build/src/rtl/emb_adder_array.sv",
    "build/src/rtl/emb_ahb_slave.sv",
    "build/src/rtl/emb_back.sv",
    "build/src/rtl/emb_bitonic_sorter.sv",
    "build/src/rtl/emb_clock_gate.sv",
    "build/src/rtl/emb_control.sv",
    "build/src/rtl/emb_dedup.sv",
    "build/src/rtl/emb_dedup_map.sv",
    "build/src/rtl/emb_drain.sv",
    "build/src/rtl/emb_fp32_add.sv",
    "build/src/rtl/emb_front.sv",
    "build/src/rtl/emb_grad_ingress.sv",
    "build/src/rtl/emb_id_ingress.sv",
    "build/src/rtl/emb_psum_slice.sv",
    "build/src/rtl/emb_regfile_128x64.sv",
    "build/src/rtl/emb_reset_sync.sv",
    "build/src/rtl/emb_run_merger.sv",
    "build/src/rtl/emb_sram_256x32.sv",
    "build/src/rtl/emb_sram_256x64.sv",
    "build/src/rtl/emb_sram_64x256.sv",
    "build/src/rtl/emb_staging.sv",
    "build/src/rtl/emb_status_xfer.sv",
    "build/src/rtl/emb_sync.sv",
    "build/src/rtl/emb_translation.sv",
    "build/src/rtl/invar_emb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "invar_emb_tb",
    "files": [
      "build/src/tb/emb_tb_pkg.sv",
      "build/src/tb/invar_emb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unique",
      "+test=repeats",
      "+test=hot_id",
      "+test=bwd_then_fwd",
      "+test=beat_order",
      "+test=batch_order",
      "+test=descriptor_lock",
      "+test=core_reset",
      "+test=backpressure",
      "+test=invalid_ids",
      "+test=first_grad_nan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/emb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/invar_emb.sdc",
      "constraints/interfaces.sdc"
    ]
  },
  "goal": {
    "figure": "batch_budget_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

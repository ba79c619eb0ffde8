{
  "top": "hrw_top",
  "files": [
    "rtl/hrw_pkg.sv",
    "rtl/hrw_sram_256x128.sv",
    "rtl/hrw_sram_64x256.sv",
    "rtl/hrw_clock_gate.sv",
    "rtl/hrw_fifo.sv",
    "rtl/hrw_body_buffer.sv",
    "rtl/hrw_body_writer.sv",
    "rtl/hrw_template_store.sv",
    "rtl/hrw_field_patch.sv",
    "rtl/hrw_merge.sv",
    "rtl/hrw_egress.sv",
    "rtl/hrw_copy_sched.sv",
    "rtl/hrw_slice_regs.sv",
    "rtl/hrw_mbist.sv",
    "rtl/hrw_slice.sv",
    "rtl/hrw_reset_sync.sv",
    "rtl/hrw_clock_div.sv",
    "rtl/hrw_tod.sv",
    "rtl/hrw_axil.sv",
    "rtl/hrw_regs.sv",
    "rtl/hrw_ingress.sv",
    "rtl/hrw_spine_stage.sv",
    "rtl/hrw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrw_tb",
    "files": [
      "tb/hrw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=broadcast",
      "+test=mixed +seed=1",
      "+test=mixed2 +seed=2",
      "+test=latency",
      "+test=config +seed=3",
      "+test=bist +seed=4",
      "+test=resets +seed=5",
      "+test=resets_step +fakeram7_64x256_stuck +fakeram_256x128_stuck",
      "+test=reuse +seed=6",
      "+test=stall +seed=7",
      "+test=small"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hrw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "hrw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hrw_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
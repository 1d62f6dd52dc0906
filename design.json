{
  "top": "galjoen_pis",
  "files": [
    "rtl/pis_clock_gate.sv",
    "rtl/pis_sync.sv",
    "rtl/pis_reset_sync.sv",
    "rtl/pis_sram_128x64.sv",
    "rtl/pis_ahb.sv",
    "rtl/pis_cfg_cdc.sv",
    "rtl/pis_input.sv",
    "rtl/pis_slot_alloc.sv",
    "rtl/pis_select.sv",
    "rtl/pis_eval_lane.sv",
    "rtl/pis_eval_array.sv",
    "rtl/pis_stage.sv",
    "rtl/pis_sched.sv",
    "rtl/pis_export.sv",
    "rtl/pis_complete.sv",
    "rtl/galjoen_pis.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "galjoen_pis_tb",
    "files": ["sim/fakeregfile_128x64.sv", "tb/galjoen_pis_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=smoke",
      "+test=arith",
      "+test=pix_reset",
      "+test=fab_reset",
      "+test=config",
      "+test=repair",
      "+test=backpressure",
      "+test=busy",
      "+test=workload",
      "+test=center_stream",
      "+test=ahb",
      "+test=short_waves"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pis_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/stages.mk", "sdc": ["constraints/galjoen_pis.func.sdc"]},
  "goal": {"figure": "bench_quads_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

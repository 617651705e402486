{
  "top": "bgu",
  "files": [
    "rtl/bgu_sync.sv",
    "rtl/bgu_reset_sync.sv",
    "rtl/bgu_clock_gate.sv",
    "rtl/bgu_sram_moment.sv",
    "rtl/bgu_sram_coef.sv",
    "rtl/bgu_ahb_regs.sv",
    "rtl/bgu_cdc.sv",
    "rtl/bgu_ctrl.sv",
    "rtl/bgu_splat_front.sv",
    "rtl/bgu_moment_slice.sv",
    "rtl/bgu_moment_store.sv",
    "rtl/bgu_recip.sv",
    "rtl/bgu_solver.sv",
    "rtl/bgu_coef_store.sv",
    "rtl/bgu_slice_guide.sv",
    "rtl/bgu_slice_columns.sv",
    "rtl/bgu_slice_interp.sv",
    "rtl/bgu_slice_apply.sv",
    "rtl/bgu_out_fifo.sv",
    "rtl/bgu_slicer.sv",
    "rtl/bgu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bgu_tb",
    "files": ["tb/bgu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=flat",
      "+test=workload",
      "+test=random +case=random_a",
      "+test=random +case=random_b",
      "+test=random +case=white",
      "+test=stress +case=random_a +seed=1",
      "+test=stress +case=random_b +seed=2",
      "+test=stress +case=workload +seed=3",
      "+test=shortband",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bgu_model.py",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bgu_func.sdc"]},
  "goal": {"figure": "bench_flat_pair_clocks", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

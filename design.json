{
  "top": "banff_rtr",
  "files": [
    "rtl/banff_clock_gate.sv",
    "rtl/banff_clock_mux.sv",
    "rtl/banff_rr_arbiter.sv",
    "rtl/banff_route.sv",
    "rtl/banff_vc_alloc.sv",
    "rtl/banff_sw_alloc.sv",
    "rtl/banff_input_ctrl.sv",
    "rtl/banff_output_ctrl.sv",
    "rtl/banff_config.sv",
    "rtl/banff_ctrl.sv",
    "rtl/banff_tile_input.sv",
    "rtl/banff_tile_xbar.sv",
    "rtl/banff_tile.sv",
    "rtl/banff_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "banff_tb",
    "files": ["tb/banff_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=uniform",
      "+test=power_virus",
      "+test=config +cases=1",
      "+test=remap",
      "+test=reset",
      "+test=routing +cases=1",
      "+test=starvation",
      "+test=enable",
      "+test=limit",
      "+test=repairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/banff_ref.py",
  "macros": ["banff_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/banff_rtr/config.mk", "sdc": ["constraints/banff_rtr.func.sdc"]},
  "goal": {"figure": "bench_uniform_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

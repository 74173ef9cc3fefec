{
  "top": "banff_tile",
  "files": [
    "rtl/banff_clock_gate.sv",
    "rtl/banff_tile_input.sv",
    "rtl/banff_tile_xbar.sv",
    "rtl/banff_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": null,
  "bench": {
    "top": "banff_tb",
    "files": [
      "rtl/banff_clock_mux.sv",
      "rtl/banff_rr_arbiter.sv",
      "rtl/banff_route.sv",
      "rtl/banff_vc_alloc.sv",
      "rtl/banff_sw_alloc.sv",
      "rtl/banff_input_ctrl.sv",
      "rtl/banff_output_ctrl.sv",
      "rtl/banff_config.sv",
      "rtl/banff_ctrl.sv",
      "rtl/banff_rtr.sv",
      "tb/banff_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/banff_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/banff_tile/config.mk",
    "sdc": [
      "constraints/banff_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

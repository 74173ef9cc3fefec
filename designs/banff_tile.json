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
    "top": "banff_tile_tb",
    "files": [
      "tb/banff_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/tile_virus"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +seed=1",
      "+test=directed +seed=2",
      "+test=directed +seed=3",
      "+test=power_virus",
      "+test=scan_enable"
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

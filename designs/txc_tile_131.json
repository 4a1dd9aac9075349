{
  "top": "txc_tile",
  "files": [
    "build/eco_1.3.1/rtl/txc_pkg.sv",
    "build/eco_1.3.1/rtl/txc_clock_gate.sv",
    "build/eco_1.3.1/rtl/txc_tile_*.sv",
    "build/eco_1.3.1/rtl/txc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txc_tb",
    "files": [
      "build/eco_1.3.1/rtl/txc_row_buffer.sv",
      "build/eco_1.3.1/rtl/txc_segment_table.sv",
      "build/eco_1.3.1/rtl/txc_top_*.sv",
      "build/eco_1.3.1/rtl/txc_top.sv",
      "build/eco_1.3.1/tb/txc_model.sv",
      "build/eco_1.3.1/tb/txc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=same_segment",
      "+test=boundaries",
      "+test=packets",
      "+test=statistics",
      "+test=reset",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=segments",
      "+test=upper_bits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_1.3.1/tb/txc_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txc_tile_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

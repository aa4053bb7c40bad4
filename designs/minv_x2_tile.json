{
  "top": "minv_tile",
  "files": [
    "build/minv_x2/src/rtl/minv_pkg.sv",
    "build/minv_x2/src/rtl/minv_clock_gate.sv",
    "build/minv_x2/src/rtl/minv_tile.sv",
    "build/minv_x2/src/rtl/minv_tile_east.sv",
    "build/minv_x2/src/rtl/minv_tile_lane.sv",
    "build/minv_x2/src/rtl/minv_tile_rsqrt.sv",
    "build/minv_x2/src/rtl/minv_tile_store.sv",
    "build/minv_x2/src/rtl/minv_tile_west.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "minv_tb",
    "files": [
      "build/minv_x2/src/rtl/minv.sv",
      "build/minv_x2/src/rtl/minv_collector.sv",
      "build/minv_x2/src/rtl/minv_feeder.sv",
      "build/minv_x2/src/rtl/minv_image_crossing.sv",
      "build/minv_x2/src/rtl/minv_launcher.sv",
      "build/minv_x2/src/rtl/minv_regs.sv",
      "build/minv_x2/src/rtl/minv_reset.sv",
      "build/minv_x2/src/rtl/minv_sram_256x64.sv",
      "build/minv_x2/src/rtl/minv_status_crossing.sv",
      "build/minv_x2/src/rtl/minv_streamer.sv",
      "build/minv_x2/src/rtl/minv_sync.sv",
      "build/minv_x2/src/tb/models/fakeram_256x64.sv",
      "build/minv_x2/src/tb/minv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=pivots",
      "+test=core_resets +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minv_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/minv_x2_tile/config.mk",
    "sdc": [
      "constraints/minv_tile.sdc"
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

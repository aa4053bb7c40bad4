{
  "top": "minv_tile",
  "files": [
    "rtl/minv_pkg.sv",
    "rtl/minv_clock_gate.sv",
    "rtl/minv_tile.sv",
    "rtl/minv_tile_east.sv",
    "rtl/minv_tile_lane.sv",
    "rtl/minv_tile_rsqrt.sv",
    "rtl/minv_tile_store.sv",
    "rtl/minv_tile_west.sv"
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
      "rtl/minv.sv",
      "rtl/minv_collector.sv",
      "rtl/minv_feeder.sv",
      "rtl/minv_image_crossing.sv",
      "rtl/minv_launcher.sv",
      "rtl/minv_regs.sv",
      "rtl/minv_reset.sv",
      "rtl/minv_sram_256x64.sv",
      "rtl/minv_status_crossing.sv",
      "rtl/minv_streamer.sv",
      "rtl/minv_sync.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/minv_tb.sv"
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
    "config": "flow/minv_tile/config.mk",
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

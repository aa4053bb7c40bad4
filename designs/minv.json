{
  "top": "minv",
  "files": [
    "rtl/minv_pkg.sv",
    "rtl/minv.sv",
    "rtl/minv_clock_gate.sv",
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
    },
    {
      "port": "reg_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minv_tb",
    "files": [
      "tb/minv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fixed_rate",
      "+test=backpressure +seed=3",
      "+test=registers",
      "+test=malformed",
      "+test=pivots",
      "+test=core_resets +seed=5",
      "+test=register_resets +seed=6",
      "+test=joint_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=transfer_resets +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minv_model.py",
  "macros": [
    "fakeram_256x64",
    "minv_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/minv/config.mk",
    "sdc": [
      "constraints/minv.sdc"
    ]
  },
  "goal": {
    "figure": "interval_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rpc_top",
  "files": [
    "rtl/rpc_pkg.sv",
    "rtl/rpc_clock_gate.sv",
    "rtl/rpc_sync.sv",
    "rtl/rpc_depth_ram.sv",
    "rtl/rpc_color_ram.sv",
    "rtl/rpc_tile_address.sv",
    "rtl/rpc_tile_setup.sv",
    "rtl/rpc_tile_jobs.sv",
    "rtl/rpc_tile_search.sv",
    "rtl/rpc_tile_footprint.sv",
    "rtl/rpc_tile_request.sv",
    "rtl/rpc_tile_filter.sv",
    "rtl/rpc_tile_blend.sv",
    "rtl/rpc_tile_results.sv",
    "rtl/rpc_tile.sv",
    "rtl/rpc_xbar_arbiter.sv",
    "rtl/rpc_xbar_allocator.sv",
    "rtl/rpc_xbar_lane_request.sv",
    "rtl/rpc_xbar_bank.sv",
    "rtl/rpc_xbar_taps.sv",
    "rtl/rpc_xbar_return_stage.sv",
    "rtl/rpc_xbar_lane_return.sv",
    "rtl/rpc_color_xbar.sv",
    "rtl/rpc_top_reset.sv",
    "rtl/rpc_top_reset_tree.sv",
    "rtl/rpc_top_config.sv",
    "rtl/rpc_top_frame.sv",
    "rtl/rpc_top_source.sv",
    "rtl/rpc_top_band.sv",
    "rtl/rpc_top_fill.sv",
    "rtl/rpc_top_depth_port.sv",
    "rtl/rpc_top_dispatch.sv",
    "rtl/rpc_top_rob.sv",
    "rtl/rpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpc_top_tb",
    "files": [
      "tb/rpc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=holes +case=holes",
      "+test=edges +case=edges",
      "+test=short +case=short",
      "+test=backpressure +case=short",
      "+test=bursty +case=short +seed=7",
      "+test=registers +case=short",
      "+test=core_reset +case=basic",
      "+test=cfg_reset +case=short",
      "+test=frame_overlap +case=short",
      "+test=sizes +case=sizes",
      "+test=status_resets +case=short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "rpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpc_top/config.mk",
    "sdc": [
      "constraints/rpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rpc_tile",
  "files": [
    "rtl/rpc_pkg.sv",
    "rtl/rpc_clock_gate.sv",
    "rtl/rpc_tile_address.sv",
    "rtl/rpc_tile_setup.sv",
    "rtl/rpc_tile_jobs.sv",
    "rtl/rpc_tile_search.sv",
    "rtl/rpc_tile_footprint.sv",
    "rtl/rpc_tile_request.sv",
    "rtl/rpc_tile_filter.sv",
    "rtl/rpc_tile_blend.sv",
    "rtl/rpc_tile_results.sv",
    "rtl/rpc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpc_top_tb",
    "files": [
      "rtl/rpc_sync.sv",
      "rtl/rpc_depth_ram.sv",
      "rtl/rpc_color_ram.sv",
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
      "rtl/rpc_top.sv",
      "tb/rpc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_tile",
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
      "+test=frame_overlap +case=short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpc_tile/config.mk",
    "sdc": [
      "constraints/rpc_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

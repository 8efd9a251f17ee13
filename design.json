{
  "top": "skoll_warp",
  "files": [
    "rtl/common/skoll_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/scan_clear_dff.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/sram_256x128.sv",
    "rtl/slice/warp_bicubic.sv",
    "rtl/slice/warp_bilinear.sv",
    "rtl/slice/warp_block_walk.sv",
    "rtl/slice/warp_cr_weights.sv",
    "rtl/slice/warp_interp.sv",
    "rtl/slice/warp_packer.sv",
    "rtl/slice/warp_slice.sv",
    "rtl/slice/warp_tap_xbar.sv",
    "rtl/slice/warp_tile_cache.sv",
    "rtl/slice/warp_tile_dir.sv",
    "rtl/slice/warp_window.sv",
    "rtl/spine/skoll_warp.sv",
    "rtl/spine/spine_csr.sv",
    "rtl/spine/spine_fill_router.sv",
    "rtl/spine/spine_mesh.sv",
    "rtl/spine/spine_out_collect.sv",
    "rtl/spine/spine_pipe.sv",
    "rtl/spine/spine_req_arb.sv",
    "rtl/spine/spine_vertex_bcast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "skoll_warp_tb",
    "files": [
      "tb/warp_bench_pkg.sv",
      "tb/fabric_model.sv",
      "tb/pixel_sink.sv",
      "tb/skoll_warp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +reg_period_ns=1.25",
      "+test=fabric +latency=200 +reg_period_ns=1.25 +seed=2",
      "+test=stalls +reg_period_ns=1.25 +seed=3",
      "+test=registers +reg_period_ns=1.25 +seed=4",
      "+test=resets +verilator+rand+reset+2 +seed=5",
      "+test=traffic_resets +reg_period_ns=1.25 +seed=6",
      "+test=directed +reg_period_ns=1.25 +seed=7",
      "+test=test_reset +reg_period_ns=1.25 +seed=8",
      "+test=register_resets +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/skoll_warp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "warp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skoll_warp/config.mk",
    "sdc": [
      "constraints/skoll_warp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

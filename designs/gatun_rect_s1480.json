{
  "top": "gatun_rect",
  "files": [
    "rtl/rect_lane.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_divider.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_kernel.sv",
    "rtl/lane_mult.sv",
    "rtl/lane_newton.sv",
    "rtl/lane_point_queue.sv",
    "rtl/lane_pose_table.sv",
    "rtl/lane_result.sv",
    "rtl/lane_weights.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_512x64.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_mux.sv",
    "rtl/cam_capture.sv",
    "rtl/cam_packer.sv",
    "rtl/cam_fifo.sv",
    "rtl/capture_clear.sv",
    "rtl/row_writer.sv",
    "rtl/cache_pair.sv",
    "rtl/line_cache.sv",
    "rtl/fetch_arbiter.sv",
    "rtl/fetch_aligner.sv",
    "rtl/image_store.sv",
    "rtl/skid_buffer.sv",
    "rtl/point_dealer.sv",
    "rtl/pose_broadcast.sv",
    "rtl/reorder_buffer.sv",
    "rtl/ring_node.sv",
    "rtl/phy_control.sv",
    "rtl/register_ring.sv",
    "rtl/ring_core_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/cam_phy.sv",
    "rtl/gatun_rect.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gatun_rect_tb",
    "files": [
      "tb/cam_phy_pkg.sv",
      "tb/cam_phy_model.sv",
      "tb/gatun_rect_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=capture_reset",
      "+test=ring_reset",
      "+test=camera_model",
      "+test=pose_table",
      "+test=window",
      "+test=edges",
      "+test=restart",
      "+test=reorder",
      "+test=ring",
      "+test=far_strip"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rect_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rect_lane",
    "cam_phy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gatun_rect/setup.tcl",
    "sdc": [
      "constraints/gatun_rect_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

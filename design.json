{
  "top": "sokcho_dm",
  "files": [
    "rtl/sokcho_dm.v",
    "rtl/sideband_pipe.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/register_port.v",
    "rtl/register_file.v",
    "rtl/frame_stats.v",
    "rtl/tone_fit.v",
    "rtl/tone_curve.v",
    "rtl/pixel_lane.v",
    "rtl/pq_decode.v",
    "rtl/pq_decode_rom.v",
    "rtl/rgb_to_lms.v",
    "rtl/pq_encode.v",
    "rtl/pq_encode_rom.v",
    "rtl/lms_to_ictcp.v",
    "rtl/tone_map.v",
    "rtl/ictcp_to_lms.v",
    "rtl/local_detail.v",
    "rtl/frame_position.v",
    "rtl/detail_block_sums.v",
    "rtl/detail_mean_ring.v",
    "rtl/detail_blur_window.v",
    "rtl/detail_upsample.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "prst_n",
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
    "top": "sokcho_dm_tb",
    "files": [
      "tb/sokcho_dm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=regport",
      "+test=reset_pixel",
      "+test=reset_config",
      "+test=readback",
      "+test=overrun",
      "+test=gaps",
      "+test=geometry",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sokcho_dm.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

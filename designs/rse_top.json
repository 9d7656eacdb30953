{
  "top": "rse_top",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/lane/rse_lane_pkg.sv",
    "rtl/common/rse_clock_gate.sv",
    "rtl/common/rse_sram_64x256.sv",
    "rtl/common/rse_sram_64x28.sv",
    "rtl/lane/rse_cap_decoder.sv",
    "rtl/lane/rse_decode_feed.sv",
    "rtl/lane/rse_bank.sv",
    "rtl/lane/rse_line_table.sv",
    "rtl/lane/rse_miss_queue.sv",
    "rtl/lane/rse_fill_buffer.sv",
    "rtl/lane/rse_result.sv",
    "rtl/rse_lane.sv",
    "rtl/top/rse_hold_register.sv",
    "rtl/top/rse_port_in.sv",
    "rtl/top/rse_page_streamer.sv",
    "rtl/top/rse_read_trackers.sv",
    "rtl/top/rse_read_steering.sv",
    "rtl/top/rse_fill_arbiter.sv",
    "rtl/top/rse_table.sv",
    "rtl/top/rse_wb_queue.sv",
    "rtl/top/rse_pending_writes.sv",
    "rtl/top/rse_snoop.sv",
    "rtl/top/rse_station.sv",
    "rtl/top/rse_completion.sv",
    "rtl/top/rse_regs.sv",
    "rtl/rse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/rse_tb_pkg.sv",
      "tb/rse_model_pkg.sv",
      "tb/rse_fabric_pkg.sv",
      "tb/rse_directory_pkg.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=all_changed",
      "+test=cold",
      "+test=commit_race",
      "+test=snoop_tracker",
      "+test=bank_conflict",
      "+test=errors",
      "+test=reset_main",
      "+test=reset_lite",
      "+test=hot_line",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rse_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "rse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "zone_scan",
  "files": [
    "build/scan_lane_metal/src/rtl/zone_scan_pkg.sv",
    "build/scan_lane_metal/src/rtl/ahb_registers.sv",
    "build/scan_lane_metal/src/rtl/bank_arbiter.sv",
    "build/scan_lane_metal/src/rtl/bitmap_combine.sv",
    "build/scan_lane_metal/src/rtl/bitmap_merge.sv",
    "build/scan_lane_metal/src/rtl/bitmap_output.sv",
    "build/scan_lane_metal/src/rtl/bitmap_packer.sv",
    "build/scan_lane_metal/src/rtl/clock_gate.sv",
    "build/scan_lane_metal/src/rtl/config_bridge.sv",
    "build/scan_lane_metal/src/rtl/header_fifo.sv",
    "build/scan_lane_metal/src/rtl/lane_link.sv",
    "build/scan_lane_metal/src/rtl/page_buffer.sv",
    "build/scan_lane_metal/src/rtl/page_spine.sv",
    "build/scan_lane_metal/src/rtl/range_compare.sv",
    "build/scan_lane_metal/src/rtl/regfile_128x64.sv",
    "build/scan_lane_metal/src/rtl/regfile_64x64.sv",
    "build/scan_lane_metal/src/rtl/reset_control.sv",
    "build/scan_lane_metal/src/rtl/row_group_tracker.sv",
    "build/scan_lane_metal/src/rtl/scan_lane.sv",
    "build/scan_lane_metal/src/rtl/scan_scheduler.sv",
    "build/scan_lane_metal/src/rtl/sram_64x256.sv",
    "build/scan_lane_metal/src/rtl/synchronizer.sv",
    "build/scan_lane_metal/src/rtl/value_unpacker.sv",
    "build/scan_lane_metal/src/rtl/zone_scan.sv",
    "build/scan_lane_metal/src/rtl/macros/fakeram7_64x256.sv",
    "build/scan_lane_metal/src/rtl/macros/fakeregfile_128x64.sv",
    "build/scan_lane_metal/src/rtl/macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zone_scan_tb",
    "files": [
      "build/scan_lane_metal/src/tb/scan_reference_pkg.sv",
      "build/scan_lane_metal/src/tb/scan_stimulus_pkg.sv",
      "build/scan_lane_metal/src/tb/zone_scan_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=width8",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=skips",
      "+test=errors",
      "+test=pages",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/scan_lane_metal/src/tb/scan_reference_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "scan_lane",
    "bitmap_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zone_scan.tcl",
    "sdc": [
      "constraints/zone_scan.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

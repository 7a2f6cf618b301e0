{
  "top": "scan_lane",
  "files": [
    "build/scan_lane_metal/src/rtl/zone_scan_pkg.sv",
    "build/scan_lane_metal/src/rtl/scan_lane.sv",
    "build/scan_lane_metal/src/rtl/bitmap_packer.sv",
    "build/scan_lane_metal/src/rtl/lane_link.sv",
    "build/scan_lane_metal/src/rtl/page_buffer.sv",
    "build/scan_lane_metal/src/rtl/range_compare.sv",
    "build/scan_lane_metal/src/rtl/sram_64x256.sv",
    "build/scan_lane_metal/src/rtl/value_unpacker.sv",
    "build/scan_lane_metal/src/rtl/clock_gate.sv",
    "build/scan_lane_metal/src/rtl/macros/fakeram7_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "zone_scan_tb",
    "files": [
      "build/scan_lane_metal/src/rtl/ahb_registers.sv",
      "build/scan_lane_metal/src/rtl/bank_arbiter.sv",
      "build/scan_lane_metal/src/rtl/bitmap_combine.sv",
      "build/scan_lane_metal/src/rtl/bitmap_merge.sv",
      "build/scan_lane_metal/src/rtl/bitmap_output.sv",
      "build/scan_lane_metal/src/rtl/config_bridge.sv",
      "build/scan_lane_metal/src/rtl/header_fifo.sv",
      "build/scan_lane_metal/src/rtl/page_spine.sv",
      "build/scan_lane_metal/src/rtl/regfile_128x64.sv",
      "build/scan_lane_metal/src/rtl/regfile_64x64.sv",
      "build/scan_lane_metal/src/rtl/reset_control.sv",
      "build/scan_lane_metal/src/rtl/row_group_tracker.sv",
      "build/scan_lane_metal/src/rtl/scan_scheduler.sv",
      "build/scan_lane_metal/src/rtl/synchronizer.sv",
      "build/scan_lane_metal/src/rtl/zone_scan.sv",
      "build/scan_lane_metal/src/rtl/macros/fakeregfile_128x64.sv",
      "build/scan_lane_metal/src/rtl/macros/fakeregfile_64x64.sv",
      "build/scan_lane_metal/src/tb/scan_reference_pkg.sv",
      "build/scan_lane_metal/src/tb/scan_stimulus_pkg.sv",
      "build/scan_lane_metal/src/tb/zone_scan_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scan_lane.tcl",
    "sdc": [
      "constraints/scan_lane.flow.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

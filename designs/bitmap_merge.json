{
  "top": "bitmap_merge",
  "files": [
    "rtl/zone_scan_pkg.sv",
    "rtl/bitmap_merge.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bitmap_combine.sv",
    "rtl/regfile_128x64.sv",
    "rtl/row_group_tracker.sv",
    "rtl/clock_gate.sv",
    "rtl/macros/fakeregfile_128x64.sv"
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
      "rtl/ahb_registers.sv",
      "rtl/bitmap_output.sv",
      "rtl/bitmap_packer.sv",
      "rtl/config_bridge.sv",
      "rtl/header_fifo.sv",
      "rtl/lane_link.sv",
      "rtl/page_buffer.sv",
      "rtl/page_spine.sv",
      "rtl/range_compare.sv",
      "rtl/regfile_64x64.sv",
      "rtl/reset_control.sv",
      "rtl/scan_lane.sv",
      "rtl/scan_scheduler.sv",
      "rtl/sram_64x256.sv",
      "rtl/synchronizer.sv",
      "rtl/value_unpacker.sv",
      "rtl/zone_scan.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "tb/scan_reference_pkg.sv",
      "tb/scan_stimulus_pkg.sv",
      "tb/zone_scan_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_merge",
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
  "model": "tb/scan_reference_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bitmap_merge.tcl",
    "sdc": [
      "constraints/bitmap_merge.flow.sdc"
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

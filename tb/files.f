rtl/zone_scan_pkg.sv
rtl/ahb_registers.sv
rtl/bank_arbiter.sv
rtl/bitmap_combine.sv
rtl/bitmap_merge.sv
rtl/bitmap_output.sv
rtl/bitmap_packer.sv
rtl/clock_gate.sv
rtl/config_bridge.sv
rtl/header_fifo.sv
rtl/lane_link.sv
rtl/page_buffer.sv
rtl/page_spine.sv
rtl/range_compare.sv
rtl/regfile_128x64.sv
rtl/regfile_64x64.sv
rtl/reset_control.sv
rtl/row_group_tracker.sv
rtl/scan_lane.sv
rtl/scan_scheduler.sv
rtl/sram_64x256.sv
rtl/synchronizer.sv
rtl/value_unpacker.sv
rtl/zone_scan.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeregfile_64x64.sv
tb/scan_reference_pkg.sv
tb/scan_stimulus_pkg.sv
tb/zone_scan_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

name,figure,value
scan_lane,bench_done_to_dispatch_cycles,3
scan_lane,bench_header_to_fetch_cycles,3
scan_lane,bench_peak_rows_per_kilocycle,32000
scan_lane,bench_rows_per_kilocycle,31638
scan_lane,cell_area_um2,3583.4
scan_lane,core_area_um2,12162.5
scan_lane,die_area_um2,12672
scan_lane,excepted_endpoints,0
scan_lane,exceptions,6
scan_lane,hold_slack_ns,0.014016
scan_lane,period_ns,1
scan_lane,power_mw,18.8622
scan_lane,setup_slack_ns,0.04372
scan_lane,synth_cells,17030
scan_lane,timed_endpoints,28545
scan_lane,wire_length_um,154016

name,figure,value
bitmap_merge,bench_done_to_dispatch_cycles,3
bitmap_merge,bench_header_to_fetch_cycles,3
bitmap_merge,bench_peak_rows_per_kilocycle,32001
bitmap_merge,bench_rows_per_kilocycle,31958
bitmap_merge,bench_wide_rows_per_kilocycle_w12,21240
bitmap_merge,bench_wide_rows_per_kilocycle_w16,15925
bitmap_merge,bench_wide_rows_per_kilocycle_w32,7969
bitmap_merge,cell_area_um2,2699.21
bitmap_merge,core_area_um2,9349.51
bitmap_merge,die_area_um2,9792
bitmap_merge,excepted_endpoints,0
bitmap_merge,exceptions,6
bitmap_merge,hold_slack_ns,0.013494
bitmap_merge,period_ns,1
bitmap_merge,power_mw,55.6656
bitmap_merge,setup_slack_ns,0.034424
bitmap_merge,synth_cells,12296
bitmap_merge,timed_endpoints,25002
bitmap_merge,wire_length_um,119549
scan_lane,bench_done_to_dispatch_cycles,3
scan_lane,bench_header_to_fetch_cycles,3
scan_lane,bench_peak_rows_per_kilocycle,32001
scan_lane,bench_rows_per_kilocycle,31958
scan_lane,bench_wide_rows_per_kilocycle_w12,21240
scan_lane,bench_wide_rows_per_kilocycle_w16,15925
scan_lane,bench_wide_rows_per_kilocycle_w32,7969
scan_lane,cell_area_um2,3726.69
scan_lane,core_area_um2,11788.1
scan_lane,die_area_um2,12288
scan_lane,excepted_endpoints,0
scan_lane,exceptions,6
scan_lane,hold_slack_ns,0.012646
scan_lane,period_ns,1
scan_lane,power_mw,19.3563
scan_lane,setup_slack_ns,0.035534
scan_lane,synth_cells,17831
scan_lane,timed_endpoints,30135
scan_lane,wire_length_um,152887
zone_scan,bench_done_to_dispatch_cycles,3
zone_scan,bench_header_to_fetch_cycles,3
zone_scan,bench_peak_rows_per_kilocycle,32001
zone_scan,bench_rows_per_kilocycle,31958
zone_scan,bench_wide_rows_per_kilocycle_w12,21240
zone_scan,bench_wide_rows_per_kilocycle_w16,15925
zone_scan,bench_wide_rows_per_kilocycle_w32,7969
zone_scan,cell_area_um2,4780.72
zone_scan,core_area_um2,84502
zone_scan,die_area_um2,86400
zone_scan,excepted_endpoints,6988
zone_scan,exceptions,18
zone_scan,hold_slack_ns,0.006273
zone_scan,max_delays_ns,3.5
zone_scan,period_ns,1
zone_scan,power_mw,156.144
zone_scan,setup_slack_ns,0.023753
zone_scan,synth_cells,17943
zone_scan,timed_endpoints,39103
zone_scan,wire_length_um,411960
zone_scan_eco,bench_done_to_dispatch_cycles,3
zone_scan_eco,bench_header_to_fetch_cycles,3
zone_scan_eco,bench_peak_rows_per_kilocycle,32001
zone_scan_eco,bench_rows_per_kilocycle,31958
zone_scan_eco,bench_wide_rows_per_kilocycle_w12,21240
zone_scan_eco,bench_wide_rows_per_kilocycle_w16,15925
zone_scan_eco,bench_wide_rows_per_kilocycle_w32,7969
zone_scan_eco,cell_area_um2,4786.79
zone_scan_eco,core_area_um2,84502
zone_scan_eco,die_area_um2,86400
zone_scan_eco,excepted_endpoints,6988
zone_scan_eco,exceptions,18
zone_scan_eco,hold_slack_ns,0.004723
zone_scan_eco,max_delays_ns,3.5
zone_scan_eco,period_ns,1
zone_scan_eco,power_mw,156.142
zone_scan_eco,setup_slack_ns,0.022901
zone_scan_eco,synth_cells,17943
zone_scan_eco,timed_endpoints,39103
zone_scan_eco,wire_length_um,424047

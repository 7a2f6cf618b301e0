======================================
Top placement: scan ports and RTL paths
======================================

1 Failing paths
===============

The first placement of the top (record "Placement of every level, first")
ended at -386.1 ps of setup slack with a total of -281,728 ps. Most of the
failing ends were scan enables. The flow constraints left scan_en, test_mode
and the scan data free under the 1 GHz clock with 400 ps of input delay, so
the placer had to reach every scan flop of the top and the five partitions
(up to 630 um from the west pins) in about 400 ps. Three paths of the RTL
also missed, as the following table shows.

=============================================  ==========  ==============================
Path                                           Slack (ps)  Cause
=============================================  ==========  ==============================
u_header_fifo/queue_head to u_scheduler/s2_pass  -271.5    head select and zone-map test in one cycle, about 20 levels
u_scheduler/opened to input_closed              -44.8      row-group count compare, 15 levels
u_spine/quiet_done to the west region           +87.1      250 to 300 um of wire from the spine
=============================================  ==========  ==============================

2 Fixes
=======

The head header of the FIFO now sits in a register of its own, and the
zone-map comparators start from registered limits selected by a one-hot
column. The last-row-group test is precomputed one cycle ahead. quiet_done
gets a register next to the scheduler. Header to fetch stays at 3 cycles.

In the flow constraints the scan ports now take the shift mode's check: an
input budget of 4 ns and ten core periods for setup, with hold at the launch
edge. A second run then failed on one end only, u_registers/range_low[162]
to scan_out[1] at -3080 ps, because the crossing bound from hclk to clk also
caught a chain that ends on an hclk register, and scan_en into hclk
registers. Both got the same ten periods by a narrower set_max_delay. The
sign-off modes are unchanged: scan_en is held at 0 in func, and the test
modes time these paths at 10 ns.

3 Result
========

The results of the runs are given in the following table, each at the slow
corner with scan flops, 5% derates, ideal clocks and placement-estimated
wires, from ``build/zone_scan/3_2_place.log``.

=====================================  ===========  ==========  ============
Run                                    Placed cells  WNS (ps)   TNS (ps)
=====================================  ===========  ==========  ============
First placement                        22,965       -386.1      -281,728
RTL fixes, scan ports at 10 periods    23,670       -3,080.0    -3,080
Crossing bound narrowed for scan       23,670       +106.1      0
=====================================  ===========  ==========  ============

The next worst ends after the fix are clk-to-clk paths with 400 ps or more
of slack. Hold is not repaired before the clock tree, and bmp_tready to the
end-of-row-group pulse, which missed by 22.8 ps in a trial before the pulse
was taken next to the pins, was not read separately in the last run.

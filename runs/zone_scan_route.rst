================================
Top from global route to GDS
================================

1 Runs
======

The top (``zone_scan``) was built with ``make -j2 zone_scan-gds`` on the
routed partitions' views (run A7 of "Partitions from clock tree to GDS,
first"), four threads, after the clock trunk of "Top clock trunk and
balance of branches". Figures come from ``build/zone_scan/*.log`` and
``build/zone_scan/reports/``. Setup is read at SS and hold at FF. The hold
WNS of the stage logs includes the 1,210 constraint ends of that record's
section 4; the hold figures below leave them out and were read from the
final database with ``report_checks -slack_min -1000``. Four runs reached
global route, as the following table shows.

=====  ====================================================  ==========  ===========  ===============
Run    Change                                                Overflow    Tightest     Setup WNS at
                                                             (edges)     area         global route
=====  ====================================================  ==========  ===========  ===============
T7     hold cap 100%, page pins 32 um wide                   31          113%         not reached
T8     page pins 80 um wide, M2 adjustment 0.20              1           111%         not reached
T9     partition pin nets without the tree's rule            8           109%         not reached
T10    horizontal layers: M2 0.10, M4 0.05, M5 to M7 0.05    0           126%         -40.1 ps
=====  ====================================================  ==========  ===========  ===============

2 Congestion
============

In T7 the 31 edges lay in two columns at x = 325 and 347 um, y 108 to
119 um, at both ends of the page pin row in the north channel::

    comment: capacity:28 usage:30 congestion:2
    bbox = (346.5600, 108.3000) - (347.1300, 108.8700)

The picture of the stopped route (``build/zone_scan/5_1_grt_overflow.png``)
shows the page spine's registers and the hold buffers of the 256 page
inputs packed into the 12 um channel under the pins. The page pins now
spread 40 um either side of the gap between u_lane1 and u_lane2. T8 left a
single vertical edge at the clock pin of u_lane3 (3 tracks of 2), where the
tree builder had given the net into the 24 nm M5 pin its double-spacing
rule. That net now keeps the default rule. T9 also took the placement
stage's new buffers on every port, which the whole build took again. In
T9 eight horizontal edges stood one track over at the north-east and north-west corners of the gap,
among the same spine cells, at a tightest area of 109%. The channels carry
the top's logic at 75% utilization and their hold buffers, and the
horizontal layers now keep nearly all their tracks (T10). No overflow
remained, but 3.5% of the die stood above what detailed routing can fill,
so detailed routing was started with that risk in view. It closed.

3 Results
=========

The results of T10 are given in the following table. Cells exclude taps
and fillers; the partitions count as one instance each.

=====================  ==============  ==============  ==============
Figure                 Clock tree      Global route    Final
=====================  ==============  ==============  ==============
Cells                  35,780          45,439          46,564
Cell area (um2)        4,658           5,586           5,664
Setup WNS, SS (ps)     +1.5            -40.1           +19.7
Setup TNS, SS (ps)     0               -1,832          0
Hold WNS, FF (ps)      not read        not read        +8.3 (clk), +14.0 (hclk)
Overflow (edges)       -               0               -
Router markers         -               -               0
=====================  ==============  ==============  ==============

Setup read -29.1 ps on the extracted wires after detailed routing, and the
routed repair of the hook brought it to +19.7 ps with 1,125 more cells.
``check_wiring`` found no fault. The clock branches ended within 14 ps of
each other by their midpoint arrival (own taps 769 to 778 ps, gate taps
774 to 782 ps, partitions 779 to 787 ps), and hclk 50 ps early, since the
last round of the balance added a trunk-stage copy without a further
measure. The stream holds 469,625 via instances in the top cell and the
partitions' streams as their cells. The picture ``zone_scan_final.png``
beside this record was drawn from the final DEF.

4 Weaknesses
============

* Hold repair inserted 12,401 buffers at the clock tree stage and 2,967 at
  global route, so the top's cells nearly doubled from 24,788 placed. The
  clock latency of about 780 ps at SS (16 trunk stages of about 36 ps and
  trees of about 180 ps) leaves the port and crossing paths, which share no
  clock path with their capture, with about 55 ps of derate against hold at
  FF. A shorter trunk on M7, or a clock entry nearer the middle, is the
  remedy; neither was tried.
* The repair aims are 10 ps of hold margin at the clock tree stage and 5 ps
  after routing at the top, below the partitions' 15 ps.
* hclk ends 50 ps before the clk branches at the midpoint of the corners.
* The flow constraints' 1,210 hold ends at hclk registers are unmet by
  13.5 ns (record "Top clock trunk and balance of branches", section 4).
* Global routing left 3.5% of the die above what detailed routing can fill;
  detailed routing closed there, with no marker.
* Only the partial sign-off run ``--only placement,macros,grid,routing``
  (``--out build/bk_signoff/zone_scan``) was made on the final DEF and
  stream. It passed every item (placement 4, grid 7, macros 15, routing 6).
  Timing, clocks, electrical and the other checks of sign-off were not run,
  and the kit's DRC deck was not run on the stream.

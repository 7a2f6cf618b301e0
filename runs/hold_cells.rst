==============================
Hold cells by cause
==============================

1 Design
========

Hold repair pads every path whose capture clock can come later than its
launch by more than the data path takes. Release 1.1 (run RC4) carried
22,690 hold cells in its routed layouts, 12,948 of them in the top, whose
46,937 placed cells were then 28% delay. This record counts them by cause,
and records the changes of release 1.2 that took them back and the ideas
that were judged and not kept.

The counts come from ``scripts/hold_classes.tcl``, run in the
place-and-route shell with a level's stage environment (LEVEL, RESULTS_DIR,
BUILD_DIR, SDC_FILE) and STAGE and HOLD_REPORTS set. Each cell named
``hold*`` takes the class of the worst fast-corner hold path through its
input, with the flow constraints that the stage was built with, and each end
of such a path is counted once. The classes follow the path's start and end
points and their clocks. A cell whose worst path is not the one it was
inserted for is counted under the path that is worst now, so classes that
share nets (for example the bitmap FIFO's entries, fed both by the merge and
by their own hold loop) can trade cells between them.

2 Release 1.1
=============

The hold cells of every level of run RC4 (commit 662807a) are given in the
following table, counted by the script on the routed databases.

==============  ===========  ============  =============
Level           Hold cells   Placed cells  Cell area um2
==============  ===========  ============  =============
zone_scan       12,948       46,937        5,844.3
scan_lane       1,935        22,843        3,681.7
bitmap_merge    2,002        17,256        2,663.0
Block           22,690       155,565       23,233.9
==============  ===========  ============  =============

The block counts the four lanes and the merge beside the top. The top's
classes at global route and routed are given in the following table (ends /
hold cells). The two crossing classes hold 9,108 of the routed top's 12,948
cells.

=======================================  ==============  ==============
Class                                    Global route    Routed
=======================================  ==============  ==============
crossing_hclk_to_clk (shadow registers)  1,078 / 8,627   1,078 / 8,627
crossing_clk_to_hclk (status copies)     73 / 390        73 / 481
input_page_header                        317 / 2,123     317 / 2,142
input_fabric                             46 / 299        47 / 302
input_core_port, input_test_port         38 / 150        39 / 173
output_core_port, output_test_port       101 / 218       106 / 287
scan_clk, scan_hclk                      217 / 429       302 / 676
partition_clk                            25 / 39         165 / 184
internal_clk, internal_hclk              45 / 61         60 / 76
Total                                    1,940 / 12,336  2,187 / 12,948
=======================================  ==============  ==============

The lane's 1,935 cells are 960 on scan hops, 721 on its page inputs, 148 on
its other inputs and 106 inside. The merge's 2,002 are 1,140 on scan hops,
768 on its inputs and 94 inside.

3 Changes judged at global route
================================

Each change was laid out from the top's synthesis (the partitions of RC4
unchanged), judged at global route by the classes, and taken to a routed
top with sign-off's slack, clocks and electrical checks where it was kept.
The figures are given in the following table. Cells and cell area are the
flow's, slack at global route is the flow's (setup at SS, hold at FF) and
sign-off slack is that of the func mode.

=====  ======================================  ==========  =======  =========  ============  ============
Build  Change                                  Hold cells  Cells    Area um2   Flow at GR    Sign-off
=====  ======================================  ==========  =======  =========  ============  ============
RC4    release 1.1                             12,948      46,937   5,844.3    -5.3/-20.7    +7.7/+4.9
X1     one capture clock per cycle             5,380       38,775   4,966.9    -1.0/-18.8    +11.0/+9.3
XB     X1, with LVT delay cells in repair      2,528       34,996   4,627.1    -9.2/-33.7    +16.6/+4.6
X4     X1, delay cells in hold repair only     4,174       36,524   4,722.9    -15.6/-10.3   +15.7/+4.9
=====  ======================================  ==========  =======  =========  ============  ============

The hold cells of this table are routed counts; at global route X1 held
5,369 and XB 1,986. X4 is the build that release 1.2 keeps (section 3.4).
The totals count cells by name. The split into classes rests on the
timing that the script reads, and for X1 and XB that was not the build's
own extraction: X1's folder still held the SPEF of RC4's top, which the
script read, and XB's held none, so it timed on global-route estimates.
Their splits are therefore approximate. X4's and RC5's come from
``make hold-cells`` with their own extracted SPEF. X1 and XB were built while the constraints were still
being written: their tree and global route read the first form of the
crossing exceptions (registers to registers, which matches the same paths
as the committed form, registers to D pins) and their detailed route the
committed one.

3.1 Test clocking (X1)
----------------------

The test modes had timed clk and hclk in phase. Their trees share no clock
path, so every path between them earned no reconvergence credit and the 5%
derates counted on both whole latencies, about 1 ns each at SS. The tester
now pulses one clock in each capture cycle (Specification, section 9.1), and
the constraints time the paths between the clocks' registers as crossings in
every mode. Both crossing classes went, and the repair that they had crowded
out moved elsewhere. The classes of X1 against RC4, routed, are given in the
following table (ends / hold cells).

==========================================  ==============  ==============
Class                                       RC4             X1
==========================================  ==============  ==============
crossing_hclk_to_clk, crossing_clk_to_hclk  1,151 / 9,108   0 / 0
input_page_header                           317 / 2,142     322 / 2,141
input_fabric                                47 / 302        66 / 434
input_core_port, input_test_port            39 / 173        37 / 195
output_core_port, output_test_port          106 / 287       122 / 469
scan_clk, scan_hclk                         302 / 676       303 / 812
partition_clk                               165 / 184       7 / 42
internal_clk, internal_hclk                 60 / 76         718 / 1,287
Total                                       2,187 / 12,948  1,575 / 5,380
==========================================  ==============  ==============

In RC4 the rows near the bitmap FIFO were packed at global route, and the
repair left 531 ends there to the routed stage. In X1 it had room, and put
1,108 cells on the FIFO's entry nets at global route, which the merge's
output data (partition_clk) and the entries' own hold loop share. They are
counted under internal_clk, whose worst path through them is now the loop.
One M6 edge over the header FIFO came out one track over its adjusted
capacity, and M6 now keeps every track.

3.2 Delay cells (XB)
--------------------

The platform's list bars every xp cell, the HB delay cells among them, and
repair behind the tree took BUFx2 and BUFx4 in LVT, about 10 to 14 ps each
at FF. The top now frees HB1xp67 to HB4xp67 in LVT for that repair, which
give more delay in no more area. In the closure of release 1.0 the same
cells had overflowed the page pins at global route, when the crossings
still took thousands of cells there. XB routed without an overflow edge or a wiring
fault. The classes of XB, routed, are given in the following table.

=======================================  ==============
Class                                    XB
=======================================  ==============
input_page_header                        310 / 1,386
input_fabric                             62 / 152
input_core_port, input_test_port         41 / 108
output_core_port, output_test_port       96 / 157
scan_clk, scan_hclk                      303 / 583
partition_clk                            81 / 83
internal_clk, internal_hclk              58 / 59
Total                                    951 / 2,528
=======================================  ==============

XB's sign-off hold (+4.6 ps, bmp_tready into the bitmap FIFO's count at FF)
is 0.3 ps under RC4's. That input's hold and its setup at the late site
both bind, as in every release. Its setup rose from +7.7 to +16.6 ps.

3.3 Runs not kept
-----------------

Two builds with the committed constraints did not keep XB's result. They
are given in the following table.

=====  ==============================================  ==========  =========  ============  ============
Build  Change against XB                               Hold cells  Cells      Flow at GR    Sign-off
=====  ==============================================  ==========  =========  ============  ============
X2     20 ps more hold between the trees in the flow   not         37,124     -36.4/-7.7    not run
       (scan_en, test_mode, the hclk chain's ports)    counted
X3     without that margin; every repair may take      2,275       34,687     -8.6/-26.9    -5.7/+5.1
       the delay cells
=====  ==============================================  ==========  =========  ============  ============

X2's margin padded scan_en's paths into the 1,209 hclk registers, which
sign-off never times (scan_en is a constant in both test modes), and its
repair at global route lost 36 ps of setup on the page inputs. On XB's
routed top the ports that are timed across the trees (scan_in and scan_out
of the hclk chain) held +121.8 and +176.2 ps of hold at FF, so the margin
came off. In X3 repair_design took an HB1xp67 as a slew buffer on
bmp_tready's path to the bitmap FIFO's count, and that input missed setup
by 5.7 ps in sign-off. The delay cells are now freed for hold repair alone
(``repair_hold`` in flow/finish.tcl).

3.4 Delay cells for hold repair alone (X4)
-------------------------------------------

X4 frees the delay cells around the hold repairs after the tree and bars
them again for every other repair, so no delay cell stands as a slew or
setup buffer. Its repair took 4,174 cells, more than XB, which had crowded
the bitmap FIFO's rows with delay cells early. Its classes, routed, are given
in the following table.

=======================================  ==============
Class                                    X4
=======================================  ==============
input_page_header                        354 / 1,736
input_fabric                             75 / 199
input_core_port, input_test_port         39 / 133
output_core_port, output_test_port       137 / 384
scan_clk, scan_hclk                      309 / 753
partition_clk                            2 / 32
internal_clk, internal_hclk              788 / 937
Total                                    1,704 / 4,174
=======================================  ==============

These are the counts of ``make hold-cells`` on X4's routed database with
its extracted SPEF. X4's routed DEF is the one that RC5 rebuilt from a
clean checkout (section 5).

Sign-off read +15.7 ps setup and +4.9 ps hold (bmp_tready into the bitmap
FIFO's count at FF, as in RC4), with the electrical and clock checks
passing. The late change's ECO on X4 first took 197 hold buffers off the
page paths down to the routed margin of 5 ps and read +4.2 ps of hold in
sign-off, 2.6 ps under RC4's late change. With a floor of 8 ps it took 151
off and read +11.4 ps setup and +5.0 ps hold (page_tdata[199] at FF).

4 Not tried
===========

The following ideas of the port class and the latency were not laid out in
this release, because the two changes above met the cell targets with the
partitions unchanged.

- An hclk tree without the 24 trunk stages that pad it to the core clock.
  The hclk chain's scan ports and scan_en count from the core clock's
  reference, so scan_out of the hclk chain would need about 0.4 ns of hold
  delay, and the views' hclk insertion would change.
- The page port registers and their reference register on one short branch.
  The page class is now the largest (1,386 cells in XB). Its ports count
  from a reference register on another own tap, and the budget gets no
  reconvergence credit.
- The partitions' input minimum delays taken from the top's extracted
  arrivals less a margin, proved by flat timing. The lanes' page inputs hold
  721 cells each.
- A faster trunk or a lower balance target for the own taps, which would cut
  every derate term in proportion to the latency.

5 Release run RC5
=================

Run RC5 is ``make -j 3 SIGNOFF_CORES=12 signoff`` from a clean checkout
of commit 66f0998 with an empty build folder, followed by ``make handoff``
and ``make hold-cells`` on the same build. It took 93 minutes. Every level
of both revisions gave SIGNOFF PASS, and the own checks passed except
``make late-change-timing`` on the base, which stays in signoff/pending.
The partitions' routed DEF files are equal to RC4's, and the top's to
build X4's. The levels before and after are given in the following table,
from sign-off (cells, cell area, workload power at TT and slack) and from
``make hold-cells``.

==============  ===========  ===========  ============  =============  ==============  ================
Level           Run          Hold cells   Placed cells  Cell area um2  Power mW         Setup/hold ps
==============  ===========  ===========  ============  =============  ==============  ================
zone_scan       RC4          12,948       46,937        5,844.3        155.65          +7.7/+4.9
zone_scan       RC5          4,174        36,524        4,722.9        154.95          +15.7/+4.9
zone_scan_eco   RC4          not counted  47,138        5,859.6        155.65          +9.2/+6.8
zone_scan_eco   RC5          4,036        36,463        4,718.1        154.96          +11.4/+5.0
scan_lane       RC4, RC5     1,935        22,843        3,681.7        19.13           +46.1/+10.5
bitmap_merge    RC4, RC5     2,002        17,256        2,663.0        55.55           +36.1/+7.3
Block (base)    RC4          22,690       155,565       23,233.9
Block (base)    RC5          13,916       145,152       22,112.5
==============  ===========  ===========  ============  =============  ==============  ================

The top's power includes the partitions' runs and the macros (144.1 mW in
both); its leakage fell from 0.304 to 0.278 mW and its clock power rose
from 3.44 to 3.46 mW. The late change's hold (+5.0 ps) is 1.8 ps under
RC4's: its ECO takes hold buffers off the page inputs down to a floor of
8 ps in its own timing, to reach their 550 ps budget, and page_tdata[199]
is its worst end. The base's hold (+4.9 ps) equals RC4's.

The top's classes in RC5, routed, are given in the following table (ends /
hold cells), beside the late change's.

=======================================  ==============  ==============
Class                                    zone_scan       zone_scan_eco
=======================================  ==============  ==============
input_page_header                        354 / 1,736     354 / 1,731
input_fabric                             75 / 199        75 / 199
input_core_port, input_test_port         39 / 133        39 / 125
output_core_port, output_test_port       137 / 384       136 / 259
scan_clk, scan_hclk                      309 / 753       309 / 753
partition_clk                            2 / 32          2 / 32
internal_clk, internal_hclk              788 / 937       788 / 937
Total                                    1,704 / 4,174   1,703 / 4,036
=======================================  ==============  ==============

The other figures of RC5 against RC4 are given in the following table.

========================================  ==================  ==================
Figure                                    RC4                 RC5
========================================  ==================  ==================
Flat timing, base (setup/hold)            +8.9/+5.0 ps        +14.0/+6.5 ps
Flat timing, late change                  +9.2/+6.0 ps        +12.4/+5.8 ps
Late change cells (eco-cell-count)        483 (1.03%)         105 (0.29%)
Mutants, top (all, control)               28 of 30, 16 of 20  28 of 30, 16 of 20
Clock-gate share (top, lane, merge)       22.67, 32.90,       22.67, 32.90,
                                          43.22%              43.22%
SLVT share                                0%                  0%
Port skew, top                            9.5 ps              14.3 ps
Static IR drop, top                       1.26%               1.26%
late-change-timing, base (bmp_tready,     -100.3, +4.4,       -94.1, -45.9,
bitmap outputs, page inputs)              +12.1 ps            +12.2 ps
========================================  ==================  ==================

The mutants that survive are those of RC4 at every level. On the base the
bitmap outputs now also miss at their late site: their paths at the base
site have 161.1 ps of slack at 400 ps against RC4's 222.4 ps, and the
moved nets cost more than that. The ECO meets them (+25.1 ps).
